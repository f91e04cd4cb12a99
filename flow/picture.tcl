# ----------------------------------------------------------------------------
# picture.tcl: layout picture of a placed or routed level
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set results  $::env(FLOW_RESULTS)
source $flow_dir/kit.tcl

# The stage is 2_place unless the caller names another
set stage 2_place
if {[info exists ::env(FLOW_PICTURE_STAGE)]} {
  set stage $::env(FLOW_PICTURE_STAGE)
}

kit_read_lefs
read_def $results/$stage.def

# 800 pixels along the longer side; the grid would cover the cells at this scale
set die        [[ord::get_db_block] getDieArea]
set dbu        [[ord::get_db_block] getDefUnits]
set resolution [expr {max([$die dx], [$die dy]) / double($dbu) / 800}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/$stage.png

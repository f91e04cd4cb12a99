# ----------------------------------------------------------------------------
# picture.tcl: layout picture of a placed level
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set results  $::env(FLOW_RESULTS)
source $flow_dir/kit.tcl

kit_read_lefs
read_def $results/2_place.def

# 800 pixels along the longer side; the grid would cover the cells at this scale
set die        [[ord::get_db_block] getDieArea]
set dbu        [[ord::get_db_block] getDefUnits]
set resolution [expr {max([$die dx], [$die dy]) / double($dbu) / 800}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/place.png

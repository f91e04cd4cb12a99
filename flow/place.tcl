# ----------------------------------------------------------------------------
# place.tcl: scan stitching and timing-driven placement
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(FLOW_LEVEL)
set results  $::env(FLOW_RESULTS)
source $flow_dir/kit.tcl
source $flow_dir/$level.tcl

kit_read_lefs
kit_read_libs
read_db $results/1_floorplan.odb
read_sdc $::env(FLOW_SDC)
kit_timing_setup

# ============================================================================
# Scan chains
# ============================================================================

# A first placement by wire length alone gives the flops' places for the
# chain order, and is then replaced by the timing-driven one.
global_placement -density $place_density
source $flow_dir/scan_stitch.tcl

# ============================================================================
# Placement
# ============================================================================

global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# scan_en is held by case analysis in this mode, and still needs its tree
repair_design -case_ports
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin 0
detailed_placement
check_placement
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

set reports $results/2_place
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $reports.timing.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports.ends.rpt
report_cell_usage -verbose > $reports.cells.rpt

# Figures of the stage: threshold shares count logic cells, not taps
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match TAPCELL* $master_name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    dict incr counts $vt
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set die [$block getDieArea]
set summary [open $reports.summary.txt w]
puts $summary [format "%-18s %s" level $level]
puts $summary [format "%-18s %.3f" die_width_um [expr {[$die dx] / double($dbu)}]]
puts $summary [format "%-18s %.3f" die_height_um [expr {[$die dy] / double($dbu)}]]
puts $summary [format "%-18s %d" cells $cells]
puts $summary [format "%-18s %.1f" slvt_share_pct [expr {100.0 * [dict get $counts SL] / $cells}]]
puts $summary [format "%-18s %s" wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]]
puts $summary [format "%-18s %s" tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]]
close $summary

write_db      $results/2_place.odb
write_def     $results/2_place.def
write_verilog $results/2_place.v

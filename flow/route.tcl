# ----------------------------------------------------------------------------
# route.tcl: global route, repair on routes and detailed route
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(FLOW_LEVEL)
set results  $::env(FLOW_RESULTS)
source $flow_dir/kit.tcl
source $flow_dir/$level.tcl
source $flow_dir/report.tcl
source $flow_dir/routing.tcl

set corners {SS FF}
kit_read_lefs
kit_read_libs $corners
read_db $results/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
kit_timing_setup
kit_power_price

set reports $results/4_route

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow stops the run here, before repairs build on a route that the
# detailed router cannot finish.
global_route -congestion_report_file $reports.congestion.rpt -verbose
write_guides $reports.guide

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# Repair on global routes
# ============================================================================

# Extracted wires gave the scan_en tree 4% more slew than global routes
# did, so a tenth of each slew limit is kept in hand
kit_free_scan_enable {repair_design -slew_margin 10}
if {$route_hold_repair} {
  repair_timing -setup -setup_margin $setup_margin {*}[kit_setup_options]
  kit_hold_cells 1
  repair_timing -hold -hold_margin $hold_margin
  kit_hold_cells 0
} else {
  repair_timing -setup -setup_margin $setup_margin {*}[kit_setup_options]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing

# ============================================================================
# Antennas
# ============================================================================

# The kit's technology file has no antenna rules, so this normally finds
# nothing; a rule added to it is repaired with metal bridges.
if {[check_antennas -report_file $reports.antenna.rpt] > 0} {
  repair_antennas -jumper_only
}

# ============================================================================
# Detailed route
# ============================================================================

lassign [route_clean $reports.drc.rpt [lindex [split $signal_layers -] 0] $top_layer 2 3] \
  violations edge_markers

write_db  $results/4_route.odb
write_def $results/4_route.def

# ============================================================================
# Reports
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_clock_skew
report_design_area
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $reports.timing.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $reports.hold.rpt
stage_summary $reports.summary.txt route $corners
set summary [open $reports.summary.txt a]
puts $summary [format "%-24s %d" router_violations $violations]
puts $summary [format "%-24s %d" inner_edge_markers $edge_markers]
close $summary

# ----------------------------------------------------------------------------
# finish.tcl: fill, final database, netlist and parasitics
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(FLOW_LEVEL)
set results  $::env(FLOW_RESULTS)
source $flow_dir/kit.tcl
source $flow_dir/$level.tcl
source $flow_dir/report.tcl

set corners {SS TT FF}
kit_read_lefs
kit_read_libs $corners
read_db $::env(FLOW_ROUTED)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
kit_timing_setup

# ============================================================================
# Fill
# ============================================================================

# Every row is filled, with fillers of each threshold so that each gap
# takes its neighbours' implant, the half-site ones taking one-site gaps
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply $net has unconnected shapes or pins"
  }
}

# ============================================================================
# Results
# ============================================================================

# The database and DEF go out before extraction, which drops the router's
# patches from the wires
write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/6_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef

# ============================================================================
# Reports
# ============================================================================

set reports $results/6_final
foreach corner $corners {
  report_clock_skew -scenes $corner > $reports.skew_$corner.rpt
}
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $reports.timing.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $reports.hold.rpt
kit_free_scan_enable {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
}
report_cell_usage -verbose > $reports.cells.rpt
stage_summary $reports.summary.txt final $corners

lassign [clock_network_slew TT] slew where
set summary [open $reports.summary.txt a]
puts $summary [format "%-24s %.1f %s" clock_slew_TT_ps $slew $where]
close $summary

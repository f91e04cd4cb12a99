# ----------------------------------------------------------------------------
# handoff_clocks.tcl: clock insertion of the handed-off tile
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(FLOW_LEVEL)
set corner   $::env(FLOW_CORNER)
set handoff  $::env(HANDOFF_DIR)
set work     $handoff/work
set report   $::env(HANDOFF_CLOCKS)
source $flow_dir/kit.tcl

file delete -force $report

# The partitions are read by their views, as sign-off times the tile, and
# the tile's own module comes from the hand-off netlist
set input [open $handoff/$level.v]
set text [read $input]
close $input
if {![regexp "(?w)^module $level\\M.*?^endmodule\\s*$" $text body]} {
  error "$handoff/$level.v holds no module $level"
}
set copy [open $work/clocks_netlist_$corner.v w]
puts $copy $body
close $copy

suppress_message STA 1212
kit_read_lefs
kit_read_libs $corner
read_verilog $work/clocks_netlist_$corner.v
link_design $level
read_spef $handoff/spef/${level}_$corner.spef
read_sdc $handoff/sdc/${level}_$corner.func.sdc

# ============================================================================
# Insertion at the top's registers
# ============================================================================

# Each register's insertion is taken midway between its early and late
# arrival. Clock gates, macros and the partitions' clock pins are left out.
set out [open $report.part w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *_ASAP7_75t_* $cell] || [string match ICG* $cell]} {
      continue
    }
    with_output_to_variable arrival [list report_arrival -digits 3 $pin]
    if {![regexp "\\($name \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $arrival -> early late]} {
      error "no rising arrival of $name at [get_full_name $pin]"
    }
    lappend times [expr {($early + $late) / 2.0}]
  }
  if {![llength $times]} {
    error "$name clocks no register of the top"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [join [list insertion $name [format %.3f [tcl::mathfunc::min {*}$times]] [format %.3f $mean] \
    [format %.3f [tcl::mathfunc::max {*}$times]] [llength $times]] "\t"]
}
close $out
file rename -force $report.part $report
puts "$level clocks $corner: written $report"

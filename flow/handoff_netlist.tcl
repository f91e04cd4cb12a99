# ----------------------------------------------------------------------------
# handoff_netlist.tcl: tile netlist with its partitions, linked
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(FLOW_LEVEL)
set handoff  $::env(HANDOFF_DIR)
set netlist  $handoff/$level.v
set report   $handoff/work/netlist_check.txt
source $flow_dir/kit.tcl

# The partitions come as netlists here, so no partition view is read
set blocks {}
kit_read_libs SS

set faults {}
sta::redirect_string_begin
set failed [catch {read_verilog $netlist; link_design $level} message]
set text [sta::redirect_string_end]
if {$failed} {
  lappend faults "link: $message"
}
foreach line [split $text "\n"] {
  if {[regexp {WARNING|ERROR} $line] && ![regexp {(TAPCELL|FILLER)\S* is neither|LPN-0068} $line]} {
    lappend faults "link: [string trim $line]"
  }
}

# Partitions are whole modules, and every macro is a leaf of the libraries
set counts {}
if {!$failed} {
  foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {$master in {lzd_lane lzd_transposer fakeram_256x64 fakeregfile_128x64}} {
      dict incr counts $master
      if {$master in {lzd_lane lzd_transposer} && ![get_property $cell is_hierarchical]} {
        lappend faults "[get_full_name $cell] is an empty $master"
      }
    }
  }
}
set expected {lzd_lane 4 lzd_transposer 1 fakeram_256x64 32 fakeregfile_128x64 32}
dict for {master count} $expected {
  set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
  if {$found != $count} {
    lappend faults "$found instances of $master, not $count"
  }
}

set out [open $report w]
puts $out [format "%-24s %s" netlist $netlist]
dict for {master count} $counts {
  puts $out [format "%-24s %d" $master $count]
}
foreach item $faults {
  puts $out "FAIL $item"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts $out "$level netlist: $verdict ([llength $faults] faults)"
close $out
puts "$level netlist: $verdict ([llength $faults] faults)"
if {[llength $faults]} {
  exit 1
}

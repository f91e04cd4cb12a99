# ----------------------------------------------------------------------------
# flat_timing.tcl: tile and partitions timed flat with parasitics
# ----------------------------------------------------------------------------

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/kit.tcl

set top      $::env(CHECKS_TOP)
set mode     $::env(CHECKS_MODE)
set corner   $::env(CHECKS_CORNER)
set netlists $::env(CHECKS_NETLISTS)
set spefs    $::env(CHECKS_SPEFS)
set report   $::env(CHECKS_REPORT)

set faults {}
set notes  {}

proc fault {text} {
  lappend ::faults $text
  puts "FAULT $text"
}

# Runs a command and keeps what it prints, so that warnings can be counted
proc quietly {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed && ![string match *ERROR* $text]} {
    append text "\nERROR $message"
  }
  return $text
}

proc warnings_of {text} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      lappend found [string trim $line]
    }
  }
  return $found
}

# A fault that leaves nothing to time ends the run at once
proc stop {} {
  set out [open $::report w]
  foreach item $::faults {
    puts $out "$::top $::mode $::corner: FAIL $item"
  }
  puts $out "$::top $::mode $::corner: FAIL ([llength $::faults] faults)"
  close $out
  exit 1
}

proc ps {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

# ============================================================================
# Netlists
# ============================================================================

# No LEF is read, so the design links from Liberty alone and the partition
# netlists take the place of their abstracts. Each session times one corner,
# so that every corner's parasitics are checked on their own.
define_corners $corner
foreach file [kit_libs_of $corner] {
  read_liberty -corner $corner $file
}

foreach {level path} $netlists {
  if {![file readable $path]} {
    fault "netlist of $level: $path cannot be read"
    continue
  }
  foreach line [warnings_of [quietly [list read_verilog $path]]] {
    fault "netlist of $level: $line"
  }
}
if {[llength $faults]} {
  stop
}

# Physical cells without timing (taps, fill) become empty boxes, any other
# unknown cell is a fault
foreach line [warnings_of [quietly [list link_design $top]]] {
  if {![regexp {(TAPCELL|FILLER)\S* is neither|LPN-0068} $line]} {
    fault "link: $line"
  }
}

set partitions {}
foreach cell [get_cells -quiet *] {
  set master [get_property $cell ref_name]
  if {[dict exists $netlists $master] && $master ne $top} {
    if {![get_property $cell is_hierarchical]} {
      fault "link: [get_full_name $cell] is an empty $master"
      continue
    }
    lappend partitions [get_full_name $cell] $master
  }
}
foreach {level path} $netlists {
  if {$level ne $top && $level ni [dict values $partitions]} {
    fault "netlist of $level: $top holds no instance of it"
  }
}
if {![llength $partitions]} {
  stop
}

# ============================================================================
# Parasitics
# ============================================================================

# Lists of driver pins without parasitics and with parasitics in part
proc annotation {} {
  set found {unannotated {} partial {}}
  set section ""
  foreach line [split [quietly {report_parasitic_annotation -report_unannotated}] "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ partially} $name]} {
      set section partial
    } elseif {[regexp {^Found \d+ unannotated} $name]} {
      set section unannotated
    } elseif {$name ne "" && $section ne "" && ![regexp {WARNING|ERROR} $name]} {
      dict lappend found $section $name
    }
  }
  return $found
}

# Each partition instance takes its level's file under its own path, and the
# top its own file last. The timer judges the joins of the file read last
# alone, so each file is judged as soon as it is read. Nets that leave a
# partition are whole only once the top's file is read, and are judged then.
set spef_rows {}
set spef_paths {}
set readings {}
foreach {instance level} $partitions {
  lappend readings $level $instance
}
lappend readings $top {}
foreach {level instance} $readings {
  set path ""
  foreach {spef_level spef_corner spef_path} $spefs {
    if {$spef_level eq $level && $spef_corner eq $corner} {
      set path $spef_path
    }
  }
  set label [expr {$instance eq "" ? $top : $instance}]
  lappend spef_rows [list $label $path]
  if {$path eq "" || ![file readable $path]} {
    fault "parasitics of $label: '$path' cannot be read"
    continue
  }
  lappend spef_paths $path
  set command [list read_spef -corner $corner]
  if {$instance ne ""} {
    lappend command -path $instance
  }
  lappend command $path
  foreach line [warnings_of [quietly $command]] {
    if {[string first $path $line] >= 0 || [string match *ERROR* $line]} {
      fault "parasitics of $label: $line"
    } else {
      lappend notes "parasitics of $label: $line"
    }
  }

  set open {}
  foreach driver [dict get [annotation] partial] {
    if {$instance ne ""} {
      set pin [get_pins -quiet $driver]
      if {![string match $instance/* [string map {\\ {}} $driver]] || ![llength $pin]} {
        continue
      }
      set leaves_partition 0
      foreach load [sta::net_connected_pins_sorted [get_nets -of_objects $pin]] {
        if {![string match $instance/* [get_full_name $load]]} {
          set leaves_partition 1
        }
      }
      if {$leaves_partition} {
        continue
      }
    }
    lappend open $driver
  }
  if {[llength $open]} {
    fault "parasitics of $label: [llength $open] nets reach only some of their loads,\
           such as [lindex $open 0]"
  }
}

# Tie cells and outputs that drive nothing carry no timing, and placement
# estimates leave them out of the file, so only other drivers count
set unannotated {}
set tie_drivers 0
set open_drivers 0
foreach name [dict get [annotation] unannotated] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    lappend unannotated $name
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[string match TIE* [get_property $cell ref_name]]} {
    incr tie_drivers
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {[llength $net]} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {![llength $loads]} {
    incr open_drivers
    continue
  }
  lappend unannotated $name
}
if {[llength $unannotated]} {
  fault "[llength $unannotated] drivers without parasitics, such as [lindex $unannotated 0]"
}

# ============================================================================
# Constraints
# ============================================================================

proc in_partition {name} {
  foreach {instance level} $::partitions {
    if {[string match $instance/* $name]} {
      return 1
    }
  }
  return 0
}

# Port budgets count from the mean clock arrival at the tile's own
# registers, as in the tile's own sign-off, where each partition is a timing
# model without registers. Taken over every register of the flat design,
# the mean fell on a partition's earlier flops and moved the reference
# 13 ps early at FF, which thinned the hold of every input by as much. The
# SDC is read without the line that sources the sign-off helper, so that
# this procedure sets the reference.
set references {}
proc at_mean_arrival {clock} {
  if {$::env(CHECKS_CLOCKS) ne "propagated"} {
    return [list -clock $clock]
  }
  set_propagated_clock [all_clocks]
  set head "([get_name [get_clocks $clock]] ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[in_partition [get_full_name $cell]] || [get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] \
                       %f:%f early late] == 2} {
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  if {![dict size $arrivals]} {
    fault "port reference of $clock: the tile holds no register of its own on it"
    return [list -clock $clock]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set ranked {}
  dict for {name time} $arrivals {
    lappend ranked [list [expr {abs($time - $mean)}] $name $time]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name time
  lappend ::references [list $clock [dict size $arrivals] $mean $name $time]
  return [list -clock $clock -reference_pin [get_pins $name]]
}

set sdc_copy [file rootname $report].sdc
set source [open $::env(CHECKS_SDC)]
set constraints [open $sdc_copy w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*source\s+\S*/signoff/sdc\.tcl} $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints

if {$::env(CHECKS_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
foreach line [warnings_of [quietly [list read_sdc $sdc_copy]]] {
  if {[string match *ERROR* $line]} {
    fault "constraints: $line"
  } else {
    lappend notes "constraints: $line"
  }
}
if {$::env(CHECKS_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The lanes' own constraints derate their history macros, which have a
# typical view only, as the tile's do its banks. The tile's files cannot
# name them, so the flat run adds that derate here.
set history [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $history]} {
  set_timing_derate -early -cell_delay 0.90 $history
  set_timing_derate -late -cell_delay 1.10 $history
}

# ============================================================================
# Slack
# ============================================================================

# The first timing update joins the files. A load that no resistor joins to
# its driver is reported then, and names the file that holds its net.
foreach line [warnings_of [quietly {report_worst_slack -max}]] {
  set spef_named 0
  foreach path $spef_paths {
    if {[string first $path $line] >= 0} {
      set spef_named 1
    }
  }
  if {$spef_named} {
    fault "parasitics: $line"
  } elseif {![string match *STA-3366* $line]} {
    lappend notes "timing: $line"
  }
}

proc worst_slack {side args} {
  set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set design_slack {}
set scene [sta::find_scene $corner]
foreach side {max min} {
  set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  dict set design_slack $side $slack
  if {$slack < 0} {
    fault "[expr {$side eq "max" ? "setup" : "hold"}]: worst slack [ps $slack] ps"
  }
}

# Paths that enter or leave a partition pass one of its data pins
set boundary_pins {}
set boundary_slack {}
foreach {instance level} $partitions {
  set pins [get_pins -quiet $instance/* -filter "is_clock == 0"]
  lappend boundary_pins {*}$pins
  foreach side {max min} {
    set slack [worst_slack $side -through $pins]
    dict set boundary_slack $instance $side $slack
    if {$slack ne "" && $slack < 0} {
      fault "[expr {$side eq "max" ? "setup" : "hold"}]: worst slack across the boundary\
             of $instance [ps $slack] ps"
    }
  }
}

# Paths of the tile's own scope start and end at its own registers, macros
# and ports, and pass no pin of a partition. A path that leaves the tile's
# cells for a partition and comes back is a boundary path, and is dropped
# here. The listed paths are searched until one of them stays in the tile.
set own_cells {}
foreach cell [all_registers -cells] {
  if {![in_partition [get_full_name $cell]]} {
    lappend own_cells $cell
  }
}
foreach cell [get_cells *] {
  if {![dict exists $partitions [get_full_name $cell]] && [get_property $cell is_macro]} {
    lappend own_cells $cell
  }
}
set own_from [concat [all_inputs -no_clocks] $own_cells]
set own_to   [concat [all_outputs] $own_cells]

proc leaves_tile {end} {
  foreach point [get_property $end points] {
    if {[in_partition [get_full_name [get_property $point pin]]]} {
      return 1
    }
  }
  return 0
}

proc own_paths {side count} {
  set search $count
  while {1} {
    set ends [find_timing_paths -from $::own_from -to $::own_to -path_delay $side \
                -group_path_count $search -endpoint_path_count $search -sort_by_slack]
    set found {}
    set listed {}
    set left 0
    foreach end $ends {
      set endpoint [get_full_name [get_property $end endpoint]]
      if {[leaves_tile $end]} {
        incr left
      } elseif {[llength $found] < $count && $endpoint ni $listed} {
        lappend found $end
        lappend listed $endpoint
      }
    }
    if {[llength $found] >= $count || [llength $ends] < $search || !$left} {
      return $found
    }
    set search [expr {$search * 4}]
  }
}

set path_count 10
if {[info exists ::env(CHECKS_PATH_COUNT)]} {
  set path_count $::env(CHECKS_PATH_COUNT)
}
set own_slack {}
foreach side {max min} {
  set ends [own_paths $side $path_count]
  dict set own_ends $side $ends
  set worst ""
  if {[llength $ends]} {
    set worst [get_property [lindex $ends 0] slack]
  }
  dict set own_slack $side $worst
  set name [expr {$side eq "max" ? "setup" : "hold"}]
  if {$worst eq ""} {
    fault "$name: the tile's own scope holds no timed path"
  } elseif {$worst < 0} {
    fault "$name: worst slack of the tile's own paths [ps $worst] ps"
  }
}

# Paths that stay inside one partition, for comparison with its own run
set inside_slack {}
foreach {instance level} $partitions {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[string match $instance/* [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  foreach side {max min} {
    dict set inside_slack $instance $side [worst_slack $side -from $cells -to $cells]
  }
}

# ============================================================================
# Read paths of the banks
# ============================================================================

# A read passes the distribution register, the bank's cluster registers, the
# bank, the pair register and the return register of its pair. Every bank
# is found by name, and one without a timed path in any stage is a fault.
proc cells_matching {pattern} {
  set found {}
  foreach cell $::top_cells {
    if {[regexp $pattern [string map {\\ {}} [get_full_name $cell]]]} {
      lappend found $cell
    }
  }
  return $found
}

# Read paths matter in the functional mode alone
set bank_rows {}
if {[info exists ::env(CHECKS_BANK_PATHS)] && $mode eq "func"} {
  set top_cells [get_cells *]
  set distribution [cells_matching {^u_read_net\.pair_read_(valid|half|row)}]
  if {![llength $distribution]} {
    fault "read paths: no distribution registers u_read_net.pair_read_*"
  }
  for {set bank 0} {$bank < 32} {incr bank} {
    set pair [expr {$bank % 16}]
    set half [expr {$bank / 16}]
    set prefix "^g_pair\\\[$pair\\\]\\.u_pair\\."
    set cluster [cells_matching "${prefix}bank_(row|enable|write)\\\[$half\\\]"]
    set macro   [cells_matching "${prefix}g_half\\\[$half\\\]\\.u_bank\\.u_macro$"]
    set gate    [cells_matching "${prefix}g_half\\\[$half\\\]\\.u_bank\\.u_gate\\."]
    set holding [cells_matching "${prefix}pair_data\\\["]
    set return {}
    foreach cell [cells_matching {^u_read_net\.rd_data\[}] {
      regexp {rd_data\[(\d+)\]} [string map {\\ {}} [get_full_name $cell]] -> bit
      if {$bit / 64 == $pair} {
        lappend return $cell
      }
    }
    if {[llength $macro] != 1 || ![llength $cluster] || [llength $holding] != 64 \
          || [llength $return] != 64} {
      fault "read paths: bank $bank has [llength $macro] macros, [llength $cluster] cluster,\
             [llength $holding] pair and [llength $return] return registers"
      continue
    }
    set stages [list \
      distribution [list -from $distribution -to $cluster] \
      cluster      [list -from $cluster -to [concat $macro $gate]] \
      bank         [list -from $macro -to $holding] \
      pair         [list -from $holding -to $return] \
    ]
    foreach {stage arguments} $stages {
      foreach side {max min} {
        set slack [worst_slack $side {*}$arguments]
        if {$slack eq ""} {
          fault "read paths: bank $bank has no timed $stage path"
          continue
        }
        lappend bank_rows [list $bank $pair $half $stage $corner \
                             [expr {$side eq "max" ? "setup" : "hold"}] [ps $slack]]
      }
    }
  }
  set table [open $::env(CHECKS_BANK_PATHS) w]
  puts $table "bank\tpair\thalf\tstage\tcorner\tside\tslack_ps"
  foreach row $bank_rows {
    puts $table [join $row "\t"]
  }
  close $table
}

# ============================================================================
# Report
# ============================================================================

set out [open $report w]
set title "Flat timing of $top, mode $mode, corner $corner"
puts $out $title
puts $out [string repeat = [string length $title]]
puts $out ""
puts $out "Inputs"
foreach {level path} $netlists {
  puts $out [format "  %-8s %-22s %s" netlist $level $path]
}
foreach row $spef_rows {
  lassign $row label path
  puts $out [format "  %-8s %-22s %s" spef $label $path]
}
puts $out [format "  %-8s %s" sdc $::env(CHECKS_SDC)]
puts $out [format "  %-8s %s" clocks $::env(CHECKS_CLOCKS)]
puts $out ""
if {[llength $references]} {
  puts $out "Port reference, clock arrival at the tile's own registers midway between early and late (ps)"
  puts $out [format "  %-10s %9s %9s %9s  %s" clock registers mean pin pin]
  foreach row $references {
    lassign $row clock count mean name time
    puts $out [format "  %-10s %9d %9s %9s  %s" $clock $count [ps $mean] [ps $time] $name]
  }
  puts $out ""
}
puts $out "Parasitics"
puts $out [format "  %-36s %d" "drivers without parasitics" [llength $unannotated]]
puts $out [format "  %-36s %d" "tie cells left out" $tie_drivers]
puts $out [format "  %-36s %d" "outputs without load left out" $open_drivers]
puts $out ""
puts $out "Worst slack (ps)"
puts $out [format "  %-24s %9s %9s" scope setup hold]
puts $out [format "  %-24s %9s %9s" "all paths" \
  [ps [dict get $design_slack max]] [ps [dict get $design_slack min]]]
puts $out [format "  %-24s %9s %9s" "$top own" \
  [ps [dict get $own_slack max]] [ps [dict get $own_slack min]]]
foreach {instance level} $partitions {
  puts $out [format "  %-24s %9s %9s" "$instance boundary" \
    [ps [dict get $boundary_slack $instance max]] [ps [dict get $boundary_slack $instance min]]]
}
foreach {instance level} $partitions {
  puts $out [format "  %-24s %9s %9s" "$instance inside" \
    [ps [dict get $inside_slack $instance max]] [ps [dict get $inside_slack $instance min]]]
}
puts $out ""

foreach side {max min} {
  set name [expr {$side eq "max" ? "setup" : "hold"}]
  puts $out "Worst paths of the tile's own scope, $name"
  puts $out [format "  %-56s %-44s %9s" Endpoint Startpoint Slack]
  foreach end [dict get $own_ends $side] {
    puts $out [format "  %-56s %-44s %9s" [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]] [ps [get_property $end slack]]]
  }
  puts $out ""
}

foreach side {max min} {
  set ends [dict get $own_ends $side]
  if {![llength $ends]} {
    continue
  }
  set end [lindex $ends 0]
  puts $out "Worst path of the tile's own scope, [expr {$side eq "max" ? "setup" : "hold"}]"
  with_output_to_variable text [list report_checks -from [get_property $end startpoint] \
    -to [get_property $end endpoint] -path_delay $side -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1]
  puts $out [string trimright $text]
  puts $out ""
}

foreach side {max min} {
  set name [expr {$side eq "max" ? "setup" : "hold"}]
  puts $out "Worst paths across partition boundaries, $name"
  with_output_to_variable text [list report_checks -through $boundary_pins \
    -path_delay $side -group_path_count $path_count -format end -digits 1]
  puts $out [string trimright $text]
  puts $out ""
}

foreach side {max min} {
  puts $out "Worst path across partition boundaries, [expr {$side eq "max" ? "setup" : "hold"}]"
  with_output_to_variable text [list report_checks -through $boundary_pins -path_delay $side \
    -fields {capacitance slew fanout} -digits 1]
  puts $out [string trimright $text]
  puts $out ""
}

if {[llength $notes]} {
  puts $out "Notes"
  foreach note $notes {
    puts $out "  $note"
  }
  puts $out ""
}
foreach item $faults {
  puts $out "$top $mode $corner: FAIL $item"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts $out "$top $mode $corner: $verdict ([llength $faults] faults)"
close $out

puts "$top $mode $corner: $verdict ([llength $faults] faults)"
if {[llength $faults]} {
  exit 1
}

# ----------------------------------------------------------------------------
# handoff_sdc_check.tcl: hand-off SDC slack against the sign-off SDC
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(FLOW_LEVEL)
set results  $::env(FLOW_RESULTS)

# The tile's final database: its metal-only change where the release has one
set final 6_final
if {[info exists ::env(FLOW_FINAL)]} {
  set final $::env(FLOW_FINAL)
}
set corner   $::env(FLOW_CORNER)
set mode     $::env(HANDOFF_MODE)
set handoff  $::env(HANDOFF_DIR)
set side     $::env(HANDOFF_SIDE)
set work     $handoff/work
set sdc      [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$handoff/sdc/${level}_$corner.$mode.sdc"}]
set report   $work/sdc_check_${mode}_$corner.txt
set slacks   $work/sdc_slack_${mode}_${corner}_$side.tsv
source $flow_dir/kit.tcl

# The partitions are read by their views, as sign-off times the tile, so
# only the tile's own module is taken from the hand-off netlist.
set faults {}
file delete -force $slacks

proc tile_module {netlist module copy} {
  set input [open $netlist]
  set text [read $input]
  close $input
  if {![regexp "(?w)^module $module\\M.*?^endmodule\\s*$" $text body]} {
    error "$netlist holds no module $module"
  }
  set out [open $copy w]
  puts $out $body
  close $out
}

# Names that the hand-off SDC may not hold, since the chip reads it alone
proc sdc_text_faults {file} {
  set found {}
  set input [open $file]
  set number 0
  foreach line [split [read $input] "\n"] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^\s*(source|set|proc|foreach|for|if|while|namespace|package)\s} $line]} {
      lappend found "line $number is a Tcl command: [string range $line 0 60]"
    }
    regsub -all {\{[^\}]*\}} $line {} bare
    if {[string first "\$" $bare] >= 0} {
      lappend found "line $number reads a variable: [string range $line 0 60]"
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
      lappend found "line $number names the sign-off helper"
    }
  }
  close $input
  return $found
}

# Every object that the hand-off SDC names matches exactly one
proc sdc_name_faults {file} {
  set found {}
  set input [open $file]
  set text [read $input]
  close $input
  set names [regexp -all -inline {\[(get_ports|get_pins|get_clocks|get_lib_cells) \{([^\}]*)\}\]} $text]
  set seen {}
  foreach {- command name} $names {
    if {[dict exists $seen $command,$name]} {
      continue
    }
    dict set seen $command,$name 1
    set count [llength [$command -quiet $name]]
    if {$count != 1} {
      lappend found "$command {$name} matches $count objects"
    }
  }
  if {![dict size $seen]} {
    lappend found "$file names no object"
  }
  return $found
}

proc endpoint_group {pin} {
  regsub {\$[^/]*} $pin {} name
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}

# ============================================================================
# Design and constraints
# ============================================================================

set failed [catch {
  suppress_message STA 1212
  kit_read_lefs
  kit_read_libs $corner
  if {$side eq "signoff"} {
    read_verilog $results/$final.v
    link_design $level
    read_spef $results/$final.spef
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SOURCE_SDC)
  } else {
    tile_module $handoff/$level.v $level $work/sdc_netlist_$corner.v
    read_verilog $work/sdc_netlist_$corner.v
    link_design $level
    read_spef $handoff/spef/${level}_$corner.spef
    lappend faults {*}[sdc_text_faults $sdc]
    read_sdc $sdc
    foreach command {at_mean_arrival mean_clock_arrival} {
      if {[llength [info commands $command]]} {
        lappend faults "$command is defined after the hand-off SDC is read"
      }
    }
    lappend faults {*}[sdc_name_faults $sdc]
  }

  # ==========================================================================
  # Slack at every endpoint
  # ==========================================================================

  set out [open $slacks.part w]
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
    set found {}
    foreach end $ends {
      set pin [get_full_name [get_property $end endpoint]]
      set clock [get_property $end endpoint_clock]
      set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
      set slack [get_property $end slack]
      set key [list $pin $clock]
      if {![dict exists $found $key] || $slack < [dict get $found $key]} {
        dict set found $key $slack
      }
    }
    dict for {key slack} $found {
      puts $out [join [list end $delay {*}$key [format %.3f $slack]] "\t"]
    }
  }
  close $out
  file rename -force $slacks.part $slacks
} message]
if {$failed} {
  lappend faults "$side session: $message"
}

if {$side eq "signoff"} {
  if {$failed} {
    puts "FAIL $message"
    exit 1
  }
  exit 0
}

# ============================================================================
# Comparison
# ============================================================================

# Slack is printed to 0.001 ps, and two figures are equal when they print
# the same
proc read_slacks {file} {
  set found {}
  if {[catch {open $file} input]} {
    error "no slack report $file"
  }
  set number 0
  foreach line [split [string trim [read $input]] "\n"] {
    incr number
    set fields [split $line "\t"]
    if {[llength $fields] != 5 || [lindex $fields 0] ne "end" ||
        [lindex $fields 1] ni {max min} || ![string is double -strict [lindex $fields 4]]} {
      close $input
      error "$file line $number cannot be parsed"
    }
    dict set found [lrange $fields 1 3] [lindex $fields 4]
  }
  close $input
  if {![dict size $found]} {
    error "$file holds no endpoint"
  }
  return $found
}

set compared 0
set groups {}
set worst {}
set largest 0.0
if {[catch {
  set reference [read_slacks $work/sdc_slack_${mode}_${corner}_signoff.tsv]
  set measured [read_slacks $slacks]
} message]} {
  lappend faults $message
  set reference {}
  set measured {}
}

set listed 0
dict for {key slack} $reference {
  lassign $key delay pin clock
  set group [list $delay [endpoint_group $pin]]
  if {![dict exists $measured $key]} {
    lappend faults "$pin ($delay, $clock) has no path with the hand-off SDC"
    continue
  }
  set other [dict get $measured $key]
  incr compared
  set largest [expr {max($largest, abs($other - $slack))}]
  # Both slacks are printed to 1 fs, and two sessions can round the last
  # digit apart
  if {abs($other - $slack) > 0.0015} {
    if {[incr listed] <= 20} {
      lappend faults "$pin ($delay, $clock): hand-off $other ps, sign-off $slack ps"
    }
  }
  foreach {name value} [list reference $slack measured $other] {
    if {![dict exists $groups $group $name] || $value < [dict get $groups $group $name]} {
      dict set groups $group $name $value
    }
    if {![dict exists $worst $delay $name] || $value < [dict get $worst $delay $name]} {
      dict set worst $delay $name $value
    }
  }
}
if {$listed > 20} {
  lappend faults "[expr {$listed - 20}] more endpoints differ"
}
dict for {key slack} $measured {
  if {![dict exists $reference $key]} {
    lappend faults "[lindex $key 1] ([lindex $key 0], [lindex $key 2]) has no path with the sign-off SDC"
  }
}

set table [open $work/sdc_check_${mode}_$corner.tsv w]
puts $table "delay\tgroup\tsignoff_ps\thandoff_ps"
foreach group [lsort [dict keys $groups]] {
  puts $table [join [list {*}$group [dict get $groups $group reference] [dict get $groups $group measured]] "\t"]
}
close $table

proc worst_of {worst delay name} {
  if {[dict exists $worst $delay $name]} {
    return [format %+.3f [dict get $worst $delay $name]]
  }
  return none
}

set out [open $report w]
puts $out [format "%-36s %s" sdc $sdc]
puts $out [format "%-36s %d" "endpoints compared" $compared]
puts $out [format "%-36s %d" "endpoint groups compared" [dict size $groups]]
puts $out [format "%-36s %s / %s" "worst setup, sign-off / hand-off, ps" \
  [worst_of $worst max reference] [worst_of $worst max measured]]
puts $out [format "%-36s %s / %s" "worst hold, sign-off / hand-off, ps" \
  [worst_of $worst min reference] [worst_of $worst min measured]]
puts $out [format "%-36s %.3f" "largest difference, ps" $largest]
foreach fault $faults {
  puts $out "FAIL $fault"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts $out "$level sdc $mode $corner: $verdict ([llength $faults] faults)"
close $out
puts "$level sdc $mode $corner: $verdict ([llength $faults] faults, $compared endpoints)"
if {[llength $faults]} {
  exit 1
}

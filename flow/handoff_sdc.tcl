# ----------------------------------------------------------------------------
# handoff_sdc.tcl: tile constraints resolved at one mode and corner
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
set source   $::env(HANDOFF_SOURCE_SDC)
source $flow_dir/kit.tcl

# The routed tile as sign-off times it, with the partitions by their views
suppress_message STA 1212
kit_read_lefs
kit_read_libs $corner
read_verilog $results/$final.v
link_design $level
read_spef $results/$final.spef

# The reference registers are those that the sign-off SDC picks on this
# tile at this corner, so the clock tree counts as built before it is read
set ::clock_tree_built 1
read_sdc $source

# The writer uses the session's units, which the file states as ps and fF
foreach {quantity unit} {time 1e-12 capacitance 1e-15} {
  if {abs([sta::unit_scale $quantity] / $unit - 1) > 1e-6} {
    error "the session's $quantity unit is [sta::unit_scale $quantity], not $unit"
  }
}

set raw $handoff/work/sdc_${mode}_$corner.raw.sdc
write_sdc -no_timestamp -digits 4 $raw

# ============================================================================
# Hand-off file
# ============================================================================

# The writer's own header gives way to the banner. The case analysis and the
# exceptions get a note that points to their reasons.
set input [open $raw]
set lines [split [string trimright [read $input]] "\n"]
close $input

set name ${level}_$corner.$mode.sdc
set out [open $handoff/sdc/$name w]
puts $out "# [string repeat - 76]"
puts $out "# $name: tile constraints, $mode mode, $corner corner, resolved"
puts $out "# [string repeat - 76]"
puts $out ""
puts $out "# Written by make handoff from [file tail $source] on the routed tile at"
puts $out "# $corner. Port delays count from the reference registers chosen at this"
puts $out "# corner, so every corner has a file of its own."
puts $out ""

set noted {}
set header 1
foreach line $lines {
  if {$header} {
    if {[regexp {^current_design} $line]} {
      set header 0
      puts $out $line
      puts $out "set_units -time ps -capacitance fF"
    }
    continue
  }
  regexp {^(set_case_analysis|set_max_delay|set_false_path)} $line -> command
  if {[info exists command] && $command ni $noted} {
    lappend noted $command
    switch $command {
      set_case_analysis {
        puts $out "# Mode held by case analysis, as in [file tail $source]"
      }
      set_max_delay {
        puts $out "# Crossings between the asynchronous clocks and from the raw resets,"
        puts $out "# bounded without hold; the reasons stand in [file tail $source]"
      }
    }
  }
  unset -nocomplain command
  puts $out $line
}
close $out
puts "$level sdc $mode $corner: $handoff/sdc/$name"

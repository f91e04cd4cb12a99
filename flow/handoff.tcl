# ----------------------------------------------------------------------------
# handoff.tcl: tile timing model and abstract at one corner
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
set handoff  $::env(HANDOFF_DIR)
source $flow_dir/kit.tcl

# One corner a session, so that each view takes its own corner's clock to
# output and the fast one does not hide hold misses at the chip
kit_read_lefs
kit_read_libs $corner
read_db $results/$final.odb

# ============================================================================
# Constraints and parasitics
# ============================================================================

# The chip drives the ports itself, and the model would count the tile's
# driving cell into every arc, so that line is left out.
set source [open $::env(FLOW_SDC)]
set constraints [open $handoff/work/model_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints

# The parasitics come first, so that the reference registers of the port
# budgets are chosen on extracted timing
kit_wire_values
read_spef $results/$final.spef
set ::clock_tree_built 1
read_sdc $handoff/work/model_$corner.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Port timing of the tile's own analysis
# ============================================================================

# Port budgets count from the clock arrival at a reference register near
# the mean. The model counts from the clock port, so its check needs that
# register's early and late arrival.
set ports [open $handoff/work/ports_$corner.tsv w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [lindex [at_mean_arrival $name] 3]
  with_output_to_variable text [list report_arrival -digits 3 $reference]
  if {![regexp "\\($name \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    error "no rising arrival of $name at [get_full_name $reference]"
  }
  puts $ports "latency\t$name\t$early\t$late\t[get_full_name $reference]"
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}

# Worst slack of each port and side, with and without the credit for clock
# reconvergence pessimism, which a model at the chip cannot take
proc port_slacks {} {
  set found {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $::clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
      if {![llength $ends]} {
        continue
      }
      set end [lindex $ends 0]
      set clock [get_property $end [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
      if {$clock ne ""} {
        dict set found [list $name $direction $delay] [list [get_name $clock] [get_property $end slack]]
      }
    }
  }
  return $found
}

set with_credit [port_slacks]
set ::sta_crpr_enabled 0
set without_credit [port_slacks]
set ::sta_crpr_enabled 1
dict for {key timing} $with_credit {
  lassign $timing clock slack
  if {![dict exists $without_credit $key]} {
    error "[lindex $key 0] loses its [lindex $key 2] path without the reconvergence credit"
  }
  puts $ports [join [list port {*}$key $clock [format %.3f $slack] \
    [format %.3f [lindex [dict get $without_credit $key] 1]]] "\t"]
}
close $ports

# ============================================================================
# Timing model
# ============================================================================

set model ${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $handoff/work/$model

# The tool's own first line names it, so the file starts with a banner
set raw [open $handoff/work/$model]
set lines [split [read $raw] "\n"]
close $raw
if {[regexp {generated-by} [lindex $lines 0]]} {
  set lines [lrange $lines 1 end]
}
set out [open $handoff/$model w]
puts $out "/* [string repeat - 74]"
puts $out " * $model: $corner timing model of the tile, from make handoff-views"
puts $out " * [string repeat - 73] */"
puts -nonewline $out [join $lines "\n"]
close $out

# ============================================================================
# Abstract
# ============================================================================

# The abstract is the same at every corner, so the slow session writes it
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/work/$level.raw.lef
  source $flow_dir/handoff_lef.tcl
}

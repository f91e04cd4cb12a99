# ----------------------------------------------------------------------------
# handoff_model.tcl: timing model against the tile's own port timing
# ----------------------------------------------------------------------------

set level   $::env(FLOW_LEVEL)
set corner  $::env(FLOW_CORNER)
set handoff $::env(HANDOFF_DIR)
set model   [expr {[info exists ::env(HANDOFF_MODEL)] ? $::env(HANDOFF_MODEL) : "$handoff/${level}_$corner.lib"}]
set report  $handoff/work/model_check_$corner.txt
file delete -force $handoff/work/model_check_groups_$corner.tsv

# The model is held to the tile's slack without the credit for clock
# reconvergence pessimism, which it cannot know. It may be optimistic by
# at most 2 ps, and pessimistic by at most 10 ps, which costs the chip only
# margin.
set optimistic_limit  2.0
set pessimistic_limit 10.0

read_liberty $model
set cells [get_lib_cells -quiet */$level]
if {[llength $cells] != 1} {
  error "$model holds [llength $cells] cells named $level"
}

# ============================================================================
# Wrapper
# ============================================================================

# The model is linked as the one instance of a wrapper with the same ports
set directions {}
set bits {}
foreach pin [get_lib_pins */$level/*] {
  set name [get_property $pin name]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend bits $base $bit
    dict set directions $base [get_property $pin direction]
  } elseif {![dict exists $directions $name]} {
    dict set directions $name [get_property $pin direction]
  }
}
set declarations {}
set connections {}
dict for {name direction} $directions {
  set range ""
  if {[dict exists $bits $name]} {
    set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
set wrapper [open $handoff/work/model_wrapper_$corner.v w]
puts $wrapper "module ${level}_wrapper ([join [dict keys $directions] {, }]);"
puts $wrapper [join $declarations "\n"]
puts $wrapper "  $level u_$level ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $handoff/work/model_wrapper_$corner.v
link_design ${level}_wrapper

# ============================================================================
# Constraints
# ============================================================================

# The tile's own constraints, with budgets counted from the clock port. The
# comparison below adds the reference register's arrival back.
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}
set source [open $handoff/work/model_$corner.sdc]
set constraints [open $handoff/work/model_check_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*source\M} $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $handoff/work/model_check_$corner.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Comparison
# ============================================================================

set faults {}
set rows {}
set latency {}
set input [open $handoff/work/ports_$corner.tsv]
foreach line [split [string trim [read $input]] "\n"] {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    latency {
      lassign $fields - clock early late
      dict set latency $clock [list $early $late]
    }
    port {
      lappend rows [lrange $fields 1 end]
    }
  }
}
close $input
if {![llength $rows] || ![dict size $latency]} {
  error "ports_$corner.tsv holds no port timing"
}

# Interfaces of the tile, for the margin of each group
proc port_group {name direction} {
  switch -regexp -- $name {
    {^in\d+_tready$} { return "lane ready" }
    {^in\d+_}        { return "lane inputs" }
    {^out_tready$}   { return "stream ready" }
    {^out_}          { return "stream outputs" }
    {^ring_}         { return [expr {$direction eq "input" ? "ring inputs" : "ring outputs"}] }
    {^scan_in}       { return "scan inputs" }
    {^scan_out}      { return "scan outputs" }
  }
  return other
}

# Per group and check, the most that the model reads below the tile without
# the reconvergence credit, and below the tile's own slack with it
proc note_margin {group delay name below below_credit} {
  set key [list $group $delay]
  dict incr ::margin_ports $key
  foreach {field value} [list below $below below_credit $below_credit] {
    if {![dict exists $::margins $key $field] || $value > [dict get $::margins $key $field]} {
      dict set ::margins $key $field $value
      dict set ::margins $key ${field}_port $name
    }
  }
}
set margins {}
set margin_ports {}

set table [open $handoff/work/model_check_$corner.tsv w]
puts $table "port\tdirection\tdelay\tmodel_ps\ttile_ps\tcredit_ps"
set compared 0
set worst_optimistic 0.0
set worst_pessimistic 0.0
set worst_credit 0.0
foreach row $rows {
  lassign $row name direction delay clock tile_slack tile_plain
  lassign [dict get $latency $clock] early late
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $side [get_ports $name] -path_delay $delay -group_path_count 1]
  if {![llength $ends]} {
    lappend faults "$name has no $delay path in the model"
    continue
  }
  set model_slack [get_property [lindex $ends 0] slack]
  switch $direction,$delay {
    input,max  { set shift $late }
    input,min  { set shift [expr {-$early}] }
    output,max { set shift [expr {-$early}] }
    output,min { set shift $late }
  }
  set difference [expr {$model_slack - $shift - $tile_plain}]
  set credit [expr {$tile_slack - $tile_plain}]
  set worst_credit [expr {max($worst_credit, $credit)}]
  puts $table [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $name $direction $delay \
    [expr {$model_slack - $shift}] $tile_plain $credit]
  note_margin [port_group $name $direction] $delay $name [expr {-$difference}] [expr {$credit - $difference}]
  set worst_optimistic [expr {max($worst_optimistic, $difference)}]
  set worst_pessimistic [expr {min($worst_pessimistic, $difference)}]
  if {$difference > $optimistic_limit || -$difference > $pessimistic_limit} {
    lappend faults [format "%s %s %s: model %.1f ps, tile %.1f ps" $name $direction $delay \
      [expr {$model_slack - $shift}] $tile_plain]
  }
  incr compared
}
close $table

set out [open $report w]
puts $out [format "%-36s %s" model $model]
puts $out [format "%-36s %d" "port checks compared" $compared]
puts $out [format "%-36s %+.1f" "most optimistic, ps" $worst_optimistic]
puts $out [format "%-36s %+.1f" "most pessimistic, ps" $worst_pessimistic]
puts $out [format "%-36s %.1f" "largest reconvergence credit, ps" $worst_credit]
set groups [open $handoff/work/model_check_groups_$corner.tsv w]
puts $groups "group\tdelay\tports\tbelow_ps\tbelow_port\tbelow_credit_ps\tbelow_credit_port"
foreach key [lsort [dict keys $margins]] {
  set margin [dict get $margins $key]
  lassign $key group delay
  puts $groups [format "%s\t%s\t%d\t%.1f\t%s\t%.1f\t%s" $group $delay [dict get $margin_ports $key] \
    [dict get $margin below] [dict get $margin below_port] \
    [dict get $margin below_credit] [dict get $margin below_credit_port]]
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  puts $out [format "%-36s %+.1f (%s), %+.1f with the credit" "$group, $check, ps below" \
    [dict get $margin below] [dict get $margin below_port] [dict get $margin below_credit]]
}
close $groups
foreach fault $faults {
  puts $out "FAIL $fault"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts $out "$level model $corner: $verdict ([llength $faults] faults)"
close $out
puts "$level model $corner: $verdict ([llength $faults] faults, $compared port checks,\
  [format %+.1f $worst_optimistic] to [format %+.1f $worst_pessimistic] ps)"
if {[llength $faults]} {
  exit 1
}

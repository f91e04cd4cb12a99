# ----------------------------------------------------------------------------
# cell_causes.tcl: where a routed level's standard cells come from
# ----------------------------------------------------------------------------

# Counting rules
# - Fill (FILLER*, DECAP*) is left out everywhere, and tap cells (TAPCELL*)
#   are one step of their own, outside every total.
# - A cell's step is the prefix of the name that the step that made it
#   gives it (port_buffer, rebuffer, load_slew, max_length, remap, hold,
#   eco_hold_buffer, clkbuf_*, macro_clock_*, scan_out_gate), or, for a
#   name of the synthesized netlist, synthesized logic (_N_), registers,
#   clock gates, macros and partitions. Tie cells that placement clones
#   beside their loads take their load's name and are tie_clone.
# - A cell's stage is the earliest stage from which its name stands in
#   every later database with the same function (master without drive
#   and threshold); synthesis where the netlist already has it.
# - A cell's part is clock (clkbuf_*, macro_clock_*, every ICG), register
#   (DFF*, SDF*), buffer (a buffer or inverter whose name is not in the
#   synthesized netlist), macro, partition, tap, or else logic.
# - A buffer tree holds the buffers and inverters (those of synthesis too,
#   clock cells aside) between a driver that is none (a cell output, an
#   input port, a partition or macro pin) and the loads that are none. Its
#   span is the half perimeter of the box round the driver pin and all load
#   pins, its main layer the layer with the most routed wire of the nets
#   that its cells drive, and its class comes from the registers, ports,
#   macro and partition pins behind the driver and ahead of the loads
#   (through logic, within a bound), by the first rule of the level's
#   list that matches (tile_class, transposer_class, lane_class).
# - A hold buffer serves the endpoint of its worst hold path at FF (at SS
#   where FF has none). An endpoint's slack without hold buffers is its
#   worst hold slack less the delay, input to output, of the hold buffers
#   on that path, and no more than the same figure on the worst path
#   through each of its hold buffers; it needs them at a corner where that
#   is below 0.

set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file join [file dirname $script_dir] flow]
set started    [clock milliseconds]

proc fail {message} {
  error "cell_causes: $message"
}

proc need_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "the environment variable $name is not set"
  }
  return [string trim $::env($name)]
}

proc need_file {path what} {
  if {![file isfile $path]} {
    fail "$what $path does not exist"
  }
  return $path
}

proc lap {what} {
  puts [format "cell_causes: %7.1f s  %s" [expr {([clock milliseconds] - $::started) / 1000.0}] $what]
}

set level   [need_env CAUSES_LEVEL]
set results [need_env CAUSES_RESULTS]
set netlist [need_file [need_env CAUSES_NETLIST] "synthesized netlist"]
set sdc     [need_file [need_env CAUSES_SDC] "constraints file"]
set spefs   [dict create SS [need_file [need_env CAUSES_SPEF_SS] "slow parasitics"] \
                         FF [need_file [need_env CAUSES_SPEF_FF] "fast parasitics"]]
set out_dir [need_env CAUSES_OUT]
if {![file isdirectory $results]} {
  fail "results folder $results does not exist"
}
if {![info exists ::env(FLOW_RESULTS)] || $::env(FLOW_RESULTS) eq ""} {
  set ::env(FLOW_RESULTS) $results
}
if {![info exists ::env(FLOW_THREADS)]} {
  set ::env(FLOW_THREADS) 4
}
if {[info exists ::env(CAUSES_STAGES)] && [string trim $::env(CAUSES_STAGES)] ne ""} {
  set stages [string trim $::env(CAUSES_STAGES)]
} else {
  set stages {1_floorplan 2_place 3_cts 4_route}
  if {[file exists $results/5_eco.odb]} {
    lappend stages 5_eco
  }
  lappend stages 6_final
}
if {[lindex $stages end] ne "6_final"} {
  fail "the last of CAUSES_STAGES must be 6_final, not [lindex $stages end]"
}
foreach stage $stages {
  need_file $results/$stage.odb "stage database"
}
file mkdir $out_dir

# The hold margin of the level's repairs, from its settings
if {[info exists ::env(CAUSES_HOLD_MARGIN)] && $::env(CAUSES_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(CAUSES_HOLD_MARGIN)
} else {
  set settings [need_file $flow_dir/$level.tcl "settings of the level"]
  set file [open $settings]
  set found [regexp -line {^\s*set\s+hold_margin\s+(\S+)} [read $file] -> hold_margin]
  close $file
  if {!$found} {
    fail "$settings sets no hold_margin, and CAUSES_HOLD_MARGIN is not set"
  }
}

source $flow_dir/kit.tcl

# ============================================================================
# Cells, masters and names
# ============================================================================

# Names without the escapes of the database, as sign-off writes them
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_fill {master} {
  return [regexp {^(FILLER|DECAP)} $master]
}

proc is_tap {master} {
  return [string match TAPCELL* $master]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB\d|INV|CKINV|CKBUF)} $master]
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master]
}

proc is_clock_gate {master} {
  return [string match ICG* $master]
}

proc is_macro {master} {
  return [regexp {^(fakeram|fakeregfile)} $master]
}

proc is_partition {master} {
  return [expr {$master in $::blocks}]
}

# Function of a master: its name without drive and threshold, with the
# clock inverter and the hold buffers taken as inverter and buffer
proc family {master} {
  regsub {_ASAP7_75t_\w+$} $master {} base
  regsub {x[0-9p]+[a-z]*$} $base {} base
  if {[regexp {^(BUF|HB\d|CKBUF)} $base]} {
    return BUF
  }
  if {[regexp {^(INV|CKINV)} $base]} {
    return INV
  }
  return $base
}

# The step that made a cell, from the name that each step gives its cells;
# a name of the synthesized netlist keeps the name of synthesis
proc step_of {name master synthesized} {
  if {[is_tap $master]} {
    return tap
  }
  if {[regexp {^clkbuf_leaf_} $name]} {
    return clkbuf_leaf
  }
  if {[regexp {^clkbuf_0_} $name]} {
    return clkbuf_root
  }
  if {[regexp {^clkbuf_} $name]} {
    return clkbuf_branch
  }
  if {[regexp {^(macro_clock_buffer|macro_clock_tap|scan_out_gate)_\d+$} $name -> prefix]} {
    return $prefix
  }
  if {$synthesized} {
    if {[is_macro $master]} {
      return macro
    }
    if {[is_partition $master]} {
      return partition
    }
    if {[is_clock_gate $master]} {
      return synthesized_clock_gate
    }
    if {[is_register $master]} {
      return synthesized_register
    }
    if {[regexp {^_\d+_$} $name]} {
      return synthesized_logic
    }
    return synthesized_named
  }
  if {[regexp {^([a-z_]+?)\d+$} $name -> prefix]} {
    return $prefix
  }
  if {[regexp {^TIE} $master]} {
    return tie_clone
  }
  return "unnamed_[family $master]"
}

# Part of a cell of the final database, for the power table: the clock
# network, registers, buffers and inverters that layout added, macros,
# partitions, taps, and all other logic
proc part_of {step master} {
  if {$step eq "tap"} {
    return tap
  }
  if {$step in {macro partition}} {
    return $step
  }
  if {[string match clkbuf_* $step] || $step in {macro_clock_buffer macro_clock_tap} ||
      [is_clock_gate $master]} {
    return clock
  }
  if {[is_register $master]} {
    return register
  }
  if {[is_buffer $master] && ![string match synthesized_* $step]} {
    return buffer
  }
  return logic
}

# ============================================================================
# Synthesized netlist
# ============================================================================

set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
set synthesized [dict create]
set file [open $netlist]
set text [read $file]
close $file
foreach {- cell name} [regexp -all -inline -line \
    {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
  if {$cell in $keywords} {
    continue
  }
  dict set synthesized [plain $name] $cell
}
unset text
if {![dict size $synthesized]} {
  fail "no cells found in the synthesized netlist $netlist"
}
lap "synthesized netlist: [dict size $synthesized] cells"

# ============================================================================
# Stage databases
# ============================================================================

# Each stage's cells but fill: master by plain name
proc stage_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_fill $master]} {
      dict set cells [plain [$inst getName]] [list $master]
    }
  }
  return $cells
}

set stage_data [dict create synthesis {}]
dict for {name cell} $synthesized {
  dict set stage_data synthesis $name [list $cell]
}
foreach stage [lrange $stages 0 end-1] {
  kit_read_lefs
  read_db $results/$stage.odb
  dict set stage_data $stage [stage_cells [ord::get_db_block]]
  ord::clear
  lap "$stage: [dict size [dict get $stage_data $stage]] cells"
}

# The final database stays open for the timing and the trees
set corners {SS FF}
kit_read_lefs
kit_read_libs $corners
read_db $results/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
dict set stage_data 6_final [stage_cells $block]
lap "6_final: [dict size [dict get $stage_data 6_final]] cells"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![is_macro [$master getName]] && [$master getName] ni $blocks} {
    fail "[$inst getName] is a [$master getName], a block that FLOW_BLOCKS does not name"
  }
}

# ============================================================================
# a. Cells by stage and step
# ============================================================================

set all_stages [concat synthesis $stages]

# A name is a new cell where the cell of that name does another function.
# Nets are no test: a repair that buffers both sides of a cell renames
# both its nets, and the cells that repairs move keep their names.
proc replaced {before after} {
  set family_before [family [lindex $before 0]]
  set family_after  [family [lindex $after 0]]
  return [expr {$family_before ne $family_after &&
                !($family_before eq "DFFHQN" && $family_after eq "SDFH")}]
}

# Stage that added each final cell: the earliest stage from which the name
# stands, unreplaced, in every later stage
set final_cells [dict get $stage_data 6_final]
set origin [dict create]
dict for {name cell} $final_cells {
  set index [expr {[llength $all_stages] - 1}]
  while {$index > 0} {
    set earlier [dict get $stage_data [lindex $all_stages [expr {$index - 1}]]]
    if {![dict exists $earlier $name]} {
      break
    }
    set later [dict get $stage_data [lindex $all_stages $index]]
    if {$index > 1 && [replaced [dict get $earlier $name] [dict get $later $name]]} {
      break
    }
    incr index -1
  }
  dict set origin $name [lindex $all_stages $index]
}

proc cell_step {name cell} {
  return [step_of $name [lindex $cell 0] [dict exists $::synthesized $name]]
}

# Steps of the final cells, with their parts
set step_of_cell [dict create]
set part_of_cell [dict create]
dict for {name cell} $final_cells {
  set step [cell_step $name $cell]
  dict set step_of_cell $name $step
  dict set part_of_cell $name [part_of $step [lindex $cell 0]]
}

set stage_rows {}
set stage_totals {}
for {set index 1} {$index < [llength $all_stages]} {incr index} {
  set stage  [lindex $all_stages $index]
  set before [dict get $stage_data [lindex $all_stages [expr {$index - 1}]]]
  set after  [dict get $stage_data $stage]
  set added    [dict create]
  set removed  [dict create]
  set renamed  [dict create]
  set standing [dict create]
  dict for {name cell} $after {
    set step [cell_step $name $cell]
    if {[dict exists $before $name]} {
      if {$index == 1 || ![replaced [dict get $before $name] $cell]} {
        continue
      }
      dict incr renamed $step
    }
    dict incr added $step
    if {[dict exists $origin $name] && [dict get $origin $name] eq $stage} {
      dict incr standing $step
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name] ||
        ($index > 1 && [replaced $cell [dict get $after $name]])} {
      dict incr removed [cell_step $name $cell]
    }
  }
  set steps [lsort -unique [concat [dict keys $added] [dict keys $removed]]]
  set totals {0 0 0 0}
  foreach step $steps {
    set row [list $stage $step]
    foreach counts [list $added $removed $renamed $standing] {
      lappend row [expr {[dict exists $counts $step] ? [dict get $counts $step] : 0}]
    }
    lappend stage_rows $row
    if {$step ne "tap"} {
      for {set column 0} {$column < 4} {incr column} {
        lset totals $column [expr {[lindex $totals $column] + [lindex $row [expr {$column + 2}]]}]
      }
    }
  }
  lappend stage_rows [list $stage "total without taps" {*}$totals]
}

proc write_table {name header rows} {
  set file [open [file join $::out_dir $name] w]
  puts $file [join $header "\t"]
  foreach row $rows {
    puts $file [join $row "\t"]
  }
  close $file
}

write_table stages.tsv {stage step added removed replaced_under_same_name added_standing_in_6_final} \
  $stage_rows

# Final cells by step and the stage that added them
set by_step [dict create]
dict for {name step} $step_of_cell {
  dict incr by_step "$step\t[dict get $origin $name]"
}
set step_rows {}
set step_names [lsort -unique [dict values $step_of_cell]]
set column_totals [lrepeat [expr {[llength $all_stages] + 1}] 0]
foreach step $step_names {
  set row [list $step]
  set sum 0
  foreach stage $all_stages {
    set count [expr {[dict exists $by_step "$step\t$stage"] ? [dict get $by_step "$step\t$stage"] : 0}]
    lappend row $count
    incr sum $count
  }
  lappend row $sum
  lappend step_rows $row
  if {$step ni {tap macro partition}} {
    for {set column 0} {$column <= [llength $all_stages]} {incr column} {
      lset column_totals $column [expr {[lindex $column_totals $column] + [lindex $row [expr {$column + 1}]]}]
    }
  }
}
lappend step_rows [list "standard cells without taps" {*}$column_totals]
write_table steps.tsv [concat step $all_stages in_6_final] $step_rows

# The stage logs' own lines on buffers, repairs, taps and the tree
set log_patterns {
  {^place: \d+ port buffers} {GPL-0107} {GPL-1013} {RSZ-0032} {RSZ-0038} {RSZ-0039}
  {RSZ-0040} {RSZ-0051} {RSZ-0059} {RSZ-9903} {RSZ-9912} {CTS-0010} {CTS-0018}
  {TAP-0004} {TAP-0005} {^cts: } {^eco: } {^scan stitch: } {^scan swap: }
}
set log_rows {}
foreach stage $stages {
  set log $results/$stage.log
  if {![file exists $log]} {
    lappend log_rows [list $stage "(no log $stage.log)"]
    continue
  }
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    foreach pattern $log_patterns {
      if {[regexp $pattern $line]} {
        lappend log_rows [list $stage [string trim $line]]
        break
      }
    }
  }
  close $file
}
write_table log_lines.tsv {stage line} $log_rows
lap "stages compared"

# ============================================================================
# Timing on the extracted parasitics
# ============================================================================

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
kit_wire_values
foreach corner $corners {
  read_spef -corner $corner [dict get $spefs $corner]
}
lap "timing read"

# ============================================================================
# Pins, places and anchors
# ============================================================================

# Instances of the final database by plain name, and their handles' parts
set inst_of [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[dict exists $part_of_cell $name]} {
    dict set inst_of $name $inst
    set inst_part($inst) [dict get $part_of_cell $name]
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Place of an instance pin or a port, in database units
proc place_of {kind object} {
  if {$kind eq "bterm"} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] found x y
  if {!$found} {
    set box [[$object getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Driver of a net: {iterm ITERM}, {bterm BTERM} or {none {}}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [list bterm $bterm]
    }
  }
  return {none {}}
}

# Added buffers and inverters, and the cells of a buffer tree: those and
# the buffers and inverters of synthesis, clock network cells aside
proc is_member {inst} {
  return [expr {[info exists ::inst_part($inst)] && $::inst_part($inst) eq "buffer"}]
}

proc is_tree_cell {inst} {
  if {![info exists ::inst_part($inst)]} {
    return 0
  }
  set part $::inst_part($inst)
  return [expr {$part eq "buffer" || ($part eq "logic" && [is_buffer [[$inst getMaster] getName]])}]
}

# Module of a cell: its name up to the first instance of a module (u_*),
# with generate indices as [*], and the signal after it without indices
proc module_signal {name} {
  regsub -all {\[\d+\]} $name {[*]} generic
  set parts [split $generic .]
  set module "(top)"
  set rest $parts
  for {set index 0} {$index < [llength $parts]} {incr index} {
    if {[string match u_* [lindex $parts $index]]} {
      set module [join [lrange $parts 0 $index] .]
      set rest [lrange $parts [expr {$index + 1}] end]
      break
    }
  }
  set signal [join $rest .]
  regsub {\$.*$} $signal {} signal
  regsub -all {\[\*\]} $signal {} signal
  if {$signal eq ""} {
    set signal "-"
  }
  return [list $module $signal]
}

proc bus_of {pin} {
  regsub {\[\d+\]$} $pin {} bus
  return $bus
}

# Anchor of a pin: {kind module signal pin} for ports, partition and macro
# pins, registers, clock gates and ties; empty for other logic
proc anchor_of {kind object} {
  if {$kind eq "bterm"} {
    return [list port port [bus_of [plain [$object getName]]] -]
  }
  if {$kind ne "iterm"} {
    return {}
  }
  set inst   [$object getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$object getMTerm] getName]
  set name   [plain [$inst getName]]
  if {[is_partition $master]} {
    return [list part $name [bus_of $pin] [bus_of $pin]]
  }
  if {[is_macro $master]} {
    lassign [module_signal $name] module signal
    return [list macro $module $signal [bus_of $pin]]
  }
  if {[is_register $master]} {
    lassign [module_signal $name] module signal
    return [list reg $module $signal $pin]
  }
  if {[is_clock_gate $master]} {
    lassign [module_signal $name] module signal
    return [list icg $module $signal $pin]
  }
  if {[string match TIE* $master]} {
    return [list tie (top) tie -]
  }
  return {}
}

# What a pin belongs to: a register, a partition or macro pin, a clock
# gate, a port, or else logic
proc meets_kind {kind object} {
  if {$kind eq "bterm"} {
    return port
  }
  set master [[[$object getInst] getMaster] getName]
  if {[is_register $master]} {
    return register
  }
  if {[is_partition $master]} {
    return "partition pin"
  }
  if {[is_macro $master]} {
    return "macro pin"
  }
  if {[is_clock_gate $master]} {
    return "clock gate"
  }
  return logic
}

proc kinds_text {kinds} {
  return [join [lsort -unique $kinds] " + "]
}

# Anchors behind a driver, through logic and buffers, within a bound of
# cells passed
proc sources_of {kind object} {
  set found {}
  set queue [list [list $kind $object]]
  set passed 0
  array set visited {}
  for {set index 0} {$index < [llength $queue] && $passed < 300} {incr index} {
    lassign [lindex $queue $index] kind object
    set anchor [anchor_of $kind $object]
    if {[llength $anchor]} {
      lappend found $anchor
      continue
    }
    if {$kind ne "iterm"} {
      continue
    }
    set inst [$object getInst]
    if {[info exists visited($inst)]} {
      continue
    }
    set visited($inst) 1
    incr passed
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [driver_of [$iterm getNet]]
      if {[lindex $driver 0] ne "none"} {
        lappend queue $driver
      }
    }
  }
  return [lsort -unique $found]
}

# Anchors ahead of load pins, through logic and buffers, within a bound of
# cells passed
proc sinks_of {loads} {
  set found {}
  set queue $loads
  set passed 0
  array set visited {}
  for {set index 0} {$index < [llength $queue] && $passed < 1500} {incr index} {
    lassign [lindex $queue $index] kind object
    set anchor [anchor_of $kind $object]
    if {[llength $anchor]} {
      lappend found $anchor
      continue
    }
    if {$kind ne "iterm"} {
      continue
    }
    set inst [$object getInst]
    if {[info exists visited($inst)]} {
      continue
    }
    set visited($inst) 1
    incr passed
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend queue [list iterm $load]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend queue [list bterm $bterm]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# ============================================================================
# b. Buffer trees
# ============================================================================

# Each added buffer's tree is found from its root net, the net that the
# first cell upstream that is no buffer or inverter drives. A tree holds
# all buffers and inverters between that driver and the loads that are no
# buffer or inverter, so also those of synthesis (the inverters on the
# registers' QN), which count in no buffer table of their own.
set members {}
dict for {name inst} $inst_of {
  if {[dict get $part_of_cell $name] eq "buffer"} {
    lappend members $inst
  }
}

proc root_net_of {inst} {
  set steps 0
  while {1} {
    if {[info exists ::root_net($inst)]} {
      return $::root_net($inst)
    }
    set input [input_of $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
    lassign [driver_of $net] kind driver
    if {$kind ne "iterm" || ![is_tree_cell [$driver getInst]] || [incr steps] > 10000} {
      return $net
    }
    set inst [$driver getInst]
  }
}

set root_nets {}
foreach inst $members {
  set net [root_net_of $inst]
  set root_net($inst) $net
  lappend root_nets $net
}
set root_nets [lsort -unique $root_nets]

# Wire of a net by layer, in database units
proc wire_by_layer {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
  }
  return $lengths
}

proc span_bucket {span} {
  if {$span < 10} {
    return "under 10 um"
  } elseif {$span < 25} {
    return "10 to 25 um"
  } elseif {$span < 50} {
    return "25 to 50 um"
  }
  return "50 um and longer"
}
set span_buckets {"under 10 um" "10 to 25 um" "25 to 50 um" "50 um and longer"}

# ----------------------------------------------------------------------------
# Classes of the nets that a tree serves
# ----------------------------------------------------------------------------

# True where an anchor of the list matches the patterns of kind, module,
# signal and pin
proc any {anchors kind module signal pin} {
  foreach anchor $anchors {
    lassign $anchor k m s p
    if {[string match $kind $k] && [string match $module $m] && [string match $signal $s] &&
        [string match $pin $p]} {
      return 1
    }
  }
  return 0
}

proc all_of {anchors kind module signal pin} {
  if {![llength $anchors]} {
    return 0
  }
  foreach anchor $anchors {
    lassign $anchor k m s p
    if {!([string match $kind $k] && [string match $module $m] && [string match $signal $s] &&
          [string match $pin $p])} {
      return 0
    }
  }
  return 1
}

proc any_regexp {anchors kind module signal pin} {
  foreach anchor $anchors {
    lassign $anchor k m s p
    if {[regexp "^($kind)\$" $k] && [regexp "^($module)\$" $m] && [regexp "^($signal)\$" $s] &&
        [regexp "^($pin)\$" $p]} {
      return 1
    }
  }
  return 0
}

# Tile: the sources behind the root and the sinks ahead of the leaves name
# the path; the first rule that matches gives the class
proc tile_class {sources sinks} {
  set both [concat $sources $sinks]
  if {[any $sources port port scan_en *]} {
    return "scan enable"
  }
  if {[any $sources port port scan_in *] || [any $sinks port port scan_out *]} {
    return "scan ports"
  }
  if {[any_regexp $sources port port {in[0-3]_t.*} .*] || [any_regexp $sinks port port {in[0-3]_tready} .*]} {
    return "lane streams from the tile ports"
  }
  if {[any $sources port port out_tready *] || [any $sinks port port out_t* *]} {
    return "output stream between the transposer and the tile ports"
  }
  if {[any $sources reg u_core_reset_sync * *] || [any $sources port port rst_n *] ||
      [any_regexp $sources reg {(?!u_ring).*} reset .*]} {
    return "slot control, phase and resets"
  }
  if {[any_regexp $both .* {u_ring_node|u_ring_reset_sync} .* .*] || [any $both port port ring_* *]} {
    return "ring node and its ports"
  }
  if {[all_of $sinks icg * * ENA]} {
    return "clock gate enables"
  }
  if {[any $sources part u_lane* * wr_*]} {
    return "write data from the lanes to the crossbar, and the schedule"
  }
  if {[any_regexp $sources reg u_read_net {pair_read_.*} .*] ||
      [any_regexp $sources part u_transposer .* {rd_valid|rd_half|rd_row}]} {
    return "read requests to the pairs"
  }
  if {[any_regexp $sources macro {g_pair\[\*\]\.u_pair} .* rd_out] ||
      [any_regexp $sources reg {g_pair\[\*\]\.u_pair} {pair_data|read_high|read_taken} .*] ||
      [any_regexp $sources reg u_read_net {rd_data|pair_valid|bank_valid|cluster_valid} .*] ||
      [any $sinks part u_transposer * rd_data]} {
    return "read data from the banks to the transposer"
  }
  if {[any $sinks part * * rst]} {
    return "slot control, phase and resets"
  }
  if {[any_regexp $sinks macro {g_pair\[\*\]\.u_pair} .* {wd_in|addr_in|ce_in|we_in}] ||
      [any_regexp $sinks reg {g_pair\[\*\]\.u_pair} {bank_data|bank_row|bank_enable|bank_write} .*] ||
      [any_regexp $sources reg u_write_net {edge_.*} .*]} {
    return "write path into the banks"
  }
  if {[any_regexp $both .* {u_slot_ctrl|u_phase} .* .*] ||
      [any_regexp $both part .* .* {slot_.*|blk_.*|rd_phase|ev_stall}]} {
    return "slot control, phase and resets"
  }
  if {[all_of $sinks reg * * SI]} {
    return "scan links between the top's registers"
  }
  return "other logic"
}

proc transposer_class {sources sinks} {
  if {[any $sources port port scan_en *]} {
    return "scan enable"
  }
  if {[any $sources port port scan_in *] || [any $sinks port port scan_out *] ||
      [all_of $sinks reg * * SI]} {
    return "scan ports and chain links"
  }
  if {[any $sources port port rd_data *]} {
    return "rd_data ports into u_rotate"
  }
  if {[any_regexp $sinks port port {out_tdata|out_tuser|out_tlast|out_tvalid} .*]} {
    return "u_out to the out_* ports"
  }
  if {[any $sources port port out_tready *]} {
    return "out_tready into u_out"
  }
  if {[any_regexp $sources port port {rd_phase|blk_.*} .*] ||
      [any_regexp $sinks port port {rd_valid|rd_half|rd_row|blk_done} .*]} {
    return "u_sched requests and block handshake ports"
  }
  if {[any $sources port port rst *] || [any $sources reg (top) rst_q *]} {
    return "reset"
  }
  if {[any $sources reg u_sched * *]} {
    return "u_sched controls to u_rotate, u_unshuffle and u_out"
  }
  if {[any $sources reg u_rotate * *] && [any $sinks reg u_out * *]} {
    return "u_rotate words through u_unshuffle into u_out"
  }
  if {[any $sources reg u_out * *]} {
    return "u_out internal"
  }
  return "other logic"
}

# Any level: the units of the sources and the sinks, most named first
proc unit_of {anchor} {
  lassign $anchor kind module signal pin
  switch -- $kind {
    port  { return "port $signal" }
    part  { return "$module/$signal" }
    macro { return "$module macro" }
    tie   { return tie }
    default { return $module }
  }
}

proc units_of {anchors} {
  set counts [dict create]
  foreach anchor $anchors {
    dict incr counts [unit_of $anchor]
  }
  set units {}
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lappend units $unit
  }
  return $units
}

proc lane_class {sources sinks} {
  if {[any $sources port port scan_en *]} {
    return "scan enable"
  }
  set from [lindex [units_of $sources] 0]
  set to   [lindex [units_of $sinks] 0]
  if {$from eq ""} {
    set from "no source"
  }
  if {$to eq ""} {
    set to "no sink"
  }
  regsub {^port (in|wr|slot|scan)_.*$} $from {port \1_*} from
  regsub {^port (in|wr|slot|scan)_.*$} $to {port \1_*} to
  return "$from to $to"
}

proc class_of {sources sinks} {
  switch -- $::level {
    lzd_tile       { return [tile_class $sources $sinks] }
    lzd_transposer { return [transposer_class $sources $sinks] }
    default        { return [lane_class $sources $sinks] }
  }
}

proc anchor_text {anchors {most 4}} {
  set words {}
  foreach unit [lrange [units_of $anchors] 0 [expr {$most - 1}]] {
    lappend words $unit
  }
  if {[llength [units_of $anchors]] > $most} {
    lappend words ...
  }
  return [join $words ", "]
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set tree_rows {}
set tree_index 0
set trees {}
foreach net $root_nets {
  if {$net eq "NULL"} {
    continue
  }
  incr tree_index
  lassign [driver_of $net] root_kind root
  if {$root_kind eq "iterm"} {
    set root_name "[plain [[$root getInst] getName]]/[[$root getMTerm] getName]"
    set root_master [[[$root getInst] getMaster] getName]
    set root_place [place_of iterm $root]
  } elseif {$root_kind eq "bterm"} {
    set root_name [plain [$root getName]]
    set root_master port
    set root_place [place_of bterm $root]
  } else {
    set root_name "(undriven [plain [$net getName]])"
    set root_master none
    set root_place {}
  }

  set tree_members {}
  set synthesized_members 0
  set leaves {}
  set driven {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        if {[is_member $inst]} {
          lappend tree_members $inst
        } else {
          incr synthesized_members
        }
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend driven [$output getNet]
          lappend queue [$output getNet]
        }
      } else {
        lappend leaves [list iterm $iterm]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend leaves [list bterm $bterm]
      }
    }
  }
  if {![llength $tree_members]} {
    continue
  }

  # Span of the root pin and the leaf pins
  set xs {}
  set ys {}
  if {[llength $root_place]} {
    lappend xs [lindex $root_place 0]
    lappend ys [lindex $root_place 1]
  }
  foreach leaf $leaves {
    lassign [place_of {*}$leaf] x y
    lappend xs $x
    lappend ys $y
  }
  set span 0.0
  if {[llength $xs]} {
    set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  }

  # Main layer of the wire of the nets that the tree's cells drive
  set lengths [dict create]
  foreach driven_net $driven {
    dict for {layer length} [wire_by_layer $driven_net] {
      dict incr lengths $layer $length
    }
  }
  set layer none
  set most 0
  set total 0
  dict for {name length} $lengths {
    incr total $length
    if {$length > $most} {
      set most $length
      set layer $name
    }
  }

  if {$root_kind ne "none"} {
    set sources [sources_of $root_kind $root]
  } else {
    set sources {}
  }
  set sinks [sinks_of $leaves]
  set class [class_of $sources $sinks]

  set holds 0
  set steps [dict create]
  foreach inst $tree_members {
    set name [plain [$inst getName]]
    set step [dict get $step_of_cell $name]
    dict incr steps $step
    if {$step in {hold eco_hold_buffer}} {
      incr holds
    }
    dict set tree_of_cell $name $tree_index
  }
  set step_text {}
  foreach {step count} [lsort -stride 2 -index 1 -integer -decreasing $steps] {
    lappend step_text "$step $count"
  }
  set place_text [expr {[llength $root_place] ? [format "%.1f %.1f" [um [lindex $root_place 0]] [um [lindex $root_place 1]]] : "-"}]
  lappend tree_rows [list $tree_index $root_name $root_master $place_text [llength $tree_members] \
    $holds [join $step_text ", "] $synthesized_members [llength $leaves] [format %.1f $span] [span_bucket $span] $layer \
    [format %.1f [um $total]] $class [anchor_text $sources] [anchor_text $sinks]]
  dict set trees $tree_index [list $tree_members $span $layer $class $holds $root_name $place_text]
}
write_table trees.tsv {tree root root_cell root_x_y_um buffers hold_buffers steps \
  synthesized_buffers_and_inverters leaves span_um \
  span_bucket main_layer wire_um class sources sinks} $tree_rows
lap "trees: [dict size $trees] trees of [llength $members] buffers"

# Buffers by span, by layer and by both, with their steps
set buffer_steps {rebuffer load_slew max_length hold eco_hold_buffer port_buffer remap}
proc step_column {step} {
  if {$step in $::buffer_steps} {
    return $step
  }
  return other
}
set columns [concat $buffer_steps other]

set by_span   [dict create]
set by_layer  [dict create]
set by_both   [dict create]
set by_class  [dict create]
set short     [dict create]
set layers    {}
dict for {index tree} $trees {
  lassign $tree tree_members span layer class holds root_name place_text
  set bucket [span_bucket $span]
  lappend layers $layer
  dict incr by_span   "$bucket\ttrees"
  dict incr by_layer  "$layer\ttrees"
  dict incr by_class  "$class\ttrees"
  dict incr by_class  "$class\tin trees held" $holds
  dict incr by_both   "all\t$bucket\t$layer\ttrees"
  if {![dict exists $by_class "$class\tlongest"] || $span > [lindex [dict get $by_class "$class\tlongest"] 0]} {
    dict set by_class "$class\tlongest" [list $span $root_name $place_text [llength $tree_members]]
  }
  foreach inst $tree_members {
    set name [plain [$inst getName]]
    set step [dict get $step_of_cell $name]
    set column [step_column $step]
    foreach {table key} [list by_span $bucket by_layer $layer by_class $class] {
      dict incr $table "$key\tbuffers"
      dict incr $table "$key\t$column"
    }
    dict incr by_both "all\t$bucket\t$layer\tbuffers"
    dict incr by_both "$column\t$bucket\t$layer\tbuffers"
    if {$span < 10} {
      dict incr short "[dict get $origin $name]\t$step"
    }
  }
}

proc count {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

proc grouped_rows {table keys} {
  set rows {}
  set totals [lrepeat [expr {[llength $::columns] + 2}] 0]
  foreach key $keys {
    set row [list $key [count $table "$key\ttrees"] [count $table "$key\tbuffers"]]
    foreach column $::columns {
      lappend row [count $table "$key\t$column"]
    }
    lappend rows $row
    for {set index 0} {$index < [llength $totals]} {incr index} {
      lset totals $index [expr {[lindex $totals $index] + [lindex $row [expr {$index + 1}]]}]
    }
  }
  lappend rows [list total {*}$totals]
  return $rows
}

write_table buffers_span.tsv [concat span trees buffers $columns] [grouped_rows $by_span $span_buckets]
set layer_order [lsort -unique $layers]
write_table buffers_layer.tsv [concat main_layer trees buffers $columns] [grouped_rows $by_layer $layer_order]

set both_rows {}
foreach step [concat all $columns] {
  foreach bucket $span_buckets {
    foreach layer $layer_order {
      set buffers [count $by_both "$step\t$bucket\t$layer\tbuffers"]
      if {$buffers} {
        lappend both_rows [list $step $bucket $layer $buffers]
      }
    }
  }
}
write_table buffers_span_layer.tsv {step span main_layer buffers} $both_rows

set class_keys {}
foreach key [dict keys $by_class] {
  if {[regexp {^(.*)\ttrees$} $key -> class]} {
    lappend class_keys $class
  }
}
set class_rows {}
foreach class $class_keys {
  lassign [dict get $by_class "$class\tlongest"] span root_name place_text buffers
  lappend class_rows [list $class [count $by_class "$class\ttrees"] [count $by_class "$class\tbuffers"] \
    [count $by_class "$class\tin trees held"] [format %.1f $span] $root_name $place_text $buffers]
}
set class_rows [lsort -index 2 -integer -decreasing $class_rows]
set sums {0 0 0}
foreach row $class_rows {
  lset sums 0 [expr {[lindex $sums 0] + [lindex $row 1]}]
  lset sums 1 [expr {[lindex $sums 1] + [lindex $row 2]}]
  lset sums 2 [expr {[lindex $sums 2] + [lindex $row 3]}]
}
lappend class_rows [list total {*}$sums - - - -]
write_table buffers_nets.tsv {class trees buffers hold_buffers longest_span_um longest_root \
  longest_root_x_y_um longest_buffers} $class_rows

set short_rows {}
foreach key [lsort [dict keys $short]] {
  lappend short_rows [list {*}[split $key "\t"] [dict get $short $key]]
}
write_table buffers_short.tsv {stage step buffers} $short_rows

# ============================================================================
# c. Hold buffers on the extracted parasitics
# ============================================================================

set hold_names {}
dict for {name step} $step_of_cell {
  if {$step in {hold eco_hold_buffer}} {
    lappend hold_names $name
    set is_hold($name) 1
  }
}

# Delay that hold buffers add along a path (each one's input to output),
# and the hold buffers on it
proc hold_delay {end} {
  set delay 0.0
  set found {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    set cell [file dirname $name]
    if {$previous ne "" && [info exists ::is_hold($cell)] &&
        [get_property $pin direction] eq "output"} {
      set delay [expr {$delay + $arrival - $previous}]
      lappend found $cell
    }
    set previous $arrival
  }
  return [list $delay $found]
}

proc finite {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

# Worst hold path to every endpoint, at each corner
foreach corner $corners {
  foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000000 \
                 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![finite $slack]} {
      continue
    }
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[info exists worst($corner,$endpoint)] && [lindex $worst($corner,$endpoint) 0] <= $slack} {
      continue
    }
    lassign [hold_delay $end] delay found
    set worst($corner,$endpoint) [list $slack $delay $found]
    set endpoint_pin($endpoint) [get_property $end endpoint]
  }
}
lap "worst hold paths of every endpoint"

# Worst hold path through each hold buffer, at each corner; a buffer
# serves the endpoint of its worst path at FF, else at SS
set hold_rows {}
set served [dict create]
foreach name [lsort -dictionary $hold_names] {
  set output [get_pins [string map {[ \\[ ] \\]} $name]/Y]
  set row [list $name [lindex [dict get $final_cells $name] 0] [dict get $origin $name]]
  set endpoint ""
  foreach corner {FF SS} {
    set ends [find_timing_paths -through $output -path_delay min -scenes $corner]
    if {![llength $ends] || ![finite [get_property [lindex $ends 0] slack]]} {
      set through($corner,$name) {}
      continue
    }
    set end [lindex $ends 0]
    set pin [get_full_name [get_property $end endpoint]]
    set endpoint_pin($pin) [get_property $end endpoint]
    lassign [hold_delay $end] delay found
    set through($corner,$name) [list $pin [get_property $end slack] $delay [llength $found]]
    if {$endpoint eq ""} {
      set endpoint $pin
    }
  }
  if {$endpoint eq ""} {
    set endpoint "(no constrained path)"
  }
  dict lappend served $endpoint $name
  set hold_buffer_endpoint($name) $endpoint
}

# Class of an endpoint: its kind and the module or port group
proc endpoint_class {endpoint} {
  if {[string match "(*" $endpoint]} {
    return "no constrained path"
  }
  set pin $::endpoint_pin($endpoint)
  if {[get_property $pin is_port]} {
    return "output port [bus_of $endpoint]"
  }
  set cell_name [file dirname $endpoint]
  set pin_name  [file tail $endpoint]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[is_macro $master]} {
    return "$master pin [bus_of $pin_name]"
  }
  if {[is_partition $master]} {
    regsub {\d+$} $cell_name {*} instance
    return "partition input $instance/[bus_of $pin_name]"
  }
  lassign [module_signal $cell_name] module signal
  if {[is_register $master]} {
    if {$pin_name eq "SI"} {
      return "scan SI pin, $module"
    }
    return "register $pin_name pin, $module"
  }
  if {[is_clock_gate $master]} {
    return "clock gate $pin_name pin"
  }
  return "$master $pin_name pin"
}

set endpoint_rows {}
set class_table [dict create]
dict for {endpoint buffers} $served {
  set class [endpoint_class $endpoint]
  set row [list $endpoint $class [llength $buffers]]
  set verdict_needs {}
  foreach corner $corners {
    if {[info exists worst($corner,$endpoint)]} {
      lassign $worst($corner,$endpoint) slack delay found
      set without [expr {$slack - $delay}]
    } else {
      set slack ""
      set delay ""
      set without ""
    }
    # The paths through the endpoint's buffers may be better than its worst
    # path and yet lose more to the buffers, so each of them also counts
    set least $without
    foreach name $buffers {
      if {![llength $through($corner,$name)]} {
        continue
      }
      lassign $through($corner,$name) pin through_slack through_delay
      if {$pin ne $endpoint} {
        continue
      }
      set value [expr {$through_slack - $through_delay}]
      if {$least eq "" || $value < $least} {
        set least $value
      }
    }
    foreach value [list $slack $delay $without $least] {
      lappend row [expr {$value eq "" ? "-" : [format %.1f $value]}]
    }
    if {$least ne "" && $least < 0} {
      lappend verdict_needs $corner
    }
  }
  set under_margin no
  if {[string match "(*" $endpoint]} {
    set verdict "no constrained path"
  } elseif {![llength $verdict_needs]} {
    set verdict "not needed"
    foreach index {6 10} {
      if {[lindex $row $index] ne "-" && [lindex $row $index] < $hold_margin} {
        set under_margin yes
      }
    }
    if {$under_margin eq "yes"} {
      dict incr class_table "$class\tunder margin" [llength $buffers]
    }
  } else {
    set verdict "needed at [join $verdict_needs { and }]"
  }
  lappend row $verdict $under_margin
  lappend endpoint_rows $row
  dict set endpoint_verdict $endpoint $verdict
  dict incr class_table "$class\tendpoints"
  dict incr class_table "$class\tbuffers" [llength $buffers]
  dict incr class_table "$class\t$verdict" [llength $buffers]
  foreach corner $corners index {3 7} {
    set value [lindex $row $index]
    if {$value ne "-" && (![dict exists $class_table "$class\tworst $corner"] ||
                          $value < [dict get $class_table "$class\tworst $corner"])} {
      dict set class_table "$class\tworst $corner" $value
    }
    set value [lindex $row [expr {$index + 3}]]
    if {$value ne "-" && (![dict exists $class_table "$class\twithout $corner"] ||
                          $value < [dict get $class_table "$class\twithout $corner"])} {
      dict set class_table "$class\twithout $corner" $value
    }
  }
}
set endpoint_rows [lsort -index 1 $endpoint_rows]
write_table hold_endpoints.tsv {endpoint class hold_buffers slack_SS_ps hold_delay_SS_ps \
  slack_without_SS_ps least_without_SS_ps slack_FF_ps hold_delay_FF_ps slack_without_FF_ps \
  least_without_FF_ps verdict not_needed_but_under_margin} $endpoint_rows

foreach name [lsort -dictionary $hold_names] {
  set row [list $name [lindex [dict get $final_cells $name] 0] [dict get $origin $name] \
             $hold_buffer_endpoint($name) [endpoint_class $hold_buffer_endpoint($name)] \
             [dict get $endpoint_verdict $hold_buffer_endpoint($name)]]
  foreach corner {FF SS} {
    if {[llength $through($corner,$name)]} {
      lassign $through($corner,$name) pin slack delay holds
      lappend row $pin [format %.1f $slack] [format %.1f $delay] $holds
    } else {
      lappend row - - - -
    }
  }
  lappend hold_rows $row
}
write_table hold_buffers.tsv {buffer master stage endpoint endpoint_class verdict \
  through_FF_endpoint through_FF_slack_ps through_FF_hold_delay_ps through_FF_hold_buffers \
  through_SS_endpoint through_SS_slack_ps through_SS_hold_delay_ps through_SS_hold_buffers} $hold_rows

set verdicts {"not needed" "needed at FF" "needed at SS" "needed at SS and FF" "no constrained path"}
set hold_class_rows {}
set classes {}
foreach key [dict keys $class_table] {
  if {[regexp {^(.*)\tendpoints$} $key -> class]} {
    lappend classes $class
  }
}
set totals [lrepeat [expr {3 + [llength $verdicts]}] 0]
foreach class [lsort $classes] {
  set row [list $class [count $class_table "$class\tendpoints"] [count $class_table "$class\tbuffers"]]
  foreach verdict $verdicts {
    lappend row [count $class_table "$class\t$verdict"]
  }
  lappend row [count $class_table "$class\tunder margin"]
  for {set index 0} {$index < [llength $totals]} {incr index} {
    lset totals $index [expr {[lindex $totals $index] + [lindex $row [expr {$index + 1}]]}]
  }
  foreach key {"worst SS" "without SS" "worst FF" "without FF"} {
    lappend row [expr {[dict exists $class_table "$class\t$key"] ? [dict get $class_table "$class\t$key"] : "-"}]
  }
  lappend hold_class_rows $row
}
lappend hold_class_rows [list total {*}$totals - - - -]
write_table hold_classes.tsv [concat class endpoints hold_buffers \
  [lmap verdict $verdicts {string map {" " _} "buffers $verdict"}] \
  [format "buffers_not_needed_but_under_%s_ps_margin" $hold_margin] least_slack_SS_ps least_without_SS_ps least_slack_FF_ps least_without_FF_ps] $hold_class_rows
lap "hold: [llength $hold_names] hold buffers serving [dict size $served] endpoints"

# ============================================================================
# d. Port buffers
# ============================================================================

# What lies behind an input port's buffer: its loads, and beyond added
# buffers and inverters what they reach
proc behind_buffer {net} {
  set kinds {}
  set chain 0
  set queue [list $net]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set current [lindex $queue $index]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_member $inst]} {
        set chain 1
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[is_tree_cell $inst]} {
        set output [output_of $inst]
        set beyond {}
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
              lappend beyond [meets_kind iterm $load]
            }
          }
        }
        lappend kinds "[family [[$inst getMaster] getName]] of synthesis to [join [lsort -unique $beyond] {, }]"
      } else {
        lappend kinds [meets_kind iterm $iterm]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend kinds port
      }
    }
  }
  return [list $chain $kinds]
}

# What drives an output port's buffer, beyond added buffers and inverters
proc ahead_of_buffer {net} {
  set chain 0
  while {1} {
    lassign [driver_of $net] kind driver
    if {$kind eq "none"} {
      return [list $chain nothing]
    }
    if {$kind eq "iterm" && [is_member [$driver getInst]] && $chain < 1000} {
      set input [input_of [$driver getInst]]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        incr chain
        continue
      }
    }
    if {$kind eq "iterm" && [is_tree_cell [$driver getInst]]} {
      set inst [$driver getInst]
      set input [input_of $inst]
      set before nothing
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lassign [driver_of [$input getNet]] kind_before driver_before
        if {$kind_before ne "none"} {
          set before [meets_kind $kind_before $driver_before]
        }
      }
      return [list [expr {$chain > 0}] "$before through [family [[$inst getMaster] getName]] of synthesis"]
    }
    return [list [expr {$chain > 0}] [meets_kind $kind $driver]]
  }
}

set port_rows [dict create]
dict for {name step} $step_of_cell {
  if {$step ne "port_buffer"} {
    continue
  }
  set inst    [dict get $inst_of $name]
  set in_net  [[input_of $inst] getNet]
  set out_net [[output_of $inst] getNet]
  if {[llength [$in_net getBTerms]]} {
    set port [plain [[lindex [$in_net getBTerms] 0] getName]]
    set direction input
    lassign [behind_buffer $out_net] chain kinds
  } elseif {[llength [$out_net getBTerms]]} {
    set port [plain [[lindex [$out_net getBTerms] 0] getName]]
    set direction output
    lassign [ahead_of_buffer $in_net] chain kind
    set kinds [list $kind]
  } else {
    set port "(no port)"
    set direction -
    set chain 0
    set kinds [list nothing]
  }
  set meets [kinds_text $kinds]
  if {$chain} {
    set meets "buffer chain, then $meets"
  }
  dict incr port_rows "[bus_of $port]\t$direction\t$meets"
}
set rows {}
foreach key [lsort [dict keys $port_rows]] {
  lappend rows [list {*}[split $key "\t"] [dict get $port_rows $key]]
}
write_table port_buffers.tsv {port_group direction meets buffers} $rows

# ============================================================================
# e. Clock network cells
# ============================================================================

# Clock of a tree buffer by its name: the clock, or a gated clock's net
proc clock_of_buffer {name} {
  if {[regexp {_(ring_clk)$} $name]} {
    return ring_clk
  }
  if {[regexp {_(clk)$} $name]} {
    return clk
  }
  if {[regexp {__\d+_$} $name]} {
    return "gated clock net"
  }
  return other
}

# A clock gate is a macro gate where every load behind its output, through
# buffers, is a macro clock pin
proc gate_kind {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return "unconnected"
  }
  set queue [list $net]
  set loads 0
  set macros 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[is_buffer [$master getName]]} {
        set output [output_of [$iterm getInst]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
        continue
      }
      incr loads
      if {[$master isBlock]} {
        incr macros
      }
    }
  }
  return [expr {$loads > 0 && $loads == $macros ? "macro clock gate" : "register clock gate"}]
}

set clock_rows [dict create]
dict for {name part} $part_of_cell {
  if {$part ne "clock"} {
    continue
  }
  set step   [dict get $step_of_cell $name]
  set master [lindex [dict get $final_cells $name] 0]
  regsub {_ASAP7_75t_} $master { } master_text
  if {[string match clkbuf_* $step]} {
    set kind "tree buffer, [string range $step 7 end]"
    set clock [clock_of_buffer $name]
  } elseif {[is_clock_gate $master]} {
    set kind [gate_kind [dict get $inst_of $name]]
    set clock [expr {[string match clockgate* $name] ? "synthesis clockgate\$_N" : "RTL [lindex [module_signal $name] 1]"}]
  } else {
    set kind $step
    set clock clk
  }
  dict incr clock_rows "$kind\t$clock\t$master_text"
}
set rows {}
foreach key [lsort [dict keys $clock_rows]] {
  lappend rows [list {*}[split $key "\t"] [dict get $clock_rows $key]]
}
write_table clock_cells.tsv {kind clock_or_origin master cells} $rows

set summary_counts [dict create]
foreach row $rows {
  lassign $row kind clock master cells
  if {[string match "RTL *" $clock] || [string match "synthesis *" $clock]} {
    set clock "-"
  }
  dict incr summary_counts "$kind\t$clock" $cells
}
set rows {}
set total 0
foreach key [lsort [dict keys $summary_counts]] {
  lappend rows [list {*}[split $key "\t"] [dict get $summary_counts $key]]
  incr total [dict get $summary_counts $key]
}
lappend rows [list total - $total]
write_table clock_summary.tsv {kind clock cells} $rows

# ============================================================================
# Cells of the final database, and the summary
# ============================================================================

set rows {}
set part_counts [dict create]
foreach name [lsort -dictionary [dict keys $final_cells]] {
  set part [dict get $part_of_cell $name]
  dict incr part_counts $part
  lappend rows [list $name [lindex [dict get $final_cells $name] 0] [dict get $step_of_cell $name] \
    [dict get $origin $name] $part [expr {[dict exists $tree_of_cell $name] ? [dict get $tree_of_cell $name] : "-"}]]
}
write_table cells.tsv {instance master step stage part tree} $rows

set standard 0
dict for {part value} $part_counts {
  if {$part ni {tap macro partition}} {
    incr standard $value
  }
}
set needless 0
foreach name $hold_names {
  if {[dict get $endpoint_verdict $hold_buffer_endpoint($name)] eq "not needed"} {
    incr needless
  }
}
set step_counts [dict create]
dict for {name step} $step_of_cell {
  dict incr step_counts $step
}
set summary [list \
  [list level $level] \
  [list stages [join $stages " "]] \
  [list synthesized_cells [dict size $synthesized]] \
  [list final_standard_cells_without_taps $standard] \
  [list final_taps [count $part_counts tap]] \
  [list final_macros [count $part_counts macro]] \
  [list final_partitions [count $part_counts partition]] \
  [list clock_network_cells [count $part_counts clock]] \
  [list registers [count $part_counts register]] \
  [list added_buffers [count $part_counts buffer]] \
  [list logic_cells [count $part_counts logic]] \
  [list buffer_trees [dict size $trees]] \
  [list hold_buffers [llength $hold_names]] \
  [list hold_endpoints [dict size $served]] \
  [list hold_buffers_not_needed_on_extracted_routes $needless] \
  [list hold_margin_ps $hold_margin] \
  [list port_buffers [count $step_counts port_buffer]] \
  [list spef_SS [dict get $spefs SS]] \
  [list spef_FF [dict get $spefs FF]] \
  [list seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]] \
]
write_table summary.tsv {figure value} $summary
lap "tables written to $out_dir"

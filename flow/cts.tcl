# ----------------------------------------------------------------------------
# cts.tcl: clock trees, macro clocks and timing repair
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(FLOW_LEVEL)
set results  $::env(FLOW_RESULTS)
source $flow_dir/kit.tcl
source $flow_dir/$level.tcl
source $flow_dir/report.tcl

set corners {SS FF}
kit_read_lefs
kit_read_libs $corners
read_db $results/2_place.odb
read_sdc $::env(FLOW_SDC)
kit_timing_setup
kit_power_price

set block [ord::get_db_block]

# ============================================================================
# Macro clock gates
# ============================================================================

# A gate whose clock reaches only SRAM clock pins is left off the tree, or
# the builder would balance the SRAMs against the registers and clock them
# late. Each gate is hung on the register tree afterwards.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  set macros 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    incr loads
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macros
    }
  }
  if {$loads > 0 && $loads == $macros} {
    set clock_pin [$inst findITerm CLK]
    lappend macro_gates [list $inst [$clock_pin getNet]]
    $clock_pin disconnect
  }
}
puts "cts: [llength $macro_gates] macro clock gates taken off the tree"

# ============================================================================
# Register clock gates
# ============================================================================

# The synthesized gates are ICGx1, too weak for their registers, and the
# builder would put a buffer behind every one. The trees are built on the
# clock roots alone instead, and each gate stands among its registers and
# is sized for them, so that it drives them directly.
proc gate_load_slew {gate corner} {
  set worst 0.0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [pin_slew $pin $corner])}]
    }
  }
  return $worst
}

proc gates_over_target {gates} {
  return [lmap gate $gates {
    expr {[gate_load_slew $gate $::slow] > $::clock_slew ? $gate : [continue]}
  }]
}

# Greatest slew at the loads of a buffer's output
proc load_slew {inst corner} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [pin_slew $pin $corner])}]
    }
  }
  return $worst
}

# Buffers grow a size at a time until their loads see the tree's slew
# target, and never shrink
proc size_for_slew {buffers sizes} {
  set db [ord::get_db]
  foreach size $sizes {
    set open {}
    foreach buffer $buffers {
      regexp {^(.*)_ASAP7_75t_(\w+)$} [[$buffer getMaster] getName] -> name vt
      set now [lsearch $sizes $name]
      if {$now >= 0 && $now < [lsearch $sizes $size] && [load_slew $buffer $::slow] > $::clock_slew} {
        lappend open [list $buffer $vt]
      }
    }
    foreach entry $open {
      lassign $entry buffer vt
      $buffer swapMaster [$db findMaster ${size}_ASAP7_75t_$vt]
    }
    estimate_parasitics -placement
  }
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A gate goes to the middle of its registers, since its clock output
# switches every cycle and its enable far less often
proc centre_of_loads {gate} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [centre_of [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set db [ord::get_db]
set register_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend register_gates $inst
    $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_R]
    $inst setLocation {*}[centre_of_loads $inst]
  }
}
detailed_placement

# ============================================================================
# Clock trees
# ============================================================================

set clock_roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_roots [get_full_name [get_nets -of_objects $source]]
  }
}

set tree_options [list -max_slew $clock_slew -max_skew $clock_skew -clk_nets [lsort -unique $clock_roots]]
if {[info exists clock_buffer_distance]} {
  lappend tree_options -distance_between_buffers $clock_buffer_distance
}

# Gates grow a size at a time until their registers see the slew target
# on a first tree. The tree is then built again, so that it is balanced for
# the gates' own delays.
set slow         [lindex $corners 0]
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
clock_tree_synthesis {*}$tree_options
estimate_parasitics -placement
set over $register_gates
foreach size {ICGx3 ICGx4 ICGx5} {
  set over [gates_over_target $over]
  foreach gate $over {
    $gate swapMaster [$db findMaster ${size}_ASAP7_75t_R]
  }
  estimate_parasitics -placement
}

# A gate that the largest size leaves over the target is copied, and the
# copies share its registers out by place. A buffer behind the gate would
# clock them late, since the builder does not count it.
proc split_gate {gate parts} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [centre_of [$iterm getInst]] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set loads [lsort -integer -index 1 $loads]
  set share [expr {int(ceil([llength $loads] / double($parts)))}]
  set copies {}
  for {set part 1} {$part < $parts} {incr part} {
    set group [lrange $loads [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
    if {![llength $group]} {
      break
    }
    set name [$gate getName]_copy_[incr ::gate_copies]
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    $copy setLocation {*}[centre_of_loads $copy]
    $copy setPlacementStatus PLACED
    lappend copies $copy
  }
  $gate setLocation {*}[centre_of_loads $gate]
  return $copies
}

# Gates over the target are split in two, then three, then four
proc split_gates {gates} {
  foreach parts {2 3 4} {
    set over [gates_over_target $gates]
    if {![llength $over]} {
      return
    }
    foreach gate $over {
      lappend ::register_gates {*}[split_gate $gate $parts]
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set gates $::register_gates
  }
}

set gate_copies 0
split_gates $over
set sizes {}
foreach gate $register_gates {
  dict incr sizes [string map {_ASAP7_75t_R ""} [[$gate getMaster] getName]]
}
puts "cts: register clock gates $sizes, $gate_copies of them copies"

clock_tree_synthesis {*}$tree_options
estimate_parasitics -placement

# The final tree can leave a few gates over the target
set gate_sizes {ICGx2 ICGx3 ICGx4 ICGx5}
foreach round {1 2 3} {
  foreach gate $register_gates {
    set size [lsearch $gate_sizes [string map {_ASAP7_75t_R ""} [[$gate getMaster] getName]]]
    if {$size < [llength $gate_sizes] - 1 && [gate_load_slew $gate $slow] > $clock_slew} {
      $gate swapMaster [$db findMaster [lindex $gate_sizes [incr size]]_ASAP7_75t_R]
    }
  }
  estimate_parasitics -placement
}

# Larger gates load the tree's leaves more, so the buffers that drive them
# are sized again for the slew target
set gate_drivers {}
foreach gate $register_gates {
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
    dict set gate_drivers [[$driver getInst] getName] [$driver getInst]
  }
}
size_for_slew [dict values $gate_drivers] $buffer_sizes
detailed_placement
estimate_parasitics -placement

# A copy hangs on its gate's clock net, so gates still over the target are
# split without moving the tree's arrival at them
split_gates $register_gates
set over [gates_over_target $register_gates]
puts "cts: [llength $over] register clock gates over the slew target on the final tree, $gate_copies copies in all"

# ============================================================================
# Macro clocks on the register tree
# ============================================================================

# Tree nets that no clock gate has passed, by their driving pin
proc ungated_tree_pins {root_net} {
  set found {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend found [list [$inst getName]/[[$output getMTerm] getName] [$output getNet]]
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# SRAM clock pins behind a gate, through its buffer
proc macro_pins_of {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } else {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $pins
}

proc macro_buffer_of {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc macro_arrival {gate corner} {
  set times [lmap pin [macro_pins_of $gate] {rise_arrival $pin $corner}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc macro_slew {gate corner} {
  return [tcl::mathfunc::max {*}[lmap pin [macro_pins_of $gate] {pin_slew $pin $corner}]]
}


# Distance in um from an instance to the nearest pin of a net that belongs
# to no instance in skip, and that pin's place
proc nearest_pin {inst net skip} {
  lassign [centre_of $inst] x y
  set best {1e12 0 0}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in $skip} {
      continue
    }
    lassign [centre_of [$iterm getInst]] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance < [lindex $best 0]} {
      set best [list $distance $pin_x $pin_y]
    }
  }
  lset best 0 [expr {[lindex $best 0] / double([$::block getDefUnits])}]
  return $best
}

# Each gate takes its clock from a tap buffer, which goes on the tree net
# whose arrival, plus the path from tap to SRAM, clocks the SRAM closest to
# the lead. The tap sits by that net's nearest pin, so the tree sees one
# short stub. A far net costs 0.2 ps an um.
proc hang_gates {gates candidates path_delay} {
  set chosen {}
  foreach gate $gates {
    set gate_name [$gate getName]
    set tap [dict get $::taps $gate_name]
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
      lassign $candidate pin_name net arrival
      lassign [nearest_pin $gate $net [list $gate $tap]] reach x y
      if {$reach > $::macro_clock_reach} {
        continue
      }
      set lead [expr {$::register_mean - $arrival - [dict get $path_delay $gate_name]}]
      set cost [expr {abs($lead - $::macro_clock_lead) + 0.2 * $reach}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $pin_name $net $reach $x $y]
      }
    }
    if {$best eq ""} {
      error "no tree net lies within $::macro_clock_reach um of $gate_name"
    }
    lassign $best pin_name net reach x y
    set input [$tap findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    $tap setLocation $x $y
    dict set chosen $gate_name $best
  }
  detailed_placement
  estimate_parasitics -placement
  return $chosen
}

# The lead is set at the fast corner, where the SRAMs' hold binds. At SS
# it comes out about twice as long, which the read from the SRAM gains and
# the short paths into its pins can spare.
set core_clock   clk
set lead_corner  [lindex $corners end]

set macro_report [open $results/3_cts.macro_clocks.rpt w]
puts $macro_report [format "%-56s %-8s %-8s %-24s %6s %8s %8s %8s" \
  gate tap buffer "tree pin" um "slew SS" "lead SS" "lead FF"]

set gates [lmap entry $macro_gates {lindex $entry 0}]
if {[llength $gates]} {
  set db [ord::get_db]

  # The gates are ICGx1, which would give an SRAM's 25 fF clock pin about
  # 160 ps of slew, so each drives its SRAMs through a buffer sized for the
  # tree's slew target.
  set taps {}
  set index 0
  foreach gate $gates {
    set net [get_nets -of_objects [get_pins [$gate getName]/GCLK]]
    insert_buffer -net $net -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index

    set tap [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] macro_clock_tap_$index]
    set tap_net [odb::dbNet_create $block macro_clock_tap_net_$index]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    [$gate findITerm CLK] connect $tap_net
    $tap setLocation {*}[centre_of $gate]
    $tap setPlacementStatus PLACED
    dict set taps [$gate getName] $tap
    incr index
  }
  global_connect

  # The clock root itself is a candidate too, at the input of its first
  # tree buffer, since a shallow tree leaves its other nets little lead
  set root_net [lindex [lindex $macro_gates 0] 1]
  set tree_pins [ungated_tree_pins $root_net]
  foreach iterm [$root_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend tree_pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $root_net]
      break
    }
  }
  set candidates {}
  foreach candidate $tree_pins {
    lassign $candidate pin_name net
    set arrival [rise_arrival [get_pins $pin_name] $lead_corner]
    if {$arrival ne ""} {
      lappend candidates [list $pin_name $net $arrival]
    }
  }
  set register_mean [lindex [register_latency $core_clock $lead_corner] 1]

  # A first guess of each path from tap to SRAM, then the buffers are sized
  # and the gates hung again by their measured paths
  set path_delay {}
  foreach gate $gates {
    dict set path_delay [$gate getName] 80.0
  }
  set chosen [hang_gates $gates $candidates $path_delay]
  size_for_slew [concat [lmap gate $gates {macro_buffer_of $gate}] [dict values $taps]] \
    $buffer_sizes
  detailed_placement
  estimate_parasitics -placement

  foreach gate $gates {
    set tap [dict get $taps [$gate getName]]
    dict set path_delay [$gate getName] \
      [expr {[macro_arrival $gate $lead_corner] - [rise_arrival [get_pins [$tap getName]/A] $lead_corner]}]
  }
  set chosen [hang_gates $gates $candidates $path_delay]
  foreach gate $gates {
    set_dont_touch [get_cells [[macro_buffer_of $gate] getName]]
    set_dont_touch [get_cells [[dict get $taps [$gate getName]] getName]]
  }

  foreach corner $corners {
    dict set means $corner [lindex [register_latency $core_clock $corner] 1]
  }
  foreach gate $gates {
    set leads [lmap corner $corners {
      expr {[dict get $means $corner] - [macro_arrival $gate $corner]}
    }]
    lassign [dict get $chosen [$gate getName]] pin_name net reach
    set tap [string map {_ASAP7_75t_R ""} [[[dict get $taps [$gate getName]] getMaster] getName]]
    set buffer [string map {_ASAP7_75t_R ""} [[[macro_buffer_of $gate] getMaster] getName]]
    puts $macro_report [format "%-56s %-8s %-8s %-24s %6.1f %8.1f %8.1f %8.1f" [$gate getName] \
      $tap $buffer $pin_name $reach [macro_slew $gate $slow] {*}$leads]
  }
}
close $macro_report

# ============================================================================
# Timing repair
# ============================================================================

# Spare flip-flops are kept from repair once the tree has reached them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Port delays now count from the tree's mean arrival, so the constraints are
# read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan_en is held by case analysis, and its tree still needs repair
kit_free_scan_enable {repair_design}
repair_timing -setup -setup_margin $setup_margin {*}[kit_setup_options]
if {$placement_hold_repair} {
  kit_hold_cells 1
  repair_timing -hold -hold_margin $placement_hold_margin
  kit_hold_cells 0
}

global_connect

detailed_placement
check_placement
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

set reports $results/3_cts
report_clock_skew
report_design_area
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $reports.timing.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $reports.hold.rpt
report_cell_usage -verbose > $reports.cells.rpt
stage_summary $reports.summary.txt cts $corners

write_db  $results/3_cts.odb
write_def $results/3_cts.def

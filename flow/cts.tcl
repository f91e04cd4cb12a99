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
# Clock trees
# ============================================================================

set tree_options [list -max_slew $clock_slew -max_skew $clock_skew]
if {[info exists clock_buffer_distance]} {
  lappend tree_options -distance_between_buffers $clock_buffer_distance
}
clock_tree_synthesis {*}$tree_options
estimate_parasitics -placement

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

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# Buffers grow a size at a time until their loads see the tree's slew target
proc size_for_slew {buffers sizes} {
  set db [ord::get_db]
  foreach size $sizes {
    set open {}
    foreach buffer $buffers {
      if {[load_slew $buffer $::slow] > $::clock_slew} {
        lappend open $buffer
      }
    }
    if {![llength $open]} {
      return
    }
    foreach buffer $open {
      $buffer swapMaster [$db findMaster ${size}_ASAP7_75t_R]
    }
    estimate_parasitics -placement
  }
}

set core_clock   clk
set slow         [lindex $corners 0]
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}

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

  set candidates {}
  foreach candidate [ungated_tree_pins [lindex [lindex $macro_gates 0] 1]] {
    lassign $candidate pin_name net
    set arrival [rise_arrival [get_pins $pin_name] $slow]
    if {$arrival ne ""} {
      lappend candidates [list $pin_name $net $arrival]
    }
  }
  set register_mean [lindex [register_latency $core_clock $slow] 1]

  # A first guess of each path from tap to SRAM, then the buffers are sized
  # and the gates hung again by their measured paths
  set path_delay {}
  foreach gate $gates {
    dict set path_delay [$gate getName] 150.0
  }
  set chosen [hang_gates $gates $candidates $path_delay]
  size_for_slew [concat [lmap gate $gates {macro_buffer_of $gate}] [dict values $taps]] \
    $buffer_sizes
  detailed_placement
  estimate_parasitics -placement

  foreach gate $gates {
    set tap [dict get $taps [$gate getName]]
    dict set path_delay [$gate getName] \
      [expr {[macro_arrival $gate $slow] - [rise_arrival [get_pins [$tap getName]/A] $slow]}]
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

# Port delays now count from the tree's mean arrival, so the constraints are
# read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan_en is held by case analysis, and its tree still needs repair
repair_design -case_ports
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin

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

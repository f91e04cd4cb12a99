# ----------------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by placed location
# ----------------------------------------------------------------------------

set db          [ord::get_db]
set block       [ord::get_db_block]
set dbu         [$block getDefUnits]
set core        [$block getCoreArea]
set strip       [expr {round($scan_strip * $dbu)}]
set link_master [$db findMaster BUFx2_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]

proc scan_flops_of {clock_name} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells -edge_triggered] {
    set inst [$::block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# A first synchronizer stage has its D fed, through buffers or inverters
# only, by an asynchronous input or by a flop of another clock.
proc first_stage {inst domain_flops} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::scan_async_inputs} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[regexp {^(SDF|DFF|DHL|DLL)} [[$source getMaster] getName]]} {
      return [expr {$source ni $domain_flops}]
    }
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Serpentine over horizontal strips, so that neighbours in a chain are near
proc serpentine_key {inst} {
  lassign [$inst getLocation] x y
  set row [expr {($y - [$::core yMin]) / $::strip}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  return [list $row $x]
}

proc by_serpentine {a b} {
  lassign [serpentine_key $a] row_a x_a
  lassign [serpentine_key $b] row_b x_b
  if {$row_a != $row_b} {
    return [expr {$row_a - $row_b}]
  }
  return [expr {$x_a < $x_b ? -1 : ($x_a > $x_b ? 1 : 0)}]
}

# Flops behind one clock gate stay together in the chain, in the order of
# their first member, so that few links join registers clocked apart and
# need hold buffers in shift
proc by_clock_group {flops} {
  set groups {}
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    set key [$flop getName]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set key [$net getName]
    }
    dict lappend groups $key $flop
  }
  return [concat {*}[dict values $groups]]
}

# Distance in database units from an instance to a port's first pin
proc port_distance {inst bterm} {
  lassign [$inst getLocation] x y
  set box [lindex [$bterm getBPins] 0]
  set pin [lindex [$box getBoxes] 0]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  return [expr {abs($x - $px) + abs($y - $py)}]
}

# Index of the chain's flop nearest a port, among those that pass a test
proc nearest_flop {chain bterm test} {
  set best -1
  set best_distance 0
  for {set position 0} {$position < [llength $chain]} {incr position} {
    set inst [lindex $chain $position]
    if {![{*}$test $inst]} {
      continue
    }
    set distance [port_distance $inst $bterm]
    if {$best < 0 || $distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
  }
  return $best
}

proc can_start {inst} {
  return [expr {![string match spare_* [$inst getName]]}]
}

proc can_end {inst} {
  return [expr {![first_stage $inst $::flops]}]
}

proc scan_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  return $bterm
}

# ============================================================================
# Chains
# ============================================================================

set chain_report [open $results/scan_chains.txt w]
puts $chain_report [format "# %-6s %-9s %-13s %-14s %6s  %s" chain clock scan_in scan_out flops inverting]
set stitched {}

foreach domain $scan_chains {
  lassign $domain clock_name indices
  set flops [by_clock_group [lsort -command by_serpentine [scan_flops_of $clock_name]]]
  set chain_count [llength $indices]
  set total [llength $flops]
  if {$total < $chain_count} {
    error "clock $clock_name has $total scan flops for $chain_count chains"
  }

  for {set part 0} {$part < $chain_count} {incr part} {
    set index [lindex $indices $part]
    set first [expr {$part * $total / $chain_count}]
    set last  [expr {($part + 1) * $total / $chain_count - 1}]
    set chain [lrange $flops $first $last]

    # The chain starts at its flop nearest scan_in and ends at its flop
    # nearest scan_out, so that the port links are short: at 909 ps the
    # lane keeps 179 ps for either. The first flop is never a spare, since
    # the port link has the least hold margin and a spare flop is
    # dont_touch, so no hold buffer can go before its SI. The last flop is
    # never a first synchronizer stage.
    set scan_in [scan_port "scan_in\[$index\]"]
    set scan_out [scan_port "scan_out\[$index\]"]
    set start [nearest_flop $chain $scan_in can_start]
    set moved [lindex $chain $start]
    set chain [linsert [lreplace $chain $start $start] 0 $moved]
    set end [nearest_flop [lrange $chain 1 end] $scan_out can_end]
    if {$end < 0} {
      error "chain $index has no flop that can end it"
    }
    incr end
    set moved [lindex $chain $end]
    set chain [lreplace $chain $end $end]
    lappend chain $moved

    # scan_in to the first flop
    [[lindex $chain 0] findITerm SI] connect [$scan_in getNet]

    # QN of each flop to SI of the next
    for {set position 1} {$position < [llength $chain]} {incr position} {
      set previous [lindex $chain [expr {$position - 1}]]
      set output [$previous findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_${index}_$position"]
        $output connect $net
      }
      [[lindex $chain $position] findITerm SI] connect $net
    }

    # Last QN through a buffer to scan_out. The RTL ties scan_out low, and
    # the tie and its buffers go once nothing else reads them.
    set old_net [$scan_out getNet]
    $scan_out disconnect
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set driver NULL
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$loads > 0 || $driver eq "NULL"} {
        break
      }
      set next NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net $next
    }
    set out_net [odb::dbNet_create $block "scan_out_net_$index"]
    $scan_out connect $out_net
    set tail [lindex $chain end]
    set tail_net [[$tail findITerm QN] getNet]
    if {$tail_net eq "NULL"} {
      set tail_net [odb::dbNet_create $block "scan_link_${index}_end"]
      [$tail findITerm QN] connect $tail_net
    }
    # The last flop of a chain holds data with no reset, so scan_out is
    # gated by scan_en and stays 0, never unknown, in functional mode
    set buffer [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$buffer findITerm A] connect $tail_net
    [$buffer findITerm B] connect $scan_enable
    [$buffer findITerm Y] connect $out_net
    lassign [$tail getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Every SDFH stores QN, so a chain of odd length inverts the shifted data
    set length [llength $chain]
    puts $chain_report [format "  %-6d %-9s %-13s %-14s %6d  %s" $index $clock_name \
      "scan_in\[$index\]" "scan_out\[$index\]" $length [expr {$length % 2 ? "yes" : "no"}]]
    foreach inst $chain {
      puts $chain_report "    [$inst getName]"
    }
    lappend stitched {*}$chain
  }
}
close $chain_report

# Every scan flop must sit in exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != [llength $stitched] || [llength [lsort -unique $stitched]] != $scan_flops} {
  error "[llength $stitched] flops stitched of $scan_flops scan flops"
}
puts "scan stitch: $scan_flops flops in [llength [join [lmap domain $scan_chains {lindex $domain 1}]]] chains"

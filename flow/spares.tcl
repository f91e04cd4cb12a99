# ----------------------------------------------------------------------------
# spares.tcl: spare cell groups among the placed logic
# ----------------------------------------------------------------------------

# Sourced by place.tcl after the first global placement, before the scan
# chains are stitched, so that the spare flip-flops join the chains. A
# level sets spare_groups (groups spread over its logic), spare_near
# (pairs of an instance pattern and a number of groups around the
# centroid of the instances that match it) and spare_flop_reach (how far
# in um a group's flip-flops may stand from its site).

# ============================================================================
# Group contents
# ============================================================================

# One group serves a small register-and-control change: two scan
# flip-flops, simple gates of every polarity, complex gates that also
# make a multiplexer with an inverter (the library has no MUX2), a
# buffer and a hold delay cell. Every input is tied low by the group's
# own tie cell, so an AO22 with one pair left tied is an AND2, and with
# its pairs joined an OR2.
set spare_mix {
  SDFHx1_ASAP7_75t_R   2
  INVx1_ASAP7_75t_R    2
  NAND2xp5_ASAP7_75t_R 2
  NOR2xp33_ASAP7_75t_R 3
  NAND3xp33_ASAP7_75t_R 1
  NOR3xp33_ASAP7_75t_R 1
  AOI21xp5_ASAP7_75t_R 1
  OAI21xp5_ASAP7_75t_R 1
  AOI22xp5_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R   2
  BUFx2_ASAP7_75t_R    1
  HB1xp67_ASAP7_75t_R  1
}
set spare_tie  TIELOx1_ASAP7_75t_R
set spare_bin  10.0

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ============================================================================
# Sites
# ============================================================================

# The core is cut into square bins, and a bin with at least a quarter of
# the mean count of the occupied bins is where logic is
set bin [expr {round($spare_bin * $dbu)}]
set counts {}
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
  dict incr counts $key
}
set occupied [dict size $counts]
set total 0
dict for {key count} $counts {
  incr total $count
}
set floor [expr {0.25 * $total / max($occupied, 1)}]
set bins {}
foreach key [lsort -dictionary [dict keys $counts]] {
  if {[dict get $counts $key] >= $floor} {
    lassign $key column row
    lappend bins [list [expr {[$core xMin] + $column * $bin + $bin / 2}] \
                       [expr {[$core yMin] + $row * $bin + $bin / 2}]]
  }
}
if {[llength $bins] == 0} {
  error "spares: no bin holds logic"
}

proc bin_distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc centre_of_inst {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups near a unit take the occupied bins nearest to the centroid of
# its instances
set sites {}
foreach {pattern count} $spare_near {
  set sum_x 0.0
  set sum_y 0.0
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr found
    }
  }
  if {$found == 0} {
    error "spares: no instance matches $pattern"
  }
  set centre [list [expr {$sum_x / $found}] [expr {$sum_y / $found}]]
  set ranked [lsort -real -index 1 [lmap site $bins {list $site [bin_distance $site $centre]}]]
  set taken 0
  foreach entry $ranked {
    set site [lindex $entry 0]
    if {$site ni $sites} {
      lappend sites $site
      incr taken
    }
    if {$taken == $count} {
      break
    }
  }
  puts [format "spares: %d groups near %s (%d instances, centre %.1f %.1f um)" $taken $pattern \
    $found [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]]
}

# The spread groups go, one at a time, to the occupied bin farthest from
# every group placed so far
set near_groups [llength $sites]
if {[llength $sites] == 0} {
  set busiest [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  lassign $busiest column row
  lappend sites [list [expr {[$core xMin] + $column * $bin + $bin / 2}] \
                      [expr {[$core yMin] + $row * $bin + $bin / 2}]]
}
while {[llength $sites] < $near_groups + $spare_groups} {
  set best {}
  set best_distance -1
  foreach site $bins {
    set nearest inf
    foreach other $sites {
      set nearest [expr {min($nearest, [bin_distance $site $other])}]
    }
    if {$nearest > $best_distance} {
      set best $site
      set best_distance $nearest
    }
  }
  lappend sites $best
}

# ============================================================================
# Flip-flop sites
# ============================================================================

# Every register on the clock root is a leaf of the tree's last level,
# where a buffer stands in for the delay of a clock gate. A spare
# flip-flop placed among gated registers gets a leaf buffer of its own,
# so it goes beside the nearest register on the root instead. That
# register must lie within spare_flop_reach of the group's site and
# nearer to it than to any other group's site, so that the groups stay
# spread. A group with no such register keeps its flip-flops at its site.
set clock_net [[$block findBTerm clk] getNet]
set reach [expr {$spare_flop_reach * $dbu}]
set root_registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] eq "INPUT" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend root_registers [centre_of_inst $inst]
  }
}
set flop_sites {}
foreach site $sites {
  set best $site
  set best_distance $reach
  foreach register $root_registers {
    set distance [bin_distance $register $site]
    if {$distance > $best_distance} {
      continue
    }
    set own 1
    foreach other $sites {
      if {$other ne $site && [bin_distance $register $other] < $distance} {
        set own 0
        break
      }
    }
    if {$own} {
      set best $register
      set best_distance $distance
    }
  }
  lappend flop_sites $best
  if {$best ne $site} {
    puts [format "spares: flip-flops of group %d beside a root register %.1f um from the site" \
      [expr {[llength $flop_sites] - 1}] [expr {$best_distance / double($dbu)}]]
  }
}

# ============================================================================
# Cells
# ============================================================================

# Flip-flops take the level's clock and scan enable, so that a change
# rewires their data pins alone. The gates and ties are kept from every
# repair here, and the flip-flops once the clock tree is built, since the
# tree builder stops at a flip-flop that it may not touch.
set scan_net [[$block findBTerm scan_en] getNet]
set spare_insts {}
set group 0
foreach site $sites flop_site $flop_sites {
  lassign $site x y
  set prefix [format "spare_%02d" $group]
  set low [odb::dbNet_create $block ${prefix}_low]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
  [$tie findITerm L] connect $low
  lappend spare_insts $tie
  set index 0
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set kind [string tolower [lindex [split $master_name _] 0]]
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      incr index
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK     { $iterm connect $clock_net }
          SE      { $iterm connect $scan_net }
          SI      { }
          default { $iterm connect $low }
        }
      }
      lappend spare_insts $inst
    }
  }
  # The two flip-flops abut, so that the legalizer keeps them together
  set flop_x [lindex $flop_site 0]
  foreach inst [lrange $spare_insts end-$index end] {
    set width [[$inst getMaster] getWidth]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      $inst setLocation $flop_x [lindex $flop_site 1]
      incr flop_x $width
    } else {
      $inst setLocation [expr {$x - $width / 2}] $y
    }
    $inst setPlacementStatus PLACED
  }
  incr group
}
foreach inst $spare_insts {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
for {set group 0} {$group < [llength $sites]} {incr group} {
  set_dont_touch [get_nets [format "spare_%02d_low" $group]]
}
puts "spares: [llength $sites] groups ($near_groups near their units), [llength $spare_insts] cells"

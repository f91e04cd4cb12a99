# ----------------------------------------------------------------------------
# handoff_check.tcl: tile abstract read back against the routed tile
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(FLOW_LEVEL)
set results  $::env(FLOW_RESULTS)

# The tile's final database: its metal-only change where the release has one
set final 6_final
if {[info exists ::env(FLOW_FINAL)]} {
  set final $::env(FLOW_FINAL)
}
set handoff  $::env(HANDOFF_DIR)
set abstract [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$handoff/$level.lef"}]
set report   $handoff/work/lef_check.txt
source $flow_dir/kit.tcl
source $flow_dir/$level.tcl

kit_read_lefs
read_db $results/$final.odb
read_lef $abstract

set faults {}
proc fault {text} {
  lappend ::faults $text
}

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lappend outline [lindex $point 0] [lindex $point 1]
}
set die [$block getDieArea]

# A point inside the outline or on its edge
proc inside_outline {x y} {
  set count [expr {[llength $::outline] / 2}]
  set crossings 0
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    lassign [lrange $::outline [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
    lassign [lrange $::outline [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
    if {($x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)) ||
        ($y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2))} {
      return 1
    }
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * ($x2 - $x1) / double($y2 - $y1)} {
      incr crossings
    }
  }
  return [expr {$crossings % 2}]
}

# With one reentrant corner, a box lies in the L when its four corners do
proc box_inside {box} {
  lassign $box x1 y1 x2 y2
  foreach {x y} [list $x1 $y1 $x2 $y1 $x1 $y2 $x2 $y2] {
    if {![inside_outline $x $y]} {
      return 0
    }
  }
  return 1
}

# The strip between a box and the nearest outline edge that it lies along,
# and its width; empty where the box lies along no edge
proc edge_strip {box} {
  lassign $box x1 y1 x2 y2
  set count [expr {[llength $::outline] / 2}]
  set best ""
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    lassign [lrange $::outline [expr {2 * $i}] [expr {2 * $i + 1}]] ax ay
    lassign [lrange $::outline [expr {2 * $j}] [expr {2 * $j + 1}]] bx by
    if {$ax == $bx && $y1 >= min($ay, $by) && $y2 <= max($ay, $by)} {
      if {abs($x1 - $ax) < abs($x2 - $ax)} {
        set strip [list $ax $y1 $x1 $y2]
      } else {
        set strip [list $x2 $y1 $ax $y2]
      }
      set gap [expr {min(abs($x1 - $ax), abs($x2 - $ax))}]
    } elseif {$ay == $by && $x1 >= min($ax, $bx) && $x2 <= max($ax, $bx)} {
      if {abs($y1 - $ay) < abs($y2 - $ay)} {
        set strip [list $x1 $ay $x2 $y1]
      } else {
        set strip [list $x1 $y2 $x2 $ay]
      }
      set gap [expr {min(abs($y1 - $ay), abs($y2 - $ay))}]
    } else {
      continue
    }
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $strip]
    }
  }
  return $best
}

proc shapes_of {pins} {
  set shapes {}
  foreach pin $pins {
    set boxes [expr {[$pin getTypeName] eq "dbBPin" ? [$pin getBoxes] : [$pin getGeometry]}]
    foreach box $boxes {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc box_area {box} {
  lassign $box x1 y1 x2 y2
  return [expr {double($x2 - $x1) * ($y2 - $y1)}]
}

# ============================================================================
# Macro
# ============================================================================

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || $master eq ""} {
  fault "$abstract defines no macro $level"
  set out [open $report w]
  puts $out "$level abstract: FAIL [lindex $faults 0]"
  close $out
  puts "$level abstract: FAIL [lindex $faults 0]"
  exit 1
}
if {[$master getType] ne "BLOCK"} {
  fault "class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fault "size [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy]"
}

# ============================================================================
# Signal pins
# ============================================================================

# Every signal pin has the shape of the routed tile's pin, on an edge of
# the L: at the edge on the outer ones, one pitch inside on the notch's
set terms {}
foreach bterm [$block getBTerms] {
  dict set terms [$bterm getName] $bterm
}
set signal_pins 0
set seen {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend seen $name
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  if {![dict exists $terms $name]} {
    fault "pin $name is no port of the routed tile"
    continue
  }
  set shapes [shapes_of [$mterm getMPins]]
  set routed [shapes_of [[dict get $terms $name] getBPins]]
  if {$shapes ne $routed} {
    fault "pin $name is $shapes, the routed tile has $routed"
  }
  foreach shape $shapes {
    set box [lrange $shape 1 4]
    set nearest [edge_strip $box]
    if {![box_inside $box] || $nearest eq "" || [lindex $nearest 0] > 0.05 * $dbu} {
      fault "pin $name on [lindex $shape 0] lies on no edge of the L"
    }
  }
}
foreach name [dict keys $terms] {
  set bterm [dict get $terms $name]
  if {[$bterm getSigType] ni {POWER GROUND} && $name ni $seen} {
    fault "port $name has no pin in the abstract"
  }
}

# ============================================================================
# Supply pins
# ============================================================================

# Supplies are pins on the top layer alone, each rail's straps at the bump
# pitch of the grid settings
set bump_pitch ""
foreach strap $grid_straps {
  if {[lindex $strap 0] eq $supply_pins} {
    set bump_pitch [expr {round([lindex $strap 2] * $dbu)}]
  }
}
set supply_straps {}
foreach net {VDD VSS} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL" || $mterm eq ""} {
    fault "no supply pin $net"
    continue
  }
  set centres {}
  foreach shape [shapes_of [$mterm getMPins]] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer ne $supply_pins} {
      fault "$net has a shape on $layer, not only on $supply_pins"
      continue
    }
    if {![box_inside [list $x1 $y1 $x2 $y2]]} {
      fault "$net strap at [expr {$x1 / double($dbu)}] leaves the L"
    }
    lappend centres [expr {($x1 + $x2) / 2}]
  }
  set centres [lsort -integer $centres]
  foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
    if {$right - $left != $bump_pitch} {
      fault "$net straps at [expr {$left / double($dbu)}] and [expr {$right / double($dbu)}] um are not $supply_pins's pitch apart"
    }
  }
  dict set supply_straps $net [llength $centres]
}

# ============================================================================
# Obstructions
# ============================================================================

# Each routing layer below the supply pins is closed over the whole L but
# for the openings before the pins, and nothing of any layer lies in the
# notch
set outline_area 0.0
set count [expr {[llength $outline] / 2}]
for {set i 0} {$i < $count} {incr i} {
  set j [expr {($i + 1) % $count}]
  lassign [lrange $outline [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
  lassign [lrange $outline [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
  set outline_area [expr {$outline_area + double($x1) * $y2 - double($x2) * $y1}]
}
set outline_area [expr {abs($outline_area) / 2}]

set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![box_inside $rect]} {
    fault "obstruction on $layer reaches outside the L or into the notch"
  }
  set before [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0.0}]
  dict set covered $layer [expr {$before + [box_area $rect]}]
}
set supply_level [[[ord::get_db_tech] findLayer $supply_pins] getRoutingLevel]
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $supply_level} {
    lappend routing_layers [$layer getName]
  }
}
foreach layer $routing_layers {
  set share [expr {[dict exists $covered $layer] ? [dict get $covered $layer] / $outline_area : 0.0}]
  if {$share < 0.999 || $share > 1.000001} {
    fault [format "obstructions cover %.4f of the L on %s" $share $layer]
  }
}
if {[dict exists $covered $supply_pins]} {
  fault "obstructions on $supply_pins, where the chip joins the supply straps"
}

# A wire from the chip reaches every signal pin: the strip between the pin
# and its edge is free on its layer
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocked_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach shape [shapes_of [$mterm getMPins]] {
    lassign $shape layer x1 y1 x2 y2
    set nearest [edge_strip [list $x1 $y1 $x2 $y2]]
    if {$nearest eq ""} {
      continue
    }
    lassign [lindex $nearest 1] sx1 sy1 sx2 sy2
    set free 1
    if {[dict exists $obstructions $layer]} {
      foreach rect [dict get $obstructions $layer] {
        lassign $rect ox1 oy1 ox2 oy2
        if {$ox1 < $sx2 && $ox2 > $sx1 && $oy1 < $sy2 && $oy2 > $sy1} {
          set free 0
          break
        }
      }
    }
    if {!$free} {
      incr blocked_pins
      if {$blocked_pins <= 5} {
        fault "pin [$mterm getName] on $layer is closed off from its edge"
      }
    }
  }
}
if {$blocked_pins > 5} {
  fault "$blocked_pins pins are closed off from their edges"
}

# ============================================================================
# Report
# ============================================================================

set out [open $report w]
puts $out [format "%-28s %s" abstract $abstract]
puts $out [format "%-28s %.2f by %.2f um" size \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
puts $out [format "%-28s %d" "signal pins" $signal_pins]
dict for {net straps} $supply_straps {
  puts $out [format "%-28s %d on %s" "$net straps" $straps $supply_pins]
}
foreach layer $routing_layers {
  if {[dict exists $covered $layer]} {
    puts $out [format "%-28s %.4f of the L" "$layer obstruction" [expr {[dict get $covered $layer] / $outline_area}]]
  }
}
foreach item $faults {
  puts $out "FAIL $item"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts $out "$level abstract: $verdict ([llength $faults] faults)"
close $out
puts "$level abstract: $verdict ([llength $faults] faults, $signal_pins signal pins)"
if {[llength $faults]} {
  exit 1
}

# ----------------------------------------------------------------------------
# handoff_lef.tcl: L-shaped abstract from the tool's rectangular one
# ----------------------------------------------------------------------------

# The abstract writer closes the whole bounding box on every layer, the
# notch too, and lists the M8 strap ends as supply pins. The kit's
# technology has no OVERLAP layer, so the L is drawn by obstructions alone,
# on every layer but M9, where the supply pins are the tile's own straps.
# Run from handoff.tcl with the routed tile loaded.

set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set outline [[ord::get_db_block] getDieAreaPolygon]
set corners {}
foreach point [$outline getPoints] {
  lappend corners [lindex $point 0] [lindex $point 1]
}
set supply_layer M9
set open_layers {M9 Pad}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# ============================================================================
# Geometry in database units
# ============================================================================

# Rectangles {x1 y1 x2 y2} covering a rectilinear polygon, slab by slab
proc polygon_rects {corners} {
  set edges {}
  set count [expr {[llength $corners] / 2}]
  set levels {}
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    lassign [lrange $corners [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
    lassign [lrange $corners [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
    lappend levels $y1
    if {$x1 == $x2 && $y1 != $y2} {
      lappend edges [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
    }
  }
  set levels [lsort -integer -unique $levels]
  set rects {}
  foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    foreach edge $edges {
      lassign $edge x y1 y2
      if {$y1 < $middle && $middle < $y2} {
        lappend crossings $x
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend rects [list $left $low $right $high]
    }
  }
  return $rects
}

# A rectangle less a set of holes, as rectangles in horizontal slabs
proc subtract_holes {rect holes} {
  lassign $rect x1 y1 x2 y2
  set inside {}
  set levels [list $y1 $y2]
  foreach hole $holes {
    lassign $hole hx1 hy1 hx2 hy2
    if {$hx1 < $x2 && $hx2 > $x1 && $hy1 < $y2 && $hy2 > $y1} {
      lappend inside $hole
      lappend levels [expr {max($hy1, $y1)}] [expr {min($hy2, $y2)}]
    }
  }
  if {![llength $inside]} {
    return [list $rect]
  }
  set levels [lsort -integer -unique $levels]
  set rects {}
  foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
    set cuts {}
    foreach hole $inside {
      lassign $hole hx1 hy1 hx2 hy2
      if {$hy1 <= $low && $hy2 >= $high} {
        lappend cuts [list [expr {max($hx1, $x1)}] [expr {min($hx2, $x2)}]]
      }
    }
    set left $x1
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_left cut_right
      if {$cut_left > $left} {
        lappend rects [list $left $low $cut_left $high]
      }
      set left [expr {max($left, $cut_right)}]
    }
    if {$left < $x2} {
      lappend rects [list $left $low $x2 $high]
    }
  }
  return $rects
}

# The opening in front of a pin: from the pin to the outline edge that it
# faces, one spacing wider than the pin on each side. Pins on the notch's
# edges stand 48 nm inside it, and a wire from the chip reaches them only
# through this opening.
proc pin_opening {rect spacing corners} {
  lassign $rect x1 y1 x2 y2
  set count [expr {[llength $corners] / 2}]
  set best ""
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    lassign [lrange $corners [expr {2 * $i}] [expr {2 * $i + 1}]] ax ay
    lassign [lrange $corners [expr {2 * $j}] [expr {2 * $j + 1}]] bx by
    if {$ax == $bx} {
      if {$y1 < min($ay, $by) || $y2 > max($ay, $by)} {
        continue
      }
      set gap [expr {min(abs($x1 - $ax), abs($x2 - $ax))}]
      set opening [list [expr {min($x1, $ax)}] [expr {$y1 - $spacing}] \
                        [expr {max($x2, $ax)}] [expr {$y2 + $spacing}]]
    } else {
      if {$x1 < min($ax, $bx) || $x2 > max($ax, $bx)} {
        continue
      }
      set gap [expr {min(abs($y1 - $ay), abs($y2 - $ay))}]
      set opening [list [expr {$x1 - $spacing}] [expr {min($y1, $ay)}] \
                        [expr {$x2 + $spacing}] [expr {max($y2, $ay)}]]
    }
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $opening]
    }
  }
  if {$best eq "" || [lindex $best 0] > $spacing * 4} {
    error "pin shape [lmap value $rect {microns $value}] lies on no edge of the outline"
  }
  return [lindex $best 1]
}

# ============================================================================
# Tool's abstract
# ============================================================================

set raw [open $handoff/work/$level.raw.lef]
set lines [split [string trimright [read $raw]] "\n"]
close $raw
if {[regexp {generated-by} [lindex $lines 0]]} {
  set lines [lrange $lines 1 end]
}

# Each pin's lines, and the shapes of the signal pins by layer
set head {}
set pins {}
set obstructed {}
set signal_shapes {}
set pin ""
set section head
foreach line $lines {
  set words [string map {";" ""} [string trim $line]]
  switch -- $section {
    head {
      if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
        set section pin
        set pin_lines [list $line]
        set use SIGNAL
      } elseif {[regexp {^\s*OBS} $line]} {
        set section obs
      } else {
        lappend head $line
      }
    }
    pin {
      lappend pin_lines $line
      if {[lindex $words 0] eq "USE"} {
        set use [lindex $words 1]
      } elseif {[lindex $words 0] eq "LAYER"} {
        set layer [lindex $words 1]
      } elseif {[lindex $words 0] eq "RECT" && $use eq "SIGNAL"} {
        dict lappend signal_shapes $layer [lmap value [lrange $words 1 4] {to_dbu $value}]
      } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq $pin} {
        lappend pins [list $pin $use $pin_lines]
        set section head
      }
    }
    obs {
      if {[lindex $words 0] eq "LAYER"} {
        lappend obstructed [lindex $words 1]
      } elseif {[lindex $words 0] eq "END"} {
        set section tail
      }
    }
  }
}
if {$section ne "tail" || ![llength $obstructed]} {
  error "the abstract $level.raw.lef has no obstruction section"
}

# ============================================================================
# Supply pins
# ============================================================================

# A supply pin keeps its straps on the top layer alone, without the short
# stubs where they meet the bounding box
proc supply_pin {pin_lines layer_name} {
  set rects {}
  set layer ""
  foreach line $pin_lines {
    set words [string map {";" ""} [string trim $line]]
    if {[lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {[lindex $words 0] eq "RECT" && $layer eq $layer_name} {
      lappend rects [lrange $words 1 4]
    }
  }
  set kept {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    set covered 0
    foreach other $rects {
      lassign $other ox1 oy1 ox2 oy2
      if {$other ne $rect && $ox1 <= $x1 && $oy1 <= $y1 && $ox2 >= $x2 && $oy2 >= $y2} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend kept $rect
    }
  }
  if {![llength $kept]} {
    error "supply pin has no shape on $layer_name"
  }
  set out [lrange $pin_lines 0 3]
  if {[string trim [lindex $out end]] ne "PORT"} {
    error "supply pin [lindex $pin_lines 0] does not open with its direction, use and port"
  }
  lappend out "      LAYER $layer_name ;"
  foreach rect [lsort -real -index 0 $kept] {
    lappend out "        RECT  [join $rect] ;"
  }
  lappend out "    END" {*}[lrange $pin_lines end end]
  return $out
}

# ============================================================================
# Obstructions
# ============================================================================

set tech [ord::get_db_tech]
set body [polygon_rects $corners]
set obstruction_lines [list "  OBS"]
foreach layer_name $obstructed {
  if {$layer_name in $open_layers} {
    continue
  }
  set holes {}
  if {[dict exists $signal_shapes $layer_name]} {
    set spacing [[$tech findLayer $layer_name] getSpacing]
    foreach rect [dict get $signal_shapes $layer_name] {
      lappend holes [pin_opening $rect $spacing $corners]
    }
  }
  lappend obstruction_lines "    LAYER $layer_name ;"
  foreach rect $body {
    foreach piece [subtract_holes $rect $holes] {
      lappend obstruction_lines "     RECT  [join [lmap value $piece {microns $value}]] ;"
    }
  }
}
lappend obstruction_lines "  END"

# ============================================================================
# Result
# ============================================================================

set out [open $handoff/$level.lef w]
puts $out "# [string repeat - 76]"
puts $out "# $level.lef: LEF abstract of the tile, from make handoff-views"
puts $out "# [string repeat - 76]"
foreach line $head {
  puts $out $line
}
foreach entry $pins {
  lassign $entry pin use pin_lines
  if {$use in {POWER GROUND}} {
    set pin_lines [supply_pin $pin_lines $supply_layer]
  }
  puts $out [join $pin_lines "\n"]
}
puts $out [join $obstruction_lines "\n"]
puts $out "END $level"
puts $out "END LIBRARY"
close $out

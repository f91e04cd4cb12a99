# ----------------------------------------------------------------------------
# routing.tcl: detailed routing until the router's checks are clean
# ----------------------------------------------------------------------------

# Inner edges of a polygon die, such as the notch's, each {x1 y1 x2 y2} in um
proc inner_die_edges {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set box   [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  set edges {}
  foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $start x1 y1
    lassign $end x2 y2
    if {($x1 == $x2 && $x1 != [$box xMin] && $x1 != [$box xMax]) ||
        ($y1 == $y2 && $y1 != [$box yMin] && $y1 != [$box yMax])} {
      lappend edges [lmap value [list $x1 $y1 $x2 $y2] {expr {$value / double($dbu)}}]
    }
  }
  return $edges
}

# Markers of the router's last report, the signal nets that they name, and
# the markers against the blockage that the router puts outside an inner
# die edge. A port there ends on the edge, and sign-off's own check of the
# routing finds nothing at them, so they are counted apart.
proc route_markers {path} {
  set report [open $path]
  set text [read $report]
  close $report
  set edges [inner_die_edges]
  set markers 0
  set edge_markers 0
  set nets {}
  foreach {match sources x1 y1 x2 y2} [regexp -all -inline \
      {violation type:[^\n]*\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    set on_edge 0
    if {[string match *obstruction:* $sources]} {
      foreach edge $edges {
        lassign $edge ex1 ey1 ex2 ey2
        if {$x1 <= max($ex1, $ex2) && $x2 >= min($ex1, $ex2) &&
            $y1 <= max($ey1, $ey2) && $y2 >= min($ey1, $ey2)} {
          set on_edge 1
        }
      }
    }
    if {$on_edge} {
      incr edge_markers
      continue
    }
    incr markers
    foreach {name_match name} [regexp -all -inline {net:(\S+)} $sources] {
      if {$name ni {VDD VSS}} {
        lappend nets $name
      }
    }
  }
  return [list $markers [lsort -unique $nets] $edge_markers]
}

proc route_again {names} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The router can stop where a few nets hem each other in at crowded pins.
# The nets of the markers are taken out and routed again, each round with
# another seed. Where that does not close the route, every wire is taken
# out and the whole route starts again from another seed; two seeds left 3
# and 67 markers on one placement of the lane.
proc route_clean {path bottom top rounds attempts} {
  set options [list -output_drc $path -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1]
  for {set attempt 0} {$attempt < $attempts} {incr attempt} {
    if {$attempt > 0} {
      puts "route: attempt $attempt routes every net again"
      set names {}
      foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
          lappend names [$net getName]
        }
      }
      route_again $names
    }
    detailed_route {*}$options -or_seed [expr {10 * $attempt}]
    lassign [route_markers $path] markers nets
    for {set round 1} {$round <= $rounds && $markers > 0} {incr round} {
      puts "route: round $round routes [llength $nets] nets again for $markers markers"
      route_again $nets
      detailed_route {*}$options -or_seed [expr {10 * $attempt + $round}]
      lassign [route_markers $path] markers nets
    }
    if {$markers == 0} {
      break
    }
  }
  lassign [route_markers $path] markers nets edge_markers
  puts "route: $markers markers, and $edge_markers at ports on inner die edges"
  return [list $markers $edge_markers]
}

# ----------------------------------------------------------------------------
# floorplan.tcl: outline, macros, pins, taps, grid and scan flops
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(FLOW_LEVEL)
set results  $::env(FLOW_RESULTS)
source $flow_dir/kit.tcl
source $flow_dir/$level.tcl

kit_read_lefs
kit_read_libs
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_sdc $::env(FLOW_SDC)
kit_timing_setup

# ============================================================================
# Outline
# ============================================================================

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Macros
# ============================================================================

# Macros are found by master, and each one's index follows from the numbers
# in its instance name ($1 the first), as the settings' formula gives it.
proc macro_index {name formula} {
  set numbers [regexp -all -inline {\d+} $name]
  set mapping {}
  for {set position [llength $numbers]} {$position >= 1} {incr position -1} {
    lappend mapping "\$$position" [scan [lindex $numbers [expr {$position - 1}]] %d]
  }
  if {[catch {expr [string map $mapping $formula]} index]} {
    error "macro $name does not fit the index formula $formula"
  }
  return $index
}

proc snap {value step origin} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# First track and pitch of a layer across the given axis, in database units
proc tracks_of {layer_name axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$::block findTrackGrid $layer]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

# A macro moves by under half a pitch so that its signal pins on M4 and M5
# lie on the tracks, as a mirrored one would not by itself. The outer edge
# of a pin on M4 also lies on an M5 track: a track through the pin, or one
# just inside it, lets the router drop a via whose M4 enclosure reaches the
# macro's own supply shapes 48 nm inside its edge.
set pin_alignments {
  {M4 y M4 centre}
  {M5 x M5 centre}
  {M4 x M5 edge}
}

proc align_to_tracks {inst} {
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set aligned {}
  foreach rule $::pin_alignments {
    lassign $rule layer_name axis track_layer anchor
    if {$axis in $aligned} {
      continue
    }
    lassign [tracks_of $track_layer $axis] origin step
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
      if {$layer_name ni $layers} {
        continue
      }
      set bbox [$iterm getBBox]
      if {$axis eq "y"} {
        set point [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      } elseif {$anchor eq "centre"} {
        set point [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      } elseif {[$bbox xMin] == [$box xMin]} {
        set point [$bbox xMin]
      } else {
        set point [$bbox xMax]
      }
      set miss  [expr {($point - $origin) % $step}]
      set shift [expr {$miss > $step / 2 ? $step - $miss : -$miss}]
      if {$axis eq "y"} {
        incr y $shift
      } else {
        incr x $shift
      }
      lappend aligned $axis
      break
    }
  }
  $inst setLocation $x $y
}

foreach {master formula places} $macro_groups {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [macro_index [$inst getName] $formula] $inst
    }
  }
  if {[dict size $found] != [llength $places]} {
    error "[dict size $found] instances of $master, [llength $places] places"
  }
  foreach place $places {
    lassign $place index x y orient
    if {![dict exists $found $index]} {
      error "no instance of $master has index $index"
    }
    if {$orient ni [dict get $macro_orients $master]} {
      error "$master may not be placed $orient"
    }
    set inst [dict get $found $index]
    set x [snap $x $site_width [lindex $core_area 0]]
    set y [snap $y $row_height [lindex $core_area 1]]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation $orient -exact
    $inst setPlacementStatus PLACED
    align_to_tracks $inst
    $inst setPlacementStatus FIRM
  }
}

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ============================================================================
# Pins
# ============================================================================

# Bus ranges are written msb:lsb or lsb:msb and expand in that order
proc expand_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> base first last]} {
      set step [expr {$first > $last ? -1 : 1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $pattern
    }
  }
  return $names
}

# Pins are spread evenly over the span, each on a track of its layer. A pin
# on an inner edge of a polygon die (the notch) would touch the router's
# blockage of the outside and break its end-of-line spacing, so it stands
# one M5 pitch inside the edge.
proc place_pin_group {edge layer_name position from to patterns} {
  set die [$::block getDieArea]
  set outer [dict get [list west [$die xMin] east [$die xMax] south [$die yMin] north [$die yMax]] $edge]
  if {round($position * $::dbu) != $outer} {
    set position [expr {$position + ($edge in {west south} ? 0.048 : -0.048)}]
  }
  set axis   [expr {$edge in {west east} ? "y" : "x"}]
  lassign [tracks_of $layer_name $axis] origin pitch
  set origin [expr {$origin / double($::dbu)}]
  set pitch  [expr {$pitch / double($::dbu)}]
  set width  [expr {[[[ord::get_db_tech] findLayer $layer_name] getWidth] / double($::dbu)}]
  set depth  0.240
  set names  [expand_ports $patterns]
  set count  [llength $names]
  set step   [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  if {$count > 1 && abs($step) < 2 * $pitch} {
    error "$count pins do not fit $from to $to on $layer_name"
  }
  set index 0
  foreach name $names {
    if {[llength [get_ports -quiet $name]] != 1} {
      error "pin order names $name, which is no port"
    }
    set along [snap [expr {$from + $index * $step}] $pitch $origin]
    switch $edge {
      west  { set location [list [expr {$position + $depth / 2}] $along] }
      east  { set location [list [expr {$position - $depth / 2}] $along] }
      south { set location [list $along [expr {$position + $depth / 2}]] }
      north { set location [list $along [expr {$position - $depth / 2}]] }
    }
    if {$axis eq "y"} {
      set size [list $depth $width]
    } else {
      set size [list $width $depth]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr index
  }
  return $names
}

set placed_pins {}
foreach group $pin_groups {
  lappend placed_pins {*}[place_pin_group {*}$group]
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $placed_pins} {
    error "port $name is in no pin group"
  }
}
if {[llength $placed_pins] != [llength [lsort -unique $placed_pins]]} {
  error "a port is in two pin groups"
}

# ============================================================================
# Scan flops and power grid
# ============================================================================

source $flow_dir/scan_swap.tcl
source $flow_dir/pdn.tcl

# ============================================================================
# Results
# ============================================================================

report_design_area
write_db  $results/1_floorplan.odb
write_def $results/1_floorplan.def

# ----------------------------------------------------------------------------
# port_drivers.tcl: top cells at every partition pin, at FF
# ----------------------------------------------------------------------------

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/kit.tcl

kit_read_lefs
kit_read_libs FF
read_db $::env(CHECKS_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CHECKS_SDC)
set_propagated_clock [all_clocks]
kit_wire_values
read_spef $::env(CHECKS_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Early clock arrival at a register's clock pin, in ps
proc early_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\(\S+ \^\) r (-?[\d.]+):} [string trim $line] -> early]} {
      return $early
    }
  }
  return ""
}

proc place_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[get_property $pin is_port]} {
    set box [[$::block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [[$::block findITerm $name] getAvgXY] found x y
  return [list $x $y]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [format %.1f [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]]
}

# ============================================================================
# Paths at the partition pins
# ============================================================================

# An input row names the top cell that launches the shortest path into the
# pin, its clock arrival and clock to output, and the cell and net delays
# between it and the pin. An output row names the top cell that ends the
# shortest path out of the pin. Cells and nets are summed from the path's
# points, whose arrivals carry the early derate.
proc pin_row {instance pin} {
  set name      [get_full_name $pin]
  set direction [get_property $pin direction]
  if {$direction eq "input"} {
    set ends [find_timing_paths -to $pin -path_delay min -group_path_count 1]
  } else {
    set ends [find_timing_paths -through $pin -path_delay min -group_path_count 1]
  }
  if {![llength $ends]} {
    return [list $instance $name $direction none]
  }
  set points [get_property [lindex $ends 0] points]
  set first  [get_property [lindex $points 0] pin]

  if {$direction eq "output"} {
    set last [get_property [lindex $points end] pin]
    set cell [expr {[get_property $last is_port] ? "port" :
                    [get_property [get_cells -of_objects $last] ref_name]}]
    return [list $instance $name $direction [get_full_name $last] $cell - - - - \
              [distance [place_of $pin] [place_of $last]]]
  }

  if {[get_property $first is_port]} {
    set cell  port
    set clock [get_property [lindex $points 0] arrival]
  } else {
    set launch [get_cells -of_objects $first]
    set cell   [get_property $launch ref_name]
    set clock  [early_arrival [lindex [get_pins -of_objects $launch -filter "is_clock == 1"] 0]]
  }
  set to_output [expr {[get_property [lindex $points 0] arrival] - $clock}]
  set cells 0.0
  set nets  0.0
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set step [expr {[get_property $point arrival] - [get_property $previous arrival]}]
    if {[get_property [get_property $point pin] direction] eq "input"} {
      set nets [expr {$nets + $step}]
    } else {
      set cells [expr {$cells + $step}]
    }
    set previous $point
  }
  return [list $instance $name $direction [get_full_name $first] $cell [format %.2f $clock] \
            [format %.2f $to_output] [format %.2f $cells] [format %.2f $nets] \
            [distance [place_of $pin] [place_of $first]]]
}

set out [open $::env(CHECKS_DRIVERS) w]
puts $out [join {instance pin direction top_pin top_cell clock_ps to_output_ps cells_ps \
                 nets_ps distance_um} "\t"]
set rows 0
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $blocks} {
    lappend partitions [get_full_name $cell]
  }
}
foreach instance [lsort $partitions] {
  foreach pin [get_pins $instance/* -filter "is_clock == 0"] {
    if {[catch {pin_row $instance $pin} row]} {
      set row [list $instance [get_full_name $pin] error $row]
    }
    puts $out [join $row "\t"]
    incr rows
  }
}
close $out
puts "port drivers: $rows partition pins in $::env(CHECKS_DRIVERS)"

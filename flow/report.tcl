# ----------------------------------------------------------------------------
# report.tcl: timing, clock and cell figures of a stage
# ----------------------------------------------------------------------------

# Worst slack, total negative slack and violating ends of one corner, in ps
proc corner_slacks {corner side} {
  set scene [sta::find_scene $corner]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  return [list $worst $total]
}

# Clock arrival at a pin, midway between early and late, for one corner's
# rising clock edge; empty where the pin sees no rising edge unturned
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} [string trim $line] -> clock early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

# Register clock pins of a clock, macros and clock gates left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $cell_name] || [string match ICG* $cell_name]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Least, mean and greatest latency of a clock's registers at one corner
proc register_latency {clock corner} {
  set times {}
  foreach pin [register_clock_pins $clock] {
    set time [rise_arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return {0 0 0}
  }
  set sum [tcl::mathop::+ {*}$times]
  return [list [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] \
            [tcl::mathfunc::max {*}$times]]
}

# Greatest rising or falling slew at a pin at one corner, in ps
proc pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 2 $pin]
  set line [lindex [split [string trim $text] "\n"] end]
  set values [regexp -all -inline {\d+\.\d+} [lrange $line 1 end]]
  if {![llength $values]} {
    return 0.0
  }
  return [tcl::mathfunc::max {*}$values]
}

# Greatest slew at any pin of the clock network at one corner
proc clock_network_slew {corner} {
  set worst 0.0
  set where ""
  foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
    set slew [pin_slew $pin $corner]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

# Figures of a stage: one line each, for the run table
proc stage_summary {path stage corners} {
  set block [ord::get_db_block]
  set counts {R 0 L 0 SL 0}
  set area 0.0
  set clock_cells 0
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [$master isBlock]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      dict incr counts $vt
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkinv* [$inst getName]]} {
      incr clock_cells
    }
  }
  set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]

  set summary [open $path w]
  puts $summary [format "%-24s %s" level $::level]
  puts $summary [format "%-24s %s" stage $stage]
  puts $summary [format "%-24s %d" cells $cells]
  puts $summary [format "%-24s %.1f" cell_area_um2 $area]
  puts $summary [format "%-24s %.1f" slvt_share_pct [expr {100.0 * [dict get $counts SL] / $cells}]]
  puts $summary [format "%-24s %d" clock_tree_cells $clock_cells]
  foreach corner $corners {
    lassign [corner_slacks $corner max] worst total
    puts $summary [format "%-24s %.1f" setup_wns_${corner}_ps $worst]
    puts $summary [format "%-24s %.1f" setup_tns_${corner}_ps $total]
    lassign [corner_slacks $corner min] worst total
    puts $summary [format "%-24s %.1f" hold_worst_${corner}_ps $worst]
    puts $summary [format "%-24s %.1f" hold_tns_${corner}_ps $total]
  }
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach corner $corners {
      lassign [register_latency $name $corner] least mean most
      puts $summary [format "%-24s %.1f %.1f %.1f" latency_${name}_${corner}_ps $least $mean $most]
      puts $summary [format "%-24s %.1f" spread_${name}_${corner}_ps [expr {$most - $least}]]
    }
  }
  close $summary
}

# ----------------------------------------------------------------------------
# eco.tcl: timing repair on the routed database
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(FLOW_LEVEL)
set results  $::env(FLOW_RESULTS)
source $flow_dir/kit.tcl
source $flow_dir/$level.tcl
source $flow_dir/report.tcl
source $flow_dir/routing.tcl

set corners {SS FF}
kit_read_lefs
kit_read_libs $corners
read_db $results/4_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
kit_timing_setup
kit_power_price
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set reports $results/5_eco
set block   [ord::get_db_block]

# ============================================================================
# Repairs
# ============================================================================

set misses 0
foreach corner $corners {
  foreach side {max min} {
    if {[lindex [corner_slacks $corner $side] 0] < ($side eq "min" ? $hold_margin : 0)} {
      incr misses
    }
  }
}

# A link from an input port is timed from a reference register's clock,
# with no credit for the common clock path, and sign-off's extraction read
# the lane's scan_in link 3.3 ps nearer its hold limit than the router's
# did (run 020). Those links keep port_hold_margin.
proc port_hold_misses {corner} {
  set pins {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -scenes $corner \
                  -slack_max $::port_hold_margin -group_path_count 1000 \
                  -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  return $pins
}
foreach corner $corners {
  if {[llength [port_hold_misses $corner]]} {
    incr misses
  }
}

# Slew misses on the extracted routes, with scan_en switching
set slew_report [kit_free_scan_enable {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set text
}]
set slew_misses [regexp -all {VIOLATED} $slew_report]
puts "eco: $misses timing misses and $slew_misses slew misses on extracted routes"
incr misses $slew_misses

# A partition's registers are clocked at its clock pin's arrival plus its
# own tree's mean latency, from the partition's summary. The port budgets
# allow the levels 30 ps of skew in all, and sign-off read the
# transposer's registers 12 ps ahead of the top's mean at SS (run 020),
# which the tile's out_tready port lost whole. The tree builder's
# placement estimates did not show it, so it is measured here on the
# extracted routes. A partition whose registers lead the top's mean by
# more than partition_clock_lead gets a clock buffer in front of its pin,
# one at a time.
proc partition_clocks {} {
  set found {}
  if {![llength $::blocks]} {
    return $found
  }
  set top_mean [lindex [register_latency clk SS] 1]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::blocks} {
      continue
    }
    set summary [open $::results/../$master/6_final.summary.txt]
    set inside ""
    foreach line [split [read $summary] "\n"] {
      if {[lindex $line 0] eq "latency_clk_SS_ps"} {
        set inside [lindex $line 2]
      }
    }
    close $summary
    if {$inside eq ""} {
      error "no clock latency in the summary of $master"
    }
    set arrival [rise_arrival [get_pins [$inst getName]/clk] SS]
    lappend found [list $inst $arrival $inside [expr {$arrival + $inside - $top_mean}] $top_mean]
  }
  return $found
}

proc leading_partitions {} {
  set leading {}
  foreach entry [partition_clocks] {
    if {[lindex $entry 3] < -$::partition_clock_lead} {
      lappend leading [lindex $entry 0]
    }
  }
  return $leading
}

set clock_report [open $reports.partition_clocks.rpt w]
puts $clock_report [format "%-8s %-16s %8s %8s %8s %8s" when instance pin inside offset "top mean"]
proc report_partition_clocks {when} {
  foreach entry [partition_clocks] {
    lassign $entry inst arrival inside offset top_mean
    puts $::clock_report [format "%-8s %-16s %8.1f %8.1f %8.1f %8.1f" $when [$inst getName] \
      $arrival $inside $offset $top_mean]
  }
}
report_partition_clocks routed
if {[llength [leading_partitions]]} {
  incr misses
}

# Cells as routed, to find those that the repair adds, resizes or moves
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

if {$misses} {
  global_route -start_incremental

  set clock_delays {}
  for {set round 1} {$round <= 4} {incr round} {
    set leading [leading_partitions]
    if {![llength $leading]} {
      break
    }
    foreach inst $leading {
      set delay [insert_buffer -load_pins [get_pins [$inst getName]/clk] \
                   -buffer_cell BUFx4_ASAP7_75t_SL -buffer_name [$inst getName]_clock_delay \
                   -net_name [$inst getName]_clock_delay]
      set_dont_touch $delay
      lappend clock_delays [get_full_name $delay]
    }
  }
  if {[llength [leading_partitions]]} {
    error "four clock buffers leave a partition's registers ahead of the top's"
  }
  report_partition_clocks delayed
  kit_free_scan_enable {repair_design}
  repair_timing -setup -setup_margin $setup_margin
  kit_hold_cells 1
  repair_timing -hold -hold_margin $hold_margin
  kit_hold_cells 0

  # The repair can leave a few hold misses (RSZ-0064), such as a partition
  # input fed by a port buffer. Each gets one more buffer in front of its
  # pin, a round at a time.
  for {set round 1} {$round <= 3} {incr round} {
    set pins {}
    foreach corner $corners {
      foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0.0 \
                      -group_path_count 1000 -endpoint_path_count 1] {
        lappend pins [get_full_name [get_property $path endpoint]]
      }
      lappend pins {*}[port_hold_misses $corner]
    }
    set pins [lsort -unique $pins]
    if {![llength $pins]} {
      break
    }
    foreach pin $pins {
      insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name eco_hold_buffer -net_name eco_hold_net
    }
    puts "eco: round $round put a buffer before [llength $pins] hold misses"
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # Only new and resized cells move while the repair is legalized
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Every net on a new, resized or moved cell is routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $clock_delays {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco: [dict size $touched] nets routed again"
  lassign [route_clean $reports.drc.rpt [lindex [split $signal_layers -] 0] $top_layer 2 3] \
    violations edge_markers
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  report_partition_clocks repaired
} else {
  puts "eco: setup and hold are met at every corner, nothing to repair"
  lassign [route_markers $results/4_route.drc.rpt] violations nets edge_markers
}

close $clock_report
write_db $results/5_eco.odb

# ============================================================================
# Reports
# ============================================================================

report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $reports.timing.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $reports.hold.rpt
stage_summary $reports.summary.txt eco $corners
set summary [open $reports.summary.txt a]
puts $summary [format "%-24s %d" router_violations $violations]
puts $summary [format "%-24s %d" inner_edge_markers $edge_markers]
close $summary

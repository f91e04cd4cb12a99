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

# Cells as routed, to find those that the repair adds, resizes or moves
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

if {$misses} {
  global_route -start_incremental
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
} else {
  puts "eco: setup and hold are met at every corner, nothing to repair"
  lassign [route_markers $results/4_route.drc.rpt] violations nets edge_markers
}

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

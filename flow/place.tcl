# ----------------------------------------------------------------------------
# place.tcl: scan stitching and timing-driven placement
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(FLOW_LEVEL)
set results  $::env(FLOW_RESULTS)
source $flow_dir/kit.tcl
source $flow_dir/$level.tcl

kit_read_lefs
kit_read_libs
read_db $results/1_floorplan.odb
read_sdc $::env(FLOW_SDC)
kit_timing_setup
kit_hook place

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Pin channels
# ============================================================================

# The placer packs the channel between two facing macros with the logic that
# reads them, and the router then has too few tracks left at the pins. A
# partial blockage holds each channel to channel_density percent while the
# cells are spread, and is taken away before they are legalized.
set channels {}
if {[info exists channel_density]} {
  set facing {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $pin_facing} {
      lappend facing [$inst getBBox]
    }
  }
  set widest    [expr {round(($pin_clearance + 2 * $macro_halo + $site_width) * $dbu)}]
  set narrowest [expr {round((2 * $macro_halo + $site_width) * $dbu)}]
  foreach west $facing {
    foreach east $facing {
      set gap  [expr {[$east xMin] - [$west xMax]}]
      set low  [expr {max([$west yMin], [$east yMin])}]
      set high [expr {min([$west yMax], [$east yMax])}]
      if {$gap > $narrowest && $gap <= $widest && $high > $low} {
        set channel [odb::dbBlockage_create $block [$west xMax] $low [$east xMin] $high]
        $channel setMaxDensity $channel_density
        lappend channels $channel
      }
    }
  }
}

# ============================================================================
# Scan chains
# ============================================================================

# A first placement by wire length alone gives the flops' places for the
# chain order, and is then replaced by the timing-driven one.
global_placement -density $place_density
if {[info exists spare_groups]} {
  source $flow_dir/spares.tcl
}
source $flow_dir/scan_stitch.tcl

# ============================================================================
# Port buffers
# ============================================================================

# Every port but the clocks gets one buffer beside its pin, fixed there
# before the timing-driven placement. Buffer and port net are kept from
# repair, which would take the buffer out and hang loads on the port. A
# level can name ports whose buffer is another cell (port_buffer_cells): a
# delay cell where the buffer alone would leave their hold to extra cells,
# or a stronger buffer where the budget leaves the top few ps.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_buffer_cell BUFx2_ASAP7_75t_R
set port_buffers {}
set port_names   {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$name in $clock_ports || $net eq "NULL" || [$net getSigType] in {POWER GROUND} ||
      [llength [$net getITerms]] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set cell $port_buffer_cell
  if {[info exists port_buffer_cells]} {
    foreach {pattern other_cell} $port_buffer_cells {
      if {[string match $pattern $name]} {
        set cell $other_cell
      }
    }
  }
  lappend port_buffers [insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell \
    -location $location -buffer_name port_buffer -net_name port_net]
  lappend port_names $name
}
global_connect
detailed_placement
foreach buffer $port_buffers name $port_names {
  [$block findInst [get_full_name $buffer]] setPlacementStatus FIRM
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_ports $name]]
}
puts "place: [llength $port_buffers] port buffers"

# Spares stay where they were legalized, among the logic of the first
# placement
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# ============================================================================
# Placement
# ============================================================================

# The placer's own repair passes buffer nets while the cells are still
# spread, and a level that sets place_early_repair 0 leaves them out
set early_repair 1
if {[info exists place_early_repair]} {
  set early_repair $place_early_repair
}
global_placement -timing_driven -density $place_density -keep_resize_below_overflow $early_repair
foreach channel $channels {
  odb::dbBlockage_destroy $channel
}
estimate_parasitics -placement

# scan_en is held by case analysis in this mode, and still needs its tree
kit_free_scan_enable {repair_design}
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin 0
detailed_placement
check_placement
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

set reports $results/2_place
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $reports.timing.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports.ends.rpt
report_cell_usage -verbose > $reports.cells.rpt

# Figures of the stage: threshold shares count logic cells, not taps
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match TAPCELL* $master_name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    dict incr counts $vt
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set die [$block getDieArea]
set summary [open $reports.summary.txt w]
puts $summary [format "%-18s %s" level $level]
puts $summary [format "%-18s %.3f" die_width_um [expr {[$die dx] / double($dbu)}]]
puts $summary [format "%-18s %.3f" die_height_um [expr {[$die dy] / double($dbu)}]]
puts $summary [format "%-18s %d" cells $cells]
puts $summary [format "%-18s %.1f" slvt_share_pct [expr {100.0 * [dict get $counts SL] / $cells}]]
puts $summary [format "%-18s %s" wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]]
puts $summary [format "%-18s %s" tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]]
close $summary

write_db      $results/2_place.odb
write_def     $results/2_place.def
write_verilog $results/2_place.v

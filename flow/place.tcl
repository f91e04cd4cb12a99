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

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Partition pins at the ports
# ============================================================================

# A net that drives a port from a partition output within direct_reach um
# stays a plain wire. The partition buffers its own outputs, and a repair
# buffer could stand only beside the partition and drag the wire along the
# die edge. Nets into partition inputs stay open to hold repair.
set direct_nets 0
foreach net [$block getNets] {
  set bterms [$net getBTerms]
  set iterms [$net getITerms]
  if {[llength $bterms] != 1 || [llength $iterms] != 1 ||
      [[[[lindex $iterms 0] getInst] getMaster] getName] ni $blocks ||
      [[lindex $iterms 0] getIoType] ne "OUTPUT"} {
    continue
  }
  set port_box [[lindex $bterms 0] getBBox]
  set pin_box  [[lindex $iterms 0] getBBox]
  set reach [expr {(abs([$port_box xMin] - [$pin_box xMin]) +
                    abs([$port_box yMin] - [$pin_box yMin])) / double($dbu)}]
  if {$reach <= $direct_reach} {
    $net setDoNotTouch 1
    incr direct_nets
  }
}
puts "place: $direct_nets nets join ports straight to partition pins"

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
source $flow_dir/scan_stitch.tcl

# ============================================================================
# Placement
# ============================================================================

global_placement -timing_driven -density $place_density
foreach channel $channels {
  odb::dbBlockage_destroy $channel
}
estimate_parasitics -placement

# scan_en is held by case analysis in this mode, and still needs its tree
repair_design -case_ports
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

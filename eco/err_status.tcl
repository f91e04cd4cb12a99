# ----------------------------------------------------------------------------
# err_status.tcl: ERR_STATUS and ID revision on the tile's spares
# ----------------------------------------------------------------------------

# A metal-only change on the routed base: spare cells are rewired, no
# cell is added, removed, moved or resized, and only the nets whose pins
# change are routed again.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set level    $::env(FLOW_LEVEL)
set results  $::env(FLOW_RESULTS)
source $flow_dir/kit.tcl
source $flow_dir/$level.tcl
source $flow_dir/report.tcl
source $flow_dir/routing.tcl

set corners {SS FF}
kit_read_lefs
kit_read_libs $corners
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
kit_timing_setup

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set reports $results/7_eco

# ============================================================================
# Spares and nets
# ============================================================================

set ::touched {}
set ::cut     {}
set ::used    {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc net_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "net [$net getName] has no driver"
}

# The nearest spare of a master that no change has taken yet
proc take_spare {master x y} {
  set best NULL
  set best_distance inf
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master ||
        [$inst getName] in $::used} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no spare $master is left"
  }
  lappend ::used [$best getName]
  return $best
}

# Spares and their ties are kept from repair, which also bars a new
# connection, so the mark is lifted while a pin is rewired and then set
# again
set ::held_nets {}
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach each [list $old $net] {
    if {$each ne "NULL" && [$each isDoNotTouch]} {
      $each setDoNotTouch 0
      lappend ::held_nets $each
    }
  }
  touch $old
  if {$old ne "NULL"} {
    dict set ::cut [$old getName] $old
  }
  $iterm disconnect
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $held
}

# One gate on a spare near the drivers of its inputs, or near a given
# point such as the pin that it feeds. Pins not named stay
# on the group's tie, so an AO22 with A1 and A2 alone is an AND2.
proc gate {name master pins {near {}}} {
  set sum_x 0
  set sum_y 0
  foreach {pin net} $pins {
    lassign [net_point $net] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [expr {[llength $pins] / 2}]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  if {[llength $near]} {
    lassign $near x y
  }
  set inst [take_spare ${master}_ASAP7_75t_R $x $y]
  foreach {pin net} $pins {
    connect_pin $inst $pin $net
  }
  set output [odb::dbNet_create $::block eco_$name]
  connect_pin $inst Y $output
  puts [format "eco: %-14s %-10s on %s" $name $master [$inst getName]]
  return $output
}

proc register {name} {
  set inst [$::block findInst u_ring_node.$name]
  if {$inst eq "NULL"} {
    error "register u_ring_node.$name is missing"
  }
  return $inst
}

proc inverted {name} {
  return [[[register $name] findITerm QN] getNet]
}

proc data_net {name} {
  return [[[register $name] findITerm D] getNet]
}

# The input port's net behind its port buffer
proc port_input {name} {
  set net [[$::block findBTerm $name] getNet]
  set buffer [[lindex [$net getITerms] 0] getInst]
  return [[$buffer findITerm Y] getNet]
}

# ============================================================================
# Ring side
# ============================================================================

# New and rewired nets are routed on the lower layers where they can be.
# The router's own top layer stays, since a lower one would route every
# net above it anew.
set eco_top_layer M5
set_routing_layers -signal [lindex [split $signal_layers -] 0]-$eco_top_layer
global_route -start_incremental

set data {}
for {set bit 32} {$bit <= 45} {incr bit} {
  dict set data $bit [port_input "ring_in_data\[$bit\]"]
}
proc bit {index} {
  return [dict get $::data $index]
}
set valid [port_input ring_in_valid]
set ready [[$block findBTerm ring_in_ready] getNet]

# A request to a hop-0 node (kind bit 45 low, hops 43:40 zero) for
# address 0x03
set hop_kind   [gate hop_kind   NOR3xp33  [list A [bit 45] B [bit 43] C [bit 42]]]
set hop_addr   [gate hop_addr   NOR3xp33  [list A [bit 41] B [bit 40] C [bit 39]]]
set addr_high  [gate addr_high  NOR3xp33  [list A [bit 38] B [bit 37] C [bit 36]]]
set addr_mid   [gate addr_mid   NOR2xp33  [list A [bit 35] B [bit 34]]]
set upper_n    [gate upper_n    NAND3xp33 [list A $hop_kind B $hop_addr C $addr_high]]
set low_n      [gate low_n      NAND3xp33 [list A $addr_mid B [bit 33] C [bit 32]]]
set request_3  [gate request_3  NOR2xp33  [list A $upper_n B $low_n]]

# The ring side's decode sees such a request as one for address 0x02
# (CONTROL), the core register that it already hands to the core and
# refuses during a core reset. Only the frame register keeps the true
# address bit, so the core side decodes 0x03.
set addr0_n    [gate addr0_n    INVx1     [list A [bit 32]]]
set addr0_seen [gate addr0_seen NOR2xp33  [list A $request_3 B $addr0_n]]

set frame_hold [data_net {frame[32]$_DFFE_PP_}]
set kept {}
set moved 0
foreach iterm [[bit 32] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [string match spare_* [$inst getName]]} {
    continue
  }
  # A buffer that feeds only the frame register stays on the true bit
  set output [$inst findITerm Y]
  if {[string match {HB*} [[$inst getMaster] getName]] && [$output getNet] eq $frame_hold} {
    lappend kept [$inst getName]
    continue
  }
  if {[$inst getName] eq {u_ring_node.frame[32]$_DFFE_PP_}} {
    lappend kept [$inst getName]
    continue
  }
  set pin [[$iterm getMTerm] getName]
  connect_pin $inst $pin $addr0_seen
  incr moved
}
if {[llength $kept] != 1 || [llength [$frame_hold getITerms]] != 2} {
  error "the frame register's address bit 0 does not hang alone on its port"
}
puts "eco: $moved loads of ring_in_data\[32\] moved to the ring-side decode, $kept kept"

# ID 0x4C5A4432: a read of address 0x00 loads bit 1 set and bit 0 clear
set addr_low   [gate addr_low   NOR3xp33  [list A [bit 44] B [bit 33] C [bit 32]]]
set id_n       [gate id_n       NAND2xp5  [list A $addr_mid B $addr_low]]
set id_ready   [gate id_ready   NOR3xp33  [list A $upper_n B $id_n C [inverted {ring_in_ready$_DFF_P_}]]]
set id_read    [gate id_read    AO22x1    [list A1 $id_ready A2 $valid]]

set frame_1    [data_net {frame[1]$_DFFE_PP_}]
set id_bit_1   [gate id_bit_1   AO22x1    [list A1 $frame_1 A2 $frame_1 B1 $id_read B2 $id_read]]
connect_pin [register {frame[1]$_DFFE_PP_}] D $id_bit_1
set frame_0    [data_net {frame[0]$_DFFE_PP_}]
set frame_0_n  [gate frame_0_n  INVx1     [list A $frame_0]]
set id_bit_0   [gate id_bit_0   NOR2xp33  [list A $frame_0_n B $id_read]]
connect_pin [register {frame[0]$_DFFE_PP_}] D $id_bit_0

# ============================================================================
# Core side
# ============================================================================

# Address 0x03 in the frame register
set frame_n {}
foreach bit {0 1 2 3 32 33 34 35 36 37 38 39 44} {
  dict set frame_n $bit [inverted "frame\[$bit\]\$_DFFE_PP_"]
}
proc frame_n {index} {
  return [dict get $::frame_n $index]
}
set core_high_n [gate core_high_n NAND3xp33 [list A [frame_n 39] B [frame_n 38] C [frame_n 37]]]
set core_mid_n  [gate core_mid_n  NAND3xp33 [list A [frame_n 36] B [frame_n 35] C [frame_n 34]]]
set core_zero   [gate core_zero   NOR2xp33  [list A $core_high_n B $core_mid_n]]
set core_low    [gate core_low    NOR2xp33  [list A [frame_n 33] B [frame_n 32]]]
set core_addr_n [gate core_addr_n NAND2xp5  [list A $core_zero B $core_low]]

# A served access (request seen, not yet acknowledged, no ring reset)
set request_n   [inverted {u_request_sync.stage[2]$_DFF_P_}]
set acknowledge_n [inverted {acknowledge$_DFF_P_}]
set crossing_n  [inverted {u_ring_reset_sync.stage[2]$_DFF_P_}]
set reset_n     [inverted {core_reset$_DFF_P_}]
set access_3    [gate access_3    NOR2xp33  [list A $request_n B $core_addr_n]]
set served_n    [gate served_n    NAND3xp33 [list A $access_3 B $acknowledge_n C $crossing_n]]
set clear_n     [gate clear_n     AO22x1    [list A1 $served_n A2 $served_n B1 [frame_n 44] B2 [frame_n 44]]]
set quiet_n     [gate quiet_n     NAND2xp5  [list A [frame_n 44] B $reset_n]]
set read_n      [gate read_n      AO22x1    [list A1 $served_n A2 $served_n B1 $quiet_n B2 $quiet_n]]
set reset       [gate reset       INVx1     [list A $reset_n]]

# Each bit on a spare flip-flop beside the read path of its lane, with the
# gates of its next state beside the flip-flop. The flip-flops are on the
# clock and the scan chains already, so only D and the loads of QN are new.
# QN holds the complement of the bit.
for {set lane 0} {$lane < 4} {incr lane} {
  set event_n [inverted "events\[[expr {4 + $lane}]\]\$_DFF_P_"]
  set hold_name "read_hold\[$lane\]\$_DFFE_PP_"
  set at_hold [[register $hold_name] getLocation]
  set flop [take_spare SDFHx1_ASAP7_75t_R {*}$at_hold]
  set status_n [[$flop findITerm QN] getNet]
  puts "eco: err_status\[$lane\] on [$flop getName], QN net [$status_n getName]"
  dict set ::status_flops $lane [$flop getName]
  set at_flop [$flop getLocation]

  set clear  [gate clear_$lane  NOR2xp33  [list A $clear_n B [frame_n $lane]] $at_flop]
  set keep_n [gate keep_n_$lane AO22x1    [list A1 $status_n A2 $status_n B1 $clear B2 $clear] $at_flop]
  set next   [gate next_$lane   AOI21xp5  [list A1 $event_n A2 $keep_n B $reset] $at_flop]
  connect_pin $flop D $next

  set hold_d [data_net $hold_name]
  set shown  [gate shown_$lane  NOR2xp33  [list A $read_n B $status_n] $at_hold]
  set read   [gate read_$lane   AO22x1    [list A1 $shown A2 $shown B1 $hold_d B2 $hold_d] $at_hold]
  connect_pin [register $hold_name] D $read
}

foreach net [lsort -unique $::held_nets] {
  $net setDoNotTouch 1
}

# ============================================================================
# Routing
# ============================================================================

# Nets that lost a pin lose their wires. A net that only gained loads
# keeps its wire, and the router adds the branches.
dict for {name net} $::touched {
  if {![dict exists $::cut $name]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $::used] spares used, [dict size $::touched] nets routed again"
global_route -end_incremental
lassign [route_clean $reports.drc.rpt [lindex [split $signal_layers -] 0] $top_layer 3 1] \
  violations edge_markers

write_db      $results/7_eco.odb
write_def     $results/7_eco.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/7_eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/7_eco.spef
read_spef $results/7_eco.spef

# ============================================================================
# Reports
# ============================================================================

set changed [get_nets eco_*]
report_checks -path_delay max -scenes SS -through $changed -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $reports.timing.rpt
report_checks -path_delay min -scenes FF -through $changed -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $reports.hold.rpt
set flops [dict values $::status_flops]
report_checks -path_delay max -scenes SS -to [get_cells $flops] -group_path_count 4 -endpoint_path_count 1 \
  -digits 1 >> $reports.timing.rpt
report_checks -path_delay min -scenes FF -to [get_cells $flops] -group_path_count 4 -endpoint_path_count 1 \
  -digits 1 >> $reports.hold.rpt
stage_summary $reports.summary.txt eco_metal $corners
set summary [open $reports.summary.txt a]
puts $summary [format "%-24s %d" spares_used [llength $::used]]
puts $summary [format "%-24s %d" nets_routed_again [dict size $::touched]]
puts $summary [format "%-24s %d" router_violations $violations]
puts $summary [format "%-24s %s" status_flops $flops]
close $summary
set used_report [open $reports.spares.txt w]
foreach name $::used {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $used_report [format "%-26s %-22s %8.3f %8.3f" $name [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $used_report

# Spares left for the next change, by group and master
set left {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match *_tie $name] && $name ni $::used} {
    set group [lindex [split $name _] 1]
    dict incr left [list $group [[$inst getMaster] getName]]
  }
}
set left_report [open $reports.spares_left.txt w]
foreach key [lsort [dict keys $left]] {
  lassign $key group master
  puts $left_report [format "%-4s %-24s %d" $group $master [dict get $left $key]]
}
close $left_report

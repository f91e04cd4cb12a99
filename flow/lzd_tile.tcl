# ----------------------------------------------------------------------------
# lzd_tile.tcl: tile outline, partitions, bank pairs and pins
# ----------------------------------------------------------------------------

# The partitions' own settings give their outlines and pin spans
foreach partition {lzd_lane lzd_transposer} {
  namespace eval $partition [list source [file join [file dirname [info script]] $partition.tcl]]
}
set lane_width        $lzd_lane::die_width
set lane_height       $lzd_lane::die_height
set transposer_width  $lzd_transposer::die_width
set transposer_height $lzd_transposer::die_height

# ============================================================================
# Packing
# ============================================================================

# A bank pair tile holds two banks whose pins face a logic column, each with
# its halo. The bottom row of the tile sets the width: two columns of pair
# tiles, the transposer, one column of pair tiles, lanes 2 and 3 and the
# strip that carries their inputs down the east edge. Each arm is as high as
# four pair tiles or two stacked lanes, whichever is more.
set site_width      0.054
set row_height      0.270
set bank_width      16.72
set bank_height     42.0
set macro_halo      2.0
set pair_column     10.8
set pair_width      [expr {2 * $bank_width + $pair_column + 2 * $macro_halo}]
set pair_height     [expr {$bank_height + 2 * $macro_halo}]
set pair_rows       4
set pair_margin     2.0
set return_channel  10.0
set column_gap      5.0
set input_strip     9.5
set lane_channel    8.0
set notch_gap       6.0
set arm_rise        2.0
set south_rows      6
set north_pair_rows 2
set edge_gap        2.0

set transposer_x  [expr {$pair_margin + 2 * $pair_width + $return_channel}]
set east_column_x [expr {$transposer_x + $transposer_width + $return_channel}]
set east_lane_x   [expr {$east_column_x + $pair_width + $column_gap}]
set tile_width    [expr {$east_lane_x + $lane_width + $input_strip}]
set lane_stack    [expr {2 * $lane_height + $lane_channel + $notch_gap + $edge_gap}]
set pair_stack    [expr {$pair_rows * $pair_height + $edge_gap}]
set tile_height   [expr {2 * max($lane_stack, $pair_stack)}]

# Round up to whole sites and rows, and keep the notch on the grid too
set tile_width  [expr {ceil($tile_width / (4 * $site_width)) * 4 * $site_width}]
set tile_height [expr {ceil($tile_height / (4 * $row_height)) * 4 * $row_height}]
set half_width  [expr {$tile_width / 2}]
set half_height [expr {$tile_height / 2}]

# ============================================================================
# Outline
# ============================================================================

# The die is the L itself. The router takes a polygon die, so the notch
# holds no rows, pins or wires without any blockage. The partitions hold the
# utilization targets, and the top's own is only reported.
set core_margin        1.08
set utilization        {}
set utilization_range  {}
set tap_distance       25

set die_area [list 0 0  $tile_width 0  $tile_width $half_height \
                   $half_width $half_height  $half_width $tile_height  0 $tile_height]
set core_area [list $core_margin $core_margin \
                    [expr {$tile_width - $core_margin}] $core_margin \
                    [expr {$tile_width - $core_margin}] [expr {$half_height - $core_margin}] \
                    [expr {$half_width - $core_margin}] [expr {$half_height - $core_margin}] \
                    [expr {$half_width - $core_margin}] [expr {$tile_height - $core_margin}] \
                    $core_margin [expr {$tile_height - $core_margin}]]

# ============================================================================
# Routing
# ============================================================================

set signal_layers  M2-M7
set clock_layers   M4-M7
set top_layer      M7
set supply_layers  {M1 M2 M5 M6 M7 M8 M9}
set supply_pins    M9

# Global-route capacity cuts by layer, none while routes close without them
set layer_adjustments {}

# ============================================================================
# Partitions and banks
# ============================================================================

# Lanes 0 and 1 sit at the foot of the north arm, mirrored so that their
# logic halves and write pins face the tile's middle. Lanes 2 and 3 fill the
# east arm unmirrored, with their input pins at the north end by the notch.
set lane_x_north [expr {$half_width - $notch_gap - $lane_width}]
set lane1_y      [expr {$half_height + $arm_rise}]
set lane0_y      [expr {$lane1_y + $lane_height + $lane_channel}]
set lane2_y      [expr {$half_height - $notch_gap - $lane_height}]
set lane3_y      [expr {$lane2_y - $lane_channel - $lane_height}]
set lane_places [list \
  [list 0 $lane_x_north $lane0_y MX] \
  [list 1 $lane_x_north $lane1_y MX] \
  [list 2 $east_lane_x  $lane2_y R0] \
  [list 3 $east_lane_x  $lane3_y R0] \
]

# The transposer stands on the strip of rows that holds the output port
# buffers, clear of its own halo
set halo_rows         [expr {int(ceil($macro_halo / $row_height))}]
set transposer_y      [expr {$core_margin + ($south_rows + $halo_rows) * $row_height}]
set transposer_top    [expr {$transposer_y + $transposer_height}]
set transposer_places [list [list 0 $transposer_x $transposer_y R0]]

# Pair k holds bank k (west, mirrored, pins east) and bank 16+k (east, pins
# west). The transposer reads pairs 0 to 5 on its west edge, 6 to 11 on its
# north edge and 12 to 15 on its east edge, so pairs 0 to 5 fill the lower
# three rows of the southwest quarter, and 12 to 15 the column east of the
# transposer. Of the northern six, two stand in the north arm beside lanes
# 0 and 1, two on the top row of the southwest quarter, and two between
# the transposer and lane 1, which closes the channel that the top's logic
# once filled there. They run west to east in the order of the north
# edge's pins.
set north_column_x [expr {$lane_x_north - $return_channel - $pair_width}]
set west_columns_end [expr {$pair_margin + 2 * $pair_width}]
set middle_pairs_x [expr {$west_columns_end + ($east_column_x - $west_columns_end - 2 * $pair_width) / 2}]
set middle_pairs_y [expr {$transposer_top + ($lane1_y - $transposer_top - $pair_height) / 2}]
set pair_sites {}
foreach {column row} {1 2  0 2  1 1  0 1  1 0  0 0} {
  lappend pair_sites [list [expr {$pair_margin + $column * $pair_width}] [expr {$row * $pair_height}]]
}
for {set row [expr {$north_pair_rows - 1}]} {$row >= 0} {incr row -1} {
  lappend pair_sites [list $north_column_x [expr {$half_height + $row * $pair_height}]]
}
foreach column {0 1} {
  lappend pair_sites [list [expr {$pair_margin + $column * $pair_width}] [expr {3 * $pair_height}]]
}
foreach column {0 1} {
  lappend pair_sites [list [expr {$middle_pairs_x + $column * $pair_width}] $middle_pairs_y]
}
for {set row [expr {$pair_rows - 1}]} {$row >= 0} {incr row -1} {
  lappend pair_sites [list $east_column_x [expr {$row * $pair_height}]]
}

set bank_places {}
for {set pair 0} {$pair < 16} {incr pair} {
  lassign [lindex $pair_sites $pair] x y
  set bank_y [expr {$y + $macro_halo}]
  lappend bank_places [list $pair [expr {$x + $macro_halo}] $bank_y MY]
  lappend bank_places [list [expr {16 + $pair}] \
    [expr {$x + $macro_halo + $bank_width + $pair_column}] $bank_y R0]
}

# A bank's index is 16 h + k from g_pair[k] and g_half[h] in its name
set macro_groups [list \
  fakeram_256x64 {16 * $2 + $1} $bank_places \
  lzd_lane       {$1}           $lane_places \
  lzd_transposer {0}            $transposer_places \
]
set macro_orients {
  fakeram_256x64 {R0 MY}
  lzd_lane       {R0 MX}
  lzd_transposer {R0 MX}
}
set pin_facing    {fakeram_256x64}
set pin_clearance [expr {$pair_column - 2 * $macro_halo}]
set channel_max   12.0
set channel_pairs {
  {u_lane0 u_lane1}
  {u_lane2 u_lane3}
}

# ============================================================================
# Pins
# ============================================================================

# A lane's input pins sit on its east edge between these heights, which a
# mirrored lane turns upside down
set lane_in_top $lzd_lane::east_top
set lane_in_low $lzd_lane::east_low

# Lanes 0 and 1 take their streams straight across the gap to the notch's
# west edge. Lanes 2 and 3 take theirs from the notch's south edge down the
# strip along the east die edge. Each span gives the edge's position, then
# the ends along it, first end first.
set in0_low  [expr {$lane0_y + $lane_height - $lane_in_top}]
set in0_high [expr {$lane0_y + $lane_height - $lane_in_low}]
set in1_low  [expr {$lane1_y + $lane_height - $lane_in_top}]
set in1_high [expr {$lane1_y + $lane_height - $lane_in_low}]
set strip_x  [expr {$east_lane_x + $lane_width}]

set pin_spans [dict create \
  ring  [list 0.0 [expr {$tile_height - 4.0}] [expr {$half_height + 60.0}]] \
  entry [list 0.0 [expr {$half_height + 40.0}] [expr {$half_height + 4.0}]] \
  in0   [list $half_width $in0_low $in0_high] \
  in1   [list $half_width $in1_low $in1_high] \
  in2   [list $half_height [expr {$strip_x - 1.0}] [expr {$strip_x - 16.0}]] \
  in3   [list $half_height [expr {$strip_x + 0.5}] [expr {$tile_width - 0.5}]] \
  out   [list 0.0 [expr {$transposer_x + 2.0}] [expr {$transposer_x + $transposer_width - 2.0}]] \
]

# The order of the pins is the team's own file, kept beside these settings
set pin_groups {}
set pin_file [open [file join [file dirname [info script]] lzd_tile.pins]]
foreach line [split [read $pin_file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set ports [lassign $line group edge layer]
  if {![dict exists $pin_spans $group]} {
    error "pin group $group has no span"
  }
  lappend pin_groups [list $edge $layer {*}[dict get $pin_spans $group] $ports]
  dict unset pin_spans $group
}
close $pin_file
if {[dict size $pin_spans]} {
  error "pin spans [dict keys $pin_spans] have no group in the pin order"
}

# ============================================================================
# Power grid
# ============================================================================

# Rails and M5 and M6 straps serve the top's own cells, the M5 straps also
# cross the banks' M4 supply pins. M7 straps land on the partitions' M6
# supply pins and join M8, and M8 and M9 carry power alone. The pitch of
# the M9 pair matches the 50 um bump pitch of each rail. M8 takes its
# widest strap at twice the density of M7's pairs: at 1.6 um every 25 um
# the drop to lane 0 was 2.26% against the top's 2.25%, and 2.0 um every
# 12.5 um gave 1.34%. Vias above M6 take wider cut pitches, which the
# kit's spacing rules need.
set grid_rails    {M1 M2}
set grid_straps   {
  {M5 0.216 10.8  2.70}
  {M6 0.576 10.8  2.70}
  {M7 0.544 21.6  5.40}
  {M8 2.000 12.5  3.125}
  {M9 1.600 50.0 12.50}
}

# The rows west of lanes 0 and 1 end at the lanes' halo, 5.5 um east of the
# nearest M5 VDD strap, and the lane clock pins draw the tree's largest
# leaf buffers to that end. In release 1.5 its rail carried 42 uW over
# those 5.5 um and gave the tile's worst VDD drop, 13.9 mV, of which 5.7 mV
# lay along the rail. A VDD strap 0.8 um inside the row end, clear of the
# VSS strap at the end, feeds these rails from both sides.
set grid_feeds [list [list M5 0.216 [expr {$lane_x_north - $macro_halo - 0.8}] VDD]]
set grid_connects {
  {M1 M2}
  {M2 M5}
  {M5 M6}
  {M6 M7 0.078}
  {M7 M8}
  {M8 M9 0.114}
}
set macro_grids {
  {banks      fakeram_256x64 {{M4 M5}}}
  {partitions {lzd_lane lzd_transposer} {{M6 M7 0.078}}}
}

# ============================================================================
# Placement and scan
# ============================================================================

set place_density 0.55

# Clock, then the scan_in and scan_out indices of its chains; the
# partitions' chains 0 to 11 are stitched inside them
set scan_chains {
  {clk      {12 13 14}}
  {ring_clk {15}}
}
set scan_strip        5.4
set scan_async_inputs {rst_n ring_rst_n}

# Spare groups spread over the logic, and more round the ring node and
# slot control, where late changes are likeliest. Derived in the plan.
# Registers on the clock root lie all over the top, so its spare
# flip-flops share their leaf buffers and stay at their groups' sites.
set spare_groups     10
set spare_near       {u_ring_node.* 8 u_slot_ctrl.* 4}
set spare_flop_reach 0.0

# ============================================================================
# Clock tree and timing repair
# ============================================================================

# Slew and skew targets of the tree in ps. Each SRAM clock gate hangs on the
# tree net that clocks its SRAM about macro_clock_lead ahead of the mean
# register at FF, within macro_clock_reach um of the gate.
set clock_slew         50
set clock_skew         25
set macro_clock_lead   50
set macro_clock_reach  100

# No tree wire runs more than clock_buffer_distance um between two cells
# of the tree. Without the bound one tree net ran 309 um across the pair
# field and gave 82 ps of slew at TT on routed wires, over the 60 ps that
# sign-off allows on ASAP7 clock pins.
set clock_buffer_distance 60

# A partition's registers may lead the top's mean clock arrival at SS by
# this much, in ps, before a clock buffer delays its pin (flow/eco.tcl)
set partition_clock_lead 5

# Sign-off read the tile's worst setup paths, the ports into the
# partitions, 10 to 18 ps below the flow's own timing (runs 019 and 020),
# so the repairs aim 25 ps above the target
set setup_margin       25
# The ECO stage keeps 2 ps of hold in hand, and 5 ps on links from input
# ports (flow/eco.tcl)
set hold_margin        2
set port_hold_margin   5

# Hold is repaired on the extracted routes of the ECO stage alone, with
# 2 ps in hand for sign-off's own extraction. Global routes priced the
# tree's wires to the top's registers about 30 ps later than extraction
# did, and their repair put 3,840 hold buffers on paths that met hold by
# 10 ps or more once routed. Of the 777 that placement estimates asked for
# in release 1.1, 630 served ends that met hold without them once routed.
set placement_hold_repair 0
set route_hold_repair     0

# The setup repairs after the tree and on global routes change the cells of
# failing paths alone. Their worst end, scan_out[8], comes from the
# transposer's scan_out[0] (730 ps from its clock pin in its view, 546 ps
# in release 1.2) over a kept port buffer, and stays about 20 ps short, so
# a repair of every cell sized the whole top at the price of a near miss
# and took SLVT on paths that met (1,616 threshold swaps after the tree on
# revision 2). With failing paths alone the top's SLVT share at sign-off is
# 1.9%, not 2.6%, and its setup and hold are met as before.
set repair_few_cells 1

# ----------------------------------------------------------------------------
# lzd_lane.tcl: lane partition outline, macros and pins
# ----------------------------------------------------------------------------

# ============================================================================
# Outline
# ============================================================================

# Sites are 0.054 um wide and rows 0.27 um high
set site_width         0.054
set row_height         0.270
set core_sites         2160
set core_rows          254
set core_margin        1.08
set utilization        54
set utilization_range  3

set core_width   [expr {$core_sites * $site_width}]
set core_height  [expr {$core_rows * $row_height}]
set die_width    [expr {$core_width + 2 * $core_margin}]
set die_height   [expr {$core_height + 2 * $core_margin}]
set die_area     [list 0 0 $die_width $die_height]
set core_area    [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
set tap_distance 25

# ============================================================================
# Routing
# ============================================================================

set signal_layers  M2-M6
set clock_layers   M4-M6
set top_layer      M6
set supply_layers  {M1 M2 M5 M6}
set supply_pins    M6

# Global-route capacity cuts by layer, none while routes close without them
set layer_adjustments {}

# ============================================================================
# History macros
# ============================================================================

# The eight macros form a band along the south edge in four facing pairs.
# Even macros are mirrored so that both macros of a pair have their pins in
# the channel between them, which the logic above reaches from the north.
# A macro's index is the only number in its instance name.
set macro_width    8.36
set macro_height   33.6
set macro_halo     1.08
set macro_channel  9.72
set macro_gap      [expr {2 * $macro_halo}]
set macro_orients  {fakeregfile_128x64 {R0 MY}}
set pin_facing     {fakeregfile_128x64}
set pin_clearance  [expr {$macro_channel - 2 * $macro_halo}]

set band_y      [expr {$core_margin + $macro_halo}]
set band_top    [expr {$band_y + $macro_height + $macro_halo}]
set pair_pitch  [expr {2 * $macro_width + $macro_channel + $macro_gap}]
set macro_places {}
for {set index 0} {$index < 8} {incr index} {
  set x [expr {$core_margin + $macro_halo + ($index / 2) * $pair_pitch}]
  if {$index % 2} {
    lappend macro_places [list $index [expr {$x + $macro_width + $macro_channel}] $band_y R0]
  } else {
    lappend macro_places [list $index $x $band_y MY]
  }
}
set macro_groups [list fakeregfile_128x64 {$1} $macro_places]

# Share of each pin channel that logic may fill, in percent
set channel_density 35

# ============================================================================
# Pins
# ============================================================================

# Each group is an edge, a layer, the edge's coordinate, a span along the
# edge and the ports in order. The write side faces the top's crossbar on
# the west above the macro band, and the input stream enters at the north
# end of the east edge.
set west_top  [expr {$die_height - 2.0}]
set west_low  [expr {$band_top + 1.0}]
set east_top  [expr {$die_height - 2.0}]
set east_low  [expr {$die_height - 18.0}]

set pin_groups [list \
  [list west M4 0.0 $west_top $west_low {
    clk rst scan_en scan_in[1:0] scan_out[1:0]
    slot_release slot_release_sel
    wr_class[1:0] wr_resv wr_resv_half
    wr_valid wr_slot wr_bank[4:0] wr_row[4:0] wr_data[63:0]
    slot_done slot_done_sel slot_done_size[1:0] slot_done_error
    ev_stall
  }] \
  [list east M4 $die_width $east_top $east_low {
    in_tvalid in_tready in_tlast in_tuser[1:0] in_tkeep[7:0] in_tdata[63:0]
  }] \
]

# ============================================================================
# Power grid
# ============================================================================

# Rails on M1 and M2, M5 straps across the macros' M4 supply pins, and M6
# straps that are the partition's supply pins. Each strap is a layer, width,
# pitch of a VDD and VSS pair and offset of the first, in um. A pitch of
# 10.8 um left 0.93% of static drop on VSS at the lane's west edge, over
# the 0.75% share, since the rails ran up to 6.8 um to a strap.
set grid_rails    {M1 M2}
set grid_straps   {
  {M5 0.216 5.4 1.35}
  {M6 0.288 5.4 1.35}
}
set grid_feeds    {}
set grid_connects {
  {M1 M2}
  {M2 M5}
  {M5 M6}
}

# Each history macro gets M5 straps of its own, 0.504 um wide at a pitch of
# 2.7 um from 0.6 um inside its edge, joined to its M4 supply stripes by
# rows of single cuts and to the core's M6 straps. The stripes are 96 nm
# high, and a via as narrow as the core's 0.216 um straps left an M4 pad
# of 96 by 216 nm, whose 96 nm side is an even multiple of the minimum
# width (deck rule M4.W.3); a strap that crossed a stripe's end left a pad
# 28 nm from the wires into the pins (M4.S.2). The lane's own run reads
# such pads as part of the macro's pins, and the tile's run does not.
set macro_grids {
  {history fakeregfile_128x64 {{M4 M5 {} {-fixed_vias VIA45}} {M5 M6}} {{M5 0.504 2.7 0.6}}}
}

# ============================================================================
# Placement and scan
# ============================================================================

set place_density 0.62

# Clock, then the scan_in and scan_out indices of its chains
set scan_chains {
  {clk {0 1}}
}
set scan_strip        5.4
set scan_async_inputs {}

# Spare groups spread over the logic, derived in the plan
set spare_groups     6
set spare_near       {}
set spare_flop_reach 25.0

# ============================================================================
# Clock tree and timing repair
# ============================================================================

# Slew and skew targets of the tree in ps. Each SRAM clock gate hangs on the
# tree net that clocks its SRAM about macro_clock_lead ahead of the mean
# register at FF, within macro_clock_reach um of the gate.
set clock_slew         50
set clock_skew         25
set macro_clock_lead   50
set macro_clock_reach  40
set setup_margin       10

# Hold is repaired on placement estimates only where it is missed, and
# then on the extracted routes of the ECO stage with 2 ps in hand. On
# global routes, with 6 ps in hand, the repair padded ends that met hold
# once routed.
# Links from input ports keep 5 ps (flow/eco.tcl).
set placement_hold_repair 1
set placement_hold_margin 0
set hold_margin           2
set port_hold_margin      5
set route_hold_repair     0

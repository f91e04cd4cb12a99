# ----------------------------------------------------------------------------
# lzd_transposer.tcl: transposer partition outline and pins
# ----------------------------------------------------------------------------

# ============================================================================
# Outline
# ============================================================================

# Sites are 0.054 um wide and rows 0.27 um high
set site_width         0.054
set row_height         0.270
set core_sites         1444
set core_rows          432
set core_margin        1.08
set utilization        50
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
# Macros
# ============================================================================

set macro_halo     1.08
set macro_orients  {}
set pin_facing     {}
set pin_clearance  0
set macro_groups   {}

# ============================================================================
# Pins
# ============================================================================

# Read data enters on the three edges that face bank pairs in the top:
# pairs 0 to 5 lie to the west, 6 to 11 to the north and 12 to 15 to the
# east. Requests, the block handshake and the clock leave the north edge at
# its west end, next to the top's read network. The output stream leaves
# the south edge for the tile's output ports.
proc words {first last} {
  set ports {}
  for {set word $first} {$word <= $last} {incr word} {
    lappend ports "rd_data\[[expr {64 * $word + 63}]:[expr {64 * $word}]\]"
  }
  return $ports
}

set north_y  $die_height
set east_x   $die_width
set span_top [expr {$die_height - 2.0}]
set span_end [expr {$die_width - 2.0}]

set pin_groups [list \
  [list north M5 $north_y 2.0 $span_end [concat {
    clk rst scan_en scan_in[3:0] scan_out[3:0]
    rd_phase[2:0] rd_valid rd_half rd_row[7:0]
    blk_start blk_slot[2:0] blk_tuser[4:0] blk_done
  } [words 6 11]]] \
  [list west M4 0.0 $span_top 2.0 [words 0 5]] \
  [list east M4 $east_x $span_top 2.0 [lreverse [words 12 15]]] \
  [list south M5 0.0 2.0 $span_end {
    out_tvalid out_tready out_tlast out_tuser[4:0] out_tdata[0:255]
  }] \
]

# ============================================================================
# Power grid
# ============================================================================

# The same rails and straps as the lane, with the M6 straps as supply pins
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
set macro_grids {}

# ============================================================================
# Placement and scan
# ============================================================================

set place_density 0.58

# The read data change 15 ps after the mean clock at the earliest, and
# with a plain port buffer most bits missed hold at FF by a few ps, so
# their port buffer is a delay cell. The placer's early repair passes are
# left out, since they buffered nets while the cells were still spread.
set port_buffer_cells  {rd_data* HB2xp67_ASAP7_75t_R}
set place_early_repair 0

# Clock, then the scan_in and scan_out indices of its chains
set scan_chains {
  {clk {0 1 2 3}}
}
set scan_strip        5.4
set scan_async_inputs {}

# Spare groups spread over the logic, derived in the plan
set spare_groups     8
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
# then on the extracted routes of the ECO stage with 2 ps in hand. The
# margin of 6 ps on global routes padded ends that met hold once routed.
# Links from input ports keep 5 ps (flow/eco.tcl).
set placement_hold_repair 1
set placement_hold_margin 0
set hold_margin           2
set port_hold_margin      5
set route_hold_repair     0

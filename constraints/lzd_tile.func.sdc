# ----------------------------------------------------------------------------
# lzd_tile.func.sdc: tile constraints, functional mode
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# --- Clocks -----------------------------------------------------------------

create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# --- Mode -------------------------------------------------------------------

# Scan shift is off, so every register takes its functional data
set_case_analysis 0 [get_ports scan_en]

# --- Derates ----------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The bank macros have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# --- Drivers and loads ------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {out_tdata* out_tuser* out_tlast out_tvalid}]

# --- Core clock: lane inputs ------------------------------------------------

set core [at_mean_arrival clk]
set lane_inputs [get_ports {in*_tdata* in*_tkeep* in*_tuser* in*_tlast in*_tvalid}]
set lane_ready [get_ports {in*_tready}]
set_input_delay {*}$core -max 350 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 350 $lane_ready
set_output_delay {*}$core -min 0 $lane_ready

# --- Core clock: output stream ----------------------------------------------

set stream_outputs [get_ports {out_tdata* out_tuser* out_tlast out_tvalid}]
set_output_delay {*}$core -max 500 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs
set_input_delay {*}$core -max 500 [get_ports out_tready]
set_input_delay {*}$core -min 0 [get_ports out_tready]

# --- Scan ports -------------------------------------------------------------

set ring_chain 15
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain != $ring_chain} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
  }
}
set_input_delay {*}$core -max 300 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 300 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 300 [get_ports scan_in\[$ring_chain\]]
set_input_delay {*}$ring -min 0 [get_ports scan_in\[$ring_chain\]]
set_output_delay {*}$ring -max 300 [get_ports scan_out\[$ring_chain\]]
set_output_delay {*}$ring -min 0 [get_ports scan_out\[$ring_chain\]]

# --- Ring clock: register ring ----------------------------------------------

set ring_inputs [get_ports {ring_in_data* ring_in_valid ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_data* ring_out_valid}]
set_input_delay {*}$ring -max 2200 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2200 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# --- Crossings and asynchronous inputs --------------------------------------

# The ring node and the core registers exchange a request and an
# acknowledge through 3-flop synchronizers, and the words beside them are
# held until the other side has seen the handshake. Each crossing path is
# bounded to one core cycle, well inside the two destination cycles that a
# synchronizer takes, and hold does not apply between unrelated clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The raw resets are asynchronous at the ports and reach only their 3-flop
# synchronizers. Their wires are bounded to one core cycle, and hold has no
# meaning for an input without a clock.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

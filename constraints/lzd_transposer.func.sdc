# ----------------------------------------------------------------------------
# lzd_transposer.func.sdc: transposer partition constraints, functional mode
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# --- Clock ------------------------------------------------------------------

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# --- Mode -------------------------------------------------------------------

# Scan shift is off, so every register takes its functional data
set_case_analysis 0 [get_ports scan_en]

# --- Derates ----------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# --- Drivers and loads ------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# --- Output stream ----------------------------------------------------------

set core [at_mean_arrival clk]
set stream_outputs [get_ports {out_tdata* out_tuser* out_tlast out_tvalid}]
set_output_delay {*}$core -max 600 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs
# The tile's out_tready pin lies 4.9 um straight below this pin, so the top
# adds only its port buffer and that wire, 30 ps, to the tile's 500 ps. The
# tile times the port from its reference register's late arrival and this
# partition's clock pin at its early arrival, so the 5% derates on the
# top's tree take about 45 ps at SS, not the 30 ps of skew that the other
# budgets allow: 500 + 30 + 45 = 575, taken as 580. The tile's
# minimum input delay of 0 counts from a top register, which may be clocked
# up to 20 ps ahead of this partition, and the port buffer adds at least
# 12.3 ps, so out_tready can change 7.7 ps early: taken as -10 ps
set_input_delay {*}$core -max 580 [get_ports out_tready]
set_input_delay {*}$core -min -10 [get_ports out_tready]

# --- Read port --------------------------------------------------------------

set request_outputs [get_ports {rd_valid rd_half rd_row*}]
set_output_delay {*}$core -max 200 $request_outputs
set_output_delay {*}$core -min 0 $request_outputs

# Registers of the top launch the read data and every input below, and their
# clock to output at FF outlasts the clock offset between the levels by at least 15 ps
set_input_delay {*}$core -max 250 [get_ports rd_data*]
set_input_delay {*}$core -min 15 [get_ports rd_data*]

set_input_delay {*}$core -max 400 [get_ports rd_phase*]
set_input_delay {*}$core -min 15 [get_ports rd_phase*]

# --- Block handshake and reset ----------------------------------------------

set control_inputs [get_ports {blk_start blk_slot* blk_tuser* rst}]
set_input_delay {*}$core -max 400 $control_inputs
set_input_delay {*}$core -min 15 $control_inputs
set_output_delay {*}$core -max 400 [get_ports blk_done]
set_output_delay {*}$core -min 0 [get_ports blk_done]

# --- Scan ports -------------------------------------------------------------

# The tile reaches the scan pins of lane 2, its longest scan route, in
# 618 ps from its reference register at SS, its 300 ps included (run 020),
# taken as 640. The rest of the cycle lets a port link from scan_in meet
# setup at SS after the hold buffers that the -10 ps minimum needs at FF.
set_input_delay {*}$core -max 640 [get_ports scan_in*]
set_input_delay {*}$core -min -10 [get_ports scan_in*]
set_output_delay {*}$core -max 640 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# lzd_lane.func.sdc: lane partition constraints, functional mode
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

# The history macros have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# --- Drivers and loads ------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# --- Input stream -----------------------------------------------------------

set core [at_mean_arrival clk]
# The tile's minimum input delay of 0 counts from a top register, which may
# be clocked up to 20 ps ahead of this partition, and the port buffer adds
# at least 12.3 ps, so a stream input can change 7.7 ps early: taken as -10 ps
set stream_inputs [get_ports {in_tdata* in_tkeep* in_tuser* in_tlast in_tvalid}]
set_input_delay {*}$core -max 480 $stream_inputs
set_input_delay {*}$core -min -10 $stream_inputs
set_output_delay {*}$core -max 480 [get_ports in_tready]
set_output_delay {*}$core -min 0 [get_ports in_tready]

# --- Write port -------------------------------------------------------------

set write_outputs [get_ports {wr_valid wr_bank* wr_slot wr_row* wr_data*}]
set_output_delay {*}$core -max 200 $write_outputs
set_output_delay {*}$core -min 0 $write_outputs

# Registers of the top launch these and the control inputs below, and their
# clock to output at FF outlasts the clock offset between the levels by at least 15 ps
set write_inputs [get_ports {wr_class* wr_resv wr_resv_half}]
set_input_delay {*}$core -max 400 $write_inputs
set_input_delay {*}$core -min 15 $write_inputs

# --- Slot handshake, events and reset ---------------------------------------

set control_outputs [get_ports {slot_done slot_done_sel slot_done_size* slot_done_error ev_stall}]
set_output_delay {*}$core -max 400 $control_outputs
set_output_delay {*}$core -min 0 $control_outputs

set control_inputs [get_ports {slot_release slot_release_sel rst}]
set_input_delay {*}$core -max 400 $control_inputs
set_input_delay {*}$core -min 15 $control_inputs

# --- Scan ports -------------------------------------------------------------

# The tile reaches the scan pins of lane 2, its longest scan route, in
# 618 ps from its reference register at SS, its 300 ps included (run 020),
# taken as 640. The rest of the cycle lets a port link from scan_in meet
# setup at SS after the hold buffers that the -10 ps minimum needs at FF.
set_input_delay {*}$core -max 640 [get_ports scan_in*]
set_input_delay {*}$core -min -10 [get_ports scan_in*]
set_output_delay {*}$core -max 640 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# lzd_lane.shift.sdc: lane partition constraints, scan shift mode
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# --- Clock ------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# --- Mode -------------------------------------------------------------------

# Scan shift is on, so every scan register takes its chain input
set_case_analysis 1 [get_ports scan_en]

# --- Derates ----------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The history macros have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# --- Drivers and loads ------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# --- Every port -------------------------------------------------------------

set core [at_mean_arrival clk]
set timed_inputs [get_ports -filter "direction == input" {in_* wr_* slot_* rst scan_in*}]
set timed_outputs [all_outputs]
set_input_delay {*}$core -max 3000 $timed_inputs
set_output_delay {*}$core -max 3000 $timed_outputs
set_output_delay {*}$core -min 0 $timed_outputs

# Ports straight from the tile's ports get a minimum of -10 ps, and those
# that registers of the top launch 15 ps, as in the functional mode
set port_inputs [get_ports -filter "direction == input" {in_* scan_in*}]
set register_inputs [get_ports -filter "direction == input" {wr_* slot_* rst}]
set_input_delay {*}$core -min -10 $port_inputs
set_input_delay {*}$core -min 15 $register_inputs

# ----------------------------------------------------------------------------
# lzd_tile.shift.sdc: tile constraints, scan shift mode
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# --- Clocks -----------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# --- Mode -------------------------------------------------------------------

# Scan shift is on, so every scan register takes its chain input
set_case_analysis 1 [get_ports scan_en]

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

# --- Core clock: lane inputs and output stream ------------------------------

set core [at_mean_arrival clk]
set core_inputs [get_ports {in*_tdata* in*_tkeep* in*_tuser* in*_tlast in*_tvalid out_tready}]
set core_outputs [get_ports {in*_tready out_tdata* out_tuser* out_tlast out_tvalid}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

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
set_input_delay {*}$core -max 3000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 3000 [get_ports scan_in\[$ring_chain\]]
set_input_delay {*}$ring -min 0 [get_ports scan_in\[$ring_chain\]]
set_output_delay {*}$ring -max 3000 [get_ports scan_out\[$ring_chain\]]
set_output_delay {*}$ring -min 0 [get_ports scan_out\[$ring_chain\]]

# --- Ring clock: register ring ----------------------------------------------

set ring_inputs [get_ports {ring_in_data* ring_in_valid ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_data* ring_out_valid}]
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# --- Crossings and asynchronous inputs --------------------------------------

# No chain mixes clocks, so the only paths between the clocks are the
# functional crossings, which scan_en takes out of use here. They keep the
# bound of the functional mode, and their hold is not checked, because the
# two clock trees are not balanced against each other.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The raw resets are asynchronous at the ports and reach only their 3-flop
# synchronizers. Their wires keep the functional bound, and hold has no
# meaning for an input without a clock.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

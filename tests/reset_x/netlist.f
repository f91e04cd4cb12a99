// ----------------------------------------------------------------------------
// netlist.f: macro models and four-state reset testbench for netlists
// ----------------------------------------------------------------------------

sim/models/fakeram_256x64.sv
sim/models/fakeregfile_128x64.sv
tb/lzd_tb_pkg.sv
tb/lzd_tb_source.sv
tests/reset_x/lzd_reset_x_tb.sv

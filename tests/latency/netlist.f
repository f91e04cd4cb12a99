// ----------------------------------------------------------------------------
// netlist.f: macro models and latency testbench for netlist runs
// ----------------------------------------------------------------------------

sim/models/fakeram_256x64.sv
sim/models/fakeregfile_128x64.sv
tests/latency/lzd_latency_tb.sv

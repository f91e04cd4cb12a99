// ----------------------------------------------------------------------------
// tile.f: macro models and scan testbench of the tile
// ----------------------------------------------------------------------------

sim/models/fakeram_256x64.sv
sim/models/fakeregfile_128x64.sv
tests/scan/lzd_scan_checker.sv
tests/scan/lzd_scan_tile_tb.sv

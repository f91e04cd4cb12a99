// ----------------------------------------------------------------------------
// lane.f: macro model and scan testbench of the lane
// ----------------------------------------------------------------------------

sim/models/fakeregfile_128x64.sv
tests/scan/lzd_scan_checker.sv
tests/scan/lzd_scan_lane_tb.sv

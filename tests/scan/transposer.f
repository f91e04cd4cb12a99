// ----------------------------------------------------------------------------
// transposer.f: scan testbench of the transposer
// ----------------------------------------------------------------------------

tests/scan/lzd_scan_checker.sv
tests/scan/lzd_scan_transposer_tb.sv

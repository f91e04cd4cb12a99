// ----------------------------------------------------------------------------
// lzd_scan_transposer_tb.sv: scan shift through the transposer's chains
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lzd_scan_transposer_tb;

  logic       clk = 1'b0;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  string      chain_file = "build/pnr/lzd_transposer/scan_chains.txt";
  bit         passed;

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  lzd_transposer dut (
    .clk        (clk),
    .rst        (1'b0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rd_phase   (3'd0),
    .rd_valid   (),
    .rd_half    (),
    .rd_row     (),
    .rd_data    (1024'd0),
    .blk_start  (1'b0),
    .blk_slot   (3'd0),
    .blk_tuser  (5'd0),
    .blk_done   (),
    .out_tdata  (),
    .out_tuser  (),
    .out_tlast  (),
    .out_tvalid (),
    .out_tready (1'b0)
  );

  lzd_scan_checker #(
    .CHAINS (4)
  ) scan_check (
    .clk      (clk),
    .ring_clk (1'b0),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    void'($value$plusargs("chains=%s", chain_file));
    scan_check.add_chains(chain_file, 0);
    scan_check.run(passed);
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// lzd_scan_lane_tb.sv: scan shift through the lane's chains
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lzd_scan_lane_tb;

  logic       clk = 1'b0;
  logic       scan_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  string      chain_file = "build/pnr/lzd_lane/scan_chains.txt";
  bit         passed;

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  lzd_lane dut (
    .clk              (clk),
    .rst              (1'b0),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .in_tdata         (64'd0),
    .in_tkeep         (8'd0),
    .in_tuser         (2'd0),
    .in_tlast         (1'b0),
    .in_tvalid        (1'b0),
    .in_tready        (),
    .wr_class         (2'd0),
    .wr_resv          (1'b0),
    .wr_resv_half     (1'b0),
    .wr_valid         (),
    .wr_bank          (),
    .wr_slot          (),
    .wr_row           (),
    .wr_data          (),
    .slot_done        (),
    .slot_done_sel    (),
    .slot_done_size   (),
    .slot_done_error  (),
    .slot_release     (1'b0),
    .slot_release_sel (1'b0),
    .ev_stall         ()
  );

  lzd_scan_checker #(
    .CHAINS (2)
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

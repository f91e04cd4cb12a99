// ----------------------------------------------------------------------------
// lzd_scan_tile_tb.sv: scan shift through every chain of the tile
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lzd_scan_tile_tb;

  logic        clk      = 1'b0;
  logic        ring_clk = 1'b0;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  string       lane_chains       = "build/pnr/lzd_lane/scan_chains.txt";
  string       transposer_chains = "build/pnr/lzd_transposer/scan_chains.txt";
  string       tile_chains       = "build/pnr/lzd_tile/scan_chains.txt";
  bit          passed;

  // Both shift clocks at 100 MHz, the ring clock 3.7 ns behind
  always #5 clk = ~clk;

  initial begin
    #3.7;
    forever #5 ring_clk = ~ring_clk;
  end

  lzd_tile dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .in0_tdata      (64'd0),
    .in0_tkeep      (8'd0),
    .in0_tuser      (2'd0),
    .in0_tlast      (1'b0),
    .in0_tvalid     (1'b0),
    .in0_tready     (),
    .in1_tdata      (64'd0),
    .in1_tkeep      (8'd0),
    .in1_tuser      (2'd0),
    .in1_tlast      (1'b0),
    .in1_tvalid     (1'b0),
    .in1_tready     (),
    .in2_tdata      (64'd0),
    .in2_tkeep      (8'd0),
    .in2_tuser      (2'd0),
    .in2_tlast      (1'b0),
    .in2_tvalid     (1'b0),
    .in2_tready     (),
    .in3_tdata      (64'd0),
    .in3_tkeep      (8'd0),
    .in3_tuser      (2'd0),
    .in3_tlast      (1'b0),
    .in3_tvalid     (1'b0),
    .in3_tready     (),
    .out_tdata      (),
    .out_tuser      (),
    .out_tlast      (),
    .out_tvalid     (),
    .out_tready     (1'b0),
    .ring_in_data   (46'd0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (),
    .ring_out_data  (),
    .ring_out_valid (),
    .ring_out_ready (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  lzd_scan_checker #(
    .CHAINS (16)
  ) scan_check (
    .clk      (clk),
    .ring_clk (ring_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Tile chains 2N and 2N+1 run through lane N, 8 to 11 through the
  // transposer, and the tile's report numbers its own chains 12 to 15
  initial begin
    void'($value$plusargs("lane_chains=%s", lane_chains));
    void'($value$plusargs("transposer_chains=%s", transposer_chains));
    void'($value$plusargs("tile_chains=%s", tile_chains));
    for (int lane = 0; lane < 4; lane++) begin
      scan_check.add_chains(lane_chains, 2 * lane);
    end
    scan_check.add_chains(transposer_chains, 8);
    scan_check.add_chains(tile_chains, 0);
    scan_check.run(passed);
    $finish;
  end

endmodule

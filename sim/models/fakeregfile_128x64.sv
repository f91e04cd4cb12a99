// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv: behavioural model of the 128x64 two-port macro
// ----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // Both clocks come from one source, so an enabled write of the same row
  // at this edge is a collision and the read returns unknown data
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

`ifdef LZD_HIST_READ_PKG
  // Every read is reported by lane and macro, for the testbench. The macro
  // itself is unchanged, and a file list without the package skips this.
  int lane_index;
  int macro_index;

  initial begin
    lane_index  = lzd_hist_read_pkg::index_after($sformatf("%m"), "u_lane");
    macro_index = lzd_hist_read_pkg::index_after($sformatf("%m"), "g_macro");
    lzd_hist_read_pkg::enrol(lane_index, macro_index, $sformatf("%m"));
  end

  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      lzd_hist_read_pkg::note(lane_index, macro_index, raddr_in);
    end
  end
`endif

endmodule

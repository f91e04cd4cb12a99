// ----------------------------------------------------------------------------
// lzd_transposer.sv: transposer partition top
// ----------------------------------------------------------------------------

module lzd_transposer (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,
  input  logic [2:0]    rd_phase,
  output logic          rd_valid,
  output logic          rd_half,
  output logic [7:0]    rd_row,
  input  logic [1023:0] rd_data,
  input  logic          blk_start,
  input  logic [2:0]    blk_slot,
  input  logic [4:0]    blk_tuser,
  output logic          blk_done,
  output logic [255:0]  out_tdata,
  output logic [4:0]    out_tuser,
  output logic          out_tlast,
  output logic          out_tvalid,
  input  logic          out_tready
);

  // Six entries cover a 32-bit pair at full rate plus the requests in
  // flight. The count must stay even, since a pair starts on an even entry.
  localparam int DEPTH      = 6;
  localparam int ENTRY_BITS = $clog2(DEPTH);

  logic                  rst_q;
  logic                  entry_free;
  logic                  capture;
  logic                  group_valid;
  logic                  group_size1;
  logic                  group_size4;
  logic [3:0]            group_rotation;
  logic                  group_high;
  logic                  group_second;
  logic                  group_last;
  logic [ENTRY_BITS-1:0] group_entry;
  logic [4:0]            group_tuser;
  logic [1023:0]         words;
  logic [1023:0]         bus_even;
  logic [1023:0]         bus_odd;

  // Reset register
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Chains are stitched after placement
  assign scan_out = 4'd0;

  lzd_tp_sched #(
    .DEPTH (DEPTH)
  ) u_sched (
    .clk            (clk),
    .rst            (rst_q),
    .rd_phase       (rd_phase),
    .rd_valid       (rd_valid),
    .rd_half        (rd_half),
    .rd_row         (rd_row),
    .blk_start      (blk_start),
    .blk_slot       (blk_slot),
    .blk_tuser      (blk_tuser),
    .blk_done       (blk_done),
    .entry_free     (entry_free),
    .capture        (capture),
    .group_valid    (group_valid),
    .group_size1    (group_size1),
    .group_size4    (group_size4),
    .group_rotation (group_rotation),
    .group_high     (group_high),
    .group_second   (group_second),
    .group_last     (group_last),
    .group_entry    (group_entry),
    .group_tuser    (group_tuser)
  );

  lzd_tp_rotate u_rotate (
    .clk      (clk),
    .capture  (capture),
    .rotation (group_rotation),
    .rd_data  (rd_data),
    .words    (words)
  );

  lzd_tp_unshuffle u_unshuffle (
    .size1    (group_size1),
    .size4    (group_size4),
    .words    (words),
    .bus_even (bus_even),
    .bus_odd  (bus_odd)
  );

  lzd_tp_out #(
    .DEPTH (DEPTH)
  ) u_out (
    .clk          (clk),
    .rst          (rst_q),
    .group_valid  (group_valid),
    .group_size4  (group_size4),
    .group_high   (group_high),
    .group_second (group_second),
    .group_last   (group_last),
    .group_entry  (group_entry),
    .group_tuser  (group_tuser),
    .bus_even     (bus_even),
    .bus_odd      (bus_odd),
    .entry_free   (entry_free),
    .out_tdata    (out_tdata),
    .out_tuser    (out_tuser),
    .out_tlast    (out_tlast),
    .out_tvalid   (out_tvalid),
    .out_tready   (out_tready)
  );

endmodule

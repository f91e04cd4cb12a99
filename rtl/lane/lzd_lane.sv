// ----------------------------------------------------------------------------
// lzd_lane.sv: lane partition, LZ4 block decoder
// ----------------------------------------------------------------------------

module lzd_lane #(
  parameter int IN_DEPTH = 16,
  parameter int WQ_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic [63:0] in_tdata,
  input  logic [7:0]  in_tkeep,
  input  logic [1:0]  in_tuser,
  input  logic        in_tlast,
  input  logic        in_tvalid,
  output logic        in_tready,

  input  logic [1:0]  wr_class,
  input  logic        wr_resv,
  input  logic        wr_resv_half,
  output logic        wr_valid,
  output logic [4:0]  wr_bank,
  output logic        wr_slot,
  output logic [4:0]  wr_row,
  output logic [63:0] wr_data,

  output logic        slot_done,
  output logic        slot_done_sel,
  output logic [1:0]  slot_done_size,
  output logic        slot_done_error,
  input  logic        slot_release,
  input  logic        slot_release_sel,

  output logic        ev_stall
);

  // Chains are stitched after placement
  assign scan_out = 2'b00;

  // ==========================================================================
  // Reset register
  // ==========================================================================

  logic reset;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // ==========================================================================
  // Input FIFO
  // ==========================================================================

  logic        head_valid;
  logic [63:0] head_data;
  logic [3:0]  head_count;
  logic        head_last;
  logic [1:0]  head_user;
  logic        head_pop;

  lzd_lane_infifo #(
    .IN_DEPTH (IN_DEPTH)
  ) u_infifo (
    .clk        (clk),
    .reset_port (rst),
    .reset      (reset),
    .in_tdata   (in_tdata),
    .in_tkeep   (in_tkeep),
    .in_tuser   (in_tuser),
    .in_tlast   (in_tlast),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_count (head_count),
    .head_last  (head_last),
    .head_user  (head_user),
    .pop        (head_pop)
  );

  // ==========================================================================
  // Parser and block checks
  // ==========================================================================

  logic        entry_valid;
  logic        entry_taken;
  logic        entry_first;
  logic [1:0]  entry_size;
  logic [3:0]  entry_lit_count;
  logic [63:0] entry_lit_data;
  logic        entry_run_start;
  logic [13:0] entry_run_length;
  logic        entry_offset_seen;
  logic        entry_match;
  logic [15:0] entry_match_offset;
  logic [13:0] entry_match_length;
  logic        entry_eop;
  logic        entry_eop_legal;
  logic        discard;
  logic        resume;

  lzd_lane_parser u_parser (
    .clk                (clk),
    .reset              (reset),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_count         (head_count),
    .head_last          (head_last),
    .head_user          (head_user),
    .pop                (head_pop),
    .entry_valid        (entry_valid),
    .entry_taken        (entry_taken),
    .entry_first        (entry_first),
    .entry_size         (entry_size),
    .entry_lit_count    (entry_lit_count),
    .entry_lit_data     (entry_lit_data),
    .entry_run_start    (entry_run_start),
    .entry_run_length   (entry_run_length),
    .entry_offset_seen  (entry_offset_seen),
    .entry_match        (entry_match),
    .entry_match_offset (entry_match_offset),
    .entry_match_length (entry_match_length),
    .entry_eop          (entry_eop),
    .entry_eop_legal    (entry_eop_legal),
    .discard            (discard),
    .resume             (resume)
  );

  logic        cmd_valid;
  logic        cmd_ready;
  logic [3:0]  cmd_lit_count;
  logic [63:0] cmd_lit_data;
  logic        cmd_match;
  logic [13:0] cmd_offset;
  logic [13:0] cmd_source;
  logic [13:0] cmd_length;
  logic        cmd_end;
  logic        cmd_error;
  logic [1:0]  cmd_size;

  lzd_lane_err u_err (
    .clk                (clk),
    .reset              (reset),
    .entry_valid        (entry_valid),
    .entry_taken        (entry_taken),
    .entry_first        (entry_first),
    .entry_size         (entry_size),
    .entry_lit_count    (entry_lit_count),
    .entry_lit_data     (entry_lit_data),
    .entry_run_start    (entry_run_start),
    .entry_run_length   (entry_run_length),
    .entry_offset_seen  (entry_offset_seen),
    .entry_match        (entry_match),
    .entry_match_offset (entry_match_offset),
    .entry_match_length (entry_match_length),
    .entry_eop          (entry_eop),
    .entry_eop_legal    (entry_eop_legal),
    .discard            (discard),
    .resume             (resume),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_lit_count      (cmd_lit_count),
    .cmd_lit_data       (cmd_lit_data),
    .cmd_match          (cmd_match),
    .cmd_offset         (cmd_offset),
    .cmd_source         (cmd_source),
    .cmd_length         (cmd_length),
    .cmd_end            (cmd_end),
    .cmd_error          (cmd_error),
    .cmd_size           (cmd_size)
  );

  // ==========================================================================
  // Copy and history
  // ==========================================================================

  logic [7:0]   hist_read_enable;
  logic [55:0]  hist_read_row;
  logic [511:0] hist_read_data;
  logic         hist_write_enable;
  logic [9:0]   hist_write_word;
  logic [63:0]  hist_write_data;

  logic         out_valid;
  logic         out_ready;
  logic         out_word;
  logic [9:0]   out_addr;
  logic [63:0]  out_data;
  logic         out_end;
  logic         out_error;
  logic [1:0]   out_size;

  lzd_lane_copy u_copy (
    .clk               (clk),
    .reset             (reset),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_lit_count     (cmd_lit_count),
    .cmd_lit_data      (cmd_lit_data),
    .cmd_match         (cmd_match),
    .cmd_offset        (cmd_offset),
    .cmd_source        (cmd_source),
    .cmd_length        (cmd_length),
    .cmd_end           (cmd_end),
    .cmd_error         (cmd_error),
    .cmd_size          (cmd_size),
    .hist_read_enable  (hist_read_enable),
    .hist_read_row     (hist_read_row),
    .hist_read_data    (hist_read_data),
    .hist_write_enable (hist_write_enable),
    .hist_write_word   (hist_write_word),
    .hist_write_data   (hist_write_data),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_word          (out_word),
    .out_addr          (out_addr),
    .out_data          (out_data),
    .out_end           (out_end),
    .out_error         (out_error),
    .out_size          (out_size)
  );

  lzd_lane_history u_history (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (hist_write_enable),
    .write_word   (hist_write_word),
    .write_data   (hist_write_data),
    .read_enable  (hist_read_enable),
    .read_row     (hist_read_row),
    .read_data    (hist_read_data)
  );

  // ==========================================================================
  // Write port
  // ==========================================================================

  lzd_lane_wport #(
    .WQ_DEPTH (WQ_DEPTH)
  ) u_wport (
    .clk              (clk),
    .reset            (reset),
    .in_valid         (out_valid),
    .in_ready         (out_ready),
    .in_word          (out_word),
    .in_addr          (out_addr),
    .in_data          (out_data),
    .in_end           (out_end),
    .in_error         (out_error),
    .in_size          (out_size),
    .wr_class         (wr_class),
    .wr_resv          (wr_resv),
    .wr_resv_half     (wr_resv_half),
    .wr_valid         (wr_valid),
    .wr_bank          (wr_bank),
    .wr_slot          (wr_slot),
    .wr_row           (wr_row),
    .wr_data          (wr_data),
    .slot_done        (slot_done),
    .slot_done_sel    (slot_done_sel),
    .slot_done_size   (slot_done_size),
    .slot_done_error  (slot_done_error),
    .slot_release     (slot_release),
    .slot_release_sel (slot_release_sel),
    .ev_stall         (ev_stall)
  );

endmodule

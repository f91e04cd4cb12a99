// ----------------------------------------------------------------------------
// lzd_lane_err.sv: malformed block detection and block end
// ----------------------------------------------------------------------------

module lzd_lane_err (
  input  logic        clk,
  input  logic        reset,

  input  logic        entry_valid,
  output logic        entry_taken,
  input  logic        entry_first,
  input  logic [1:0]  entry_size,
  input  logic [3:0]  entry_lit_count,
  input  logic [63:0] entry_lit_data,
  input  logic        entry_run_start,
  input  logic [13:0] entry_run_length,
  input  logic        entry_offset_seen,
  input  logic        entry_match,
  input  logic [15:0] entry_match_offset,
  input  logic [13:0] entry_match_length,
  input  logic        entry_eop,
  input  logic        entry_eop_legal,

  output logic        discard,
  output logic        resume,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [3:0]  cmd_lit_count,
  output logic [63:0] cmd_lit_data,
  output logic        cmd_match,
  output logic [13:0] cmd_offset,
  output logic [13:0] cmd_source,
  output logic [13:0] cmd_length,
  output logic        cmd_end,
  output logic        cmd_error,
  output logic [1:0]  cmd_size
);

  localparam logic [14:0] BLOCK_BYTES = 15'd8192;

  logic [13:0] position;
  logic        dropping;
  logic [1:0]  size_held;

  logic [1:0]  size;
  logic        size_error;
  logic        lit_error;
  logic        lits_kept;
  logic [14:0] position_lits;
  logic        extra_error;
  logic        match_checked;
  logic        offset_zero_error;
  logic        offset_far_error;
  logic        match_length_error;
  logic        match_kept;
  logic [14:0] position_match;
  logic        end_error;
  logic        short_error;
  logic        error;
  logic        block_end;
  logic        accept_entry;

  logic        out_free;

  assign out_free     = !cmd_valid || cmd_ready;
  assign accept_entry = entry_valid && !dropping && out_free;
  assign entry_taken  = entry_valid && (dropping || out_free);
  assign discard      = dropping;

  // Rules in stream order
  assign size               = entry_first ? entry_size : size_held;
  assign size_error         = entry_first && (entry_size == 2'd3);
  assign lit_error          = !size_error && entry_run_start
                              && (15'(position) + 15'(entry_run_length) > BLOCK_BYTES);
  assign lits_kept          = !size_error && !lit_error;
  assign position_lits      = 15'(position) + (lits_kept ? 15'(entry_lit_count) : 15'd0);
  assign extra_error        = lits_kept && entry_offset_seen && (position_lits == BLOCK_BYTES);
  assign match_checked      = lits_kept && !extra_error && entry_match;
  assign offset_zero_error  = match_checked && (entry_match_offset == 16'd0);
  assign offset_far_error   = match_checked && (17'(entry_match_offset) > 17'(position_lits));
  assign match_length_error = match_checked
                              && (position_lits + 15'(entry_match_length) > BLOCK_BYTES);
  assign match_kept         = match_checked && !offset_zero_error && !offset_far_error
                              && !match_length_error;
  assign position_match     = position_lits + (match_kept ? 15'(entry_match_length) : 15'd0);
  assign end_error          = lits_kept && !extra_error && entry_eop && !entry_eop_legal;
  assign short_error        = lits_kept && !extra_error && entry_eop && entry_eop_legal
                              && (position_match != BLOCK_BYTES);

  assign error = size_error || lit_error || extra_error || offset_zero_error
                 || offset_far_error || match_length_error || end_error || short_error;
  assign block_end = error || entry_eop;

  // Commands to the copy unit
  logic [14:0] source;

  assign source = position_lits - 15'(entry_match_offset);

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid <= 1'b0;
    end else if (out_free) begin
      cmd_valid <= accept_entry
                   && ((lits_kept && entry_lit_count != 4'd0) || match_kept || block_end);
    end
  end

  always_ff @(posedge clk) begin
    if (accept_entry) begin
      cmd_lit_count <= lits_kept ? entry_lit_count : 4'd0;
      cmd_lit_data  <= entry_lit_data;
      cmd_match     <= match_kept;
      cmd_offset    <= entry_match_offset[13:0];
      cmd_source    <= source[13:0];
      cmd_length    <= entry_match_length;
      cmd_end       <= block_end;
      cmd_error     <= error;
      cmd_size      <= (size == 2'd3) ? 2'd0 : size;
    end
  end

  // Block state
  always_ff @(posedge clk) begin
    if (reset) begin
      position <= '0;
      dropping <= 1'b0;
      resume   <= 1'b0;
    end else begin
      resume <= 1'b0;
      if (entry_valid && dropping) begin
        if (entry_eop) begin
          dropping <= 1'b0;
          resume   <= 1'b1;
        end
      end else if (accept_entry) begin
        if (block_end) begin
          position <= '0;
          dropping <= !entry_eop;
          resume   <= entry_eop;
        end else begin
          position <= position_match[13:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_entry && entry_first) begin
      size_held <= entry_size;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// lzd_lane_copy.sv: literal and match copy with output packing
// ----------------------------------------------------------------------------

module lzd_lane_copy (
  input  logic         clk,
  input  logic         reset,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [3:0]   cmd_lit_count,
  input  logic [63:0]  cmd_lit_data,
  input  logic         cmd_match,
  input  logic [13:0]  cmd_offset,
  input  logic [13:0]  cmd_source,
  input  logic [13:0]  cmd_length,
  input  logic         cmd_end,
  input  logic         cmd_error,
  input  logic [1:0]   cmd_size,

  output logic [7:0]   hist_read_enable,
  output logic [55:0]  hist_read_row,
  input  logic [511:0] hist_read_data,
  output logic         hist_write_enable,
  output logic [9:0]   hist_write_word,
  output logic [63:0]  hist_write_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_word,
  output logic [9:0]   out_addr,
  output logic [63:0]  out_data,
  output logic         out_end,
  output logic         out_error,
  output logic [1:0]   out_size
);

  // A word reaches the history two edges after it completes and is read three
  // cycles before its bytes are output, so the history is safe only from 39
  // bytes back. Matches up to 40 bytes back come from the recent window.
  localparam int          WINDOW   = 40;
  localparam logic [13:0] NEAR_MAX = 14'd40;
  localparam int          CMD_DEPTH = 4;

  logic advance;

  // ==========================================================================
  // Command queue
  // ==========================================================================

  logic [3:0]  queue_lit_count [CMD_DEPTH];
  logic [63:0] queue_lit_data  [CMD_DEPTH];
  logic        queue_match     [CMD_DEPTH];
  logic [13:0] queue_offset    [CMD_DEPTH];
  logic [13:0] queue_source    [CMD_DEPTH];
  logic [13:0] queue_length    [CMD_DEPTH];
  logic        queue_end       [CMD_DEPTH];
  logic        queue_error     [CMD_DEPTH];
  logic [1:0]  queue_size      [CMD_DEPTH];
  logic [1:0]  queue_write_ptr;
  logic [1:0]  queue_read_ptr;
  logic [2:0]  queue_fill;
  logic        queue_push;
  logic        queue_pop;

  assign cmd_ready  = (queue_fill != 3'(CMD_DEPTH));
  assign queue_push = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_lit_count[queue_write_ptr] <= cmd_lit_count;
      queue_lit_data[queue_write_ptr]  <= cmd_lit_data;
      queue_match[queue_write_ptr]     <= cmd_match;
      queue_offset[queue_write_ptr]    <= cmd_offset;
      queue_source[queue_write_ptr]    <= cmd_source;
      queue_length[queue_write_ptr]    <= cmd_length;
      queue_end[queue_write_ptr]       <= cmd_end;
      queue_error[queue_write_ptr]     <= cmd_error;
      queue_size[queue_write_ptr]      <= cmd_size;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_fill      <= '0;
    end else begin
      queue_write_ptr <= queue_write_ptr + 2'(queue_push);
      queue_read_ptr  <= queue_read_ptr + 2'(queue_pop);
      queue_fill      <= queue_fill + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // ==========================================================================
  // Issue stage: one chunk of up to 8 bytes per cycle
  // ==========================================================================

  logic        head_valid;
  logic [3:0]  head_lit_count;
  logic [63:0] head_lit_data;
  logic        head_match;
  logic [13:0] head_offset;
  logic [13:0] head_source;
  logic [13:0] head_length;
  logic        head_end;
  logic        head_error;
  logic [1:0]  head_size;

  assign head_valid     = (queue_fill != 3'd0);
  assign head_lit_count = queue_lit_count[queue_read_ptr];
  assign head_lit_data  = queue_lit_data[queue_read_ptr];
  assign head_match     = queue_match[queue_read_ptr];
  assign head_offset    = queue_offset[queue_read_ptr];
  assign head_source    = queue_source[queue_read_ptr];
  assign head_length    = queue_length[queue_read_ptr];
  assign head_end       = queue_end[queue_read_ptr];
  assign head_error     = queue_error[queue_read_ptr];
  assign head_size      = queue_size[queue_read_ptr];

  logic        lit_done;
  logic        match_done;
  logic        match_active;
  logic [13:0] match_left;
  logic [13:0] source_next;
  logic [13:0] issue_pos;

  logic        chunk_valid;
  logic        chunk_lit;
  logic        chunk_near;
  logic        chunk_far;
  logic        chunk_end;
  logic [3:0]  chunk_count;
  logic        more;
  logic [13:0] match_rest;
  logic [13:0] fill_space;
  logic [13:0] source;
  logic        match_phase;

  assign match_rest  = match_active ? match_left : head_length;
  assign fill_space  = 14'd8192 - issue_pos;
  assign source      = match_active ? source_next : head_source;
  assign match_phase = head_match && !match_done;

  always_comb begin
    chunk_valid = 1'b0;
    chunk_lit   = 1'b0;
    chunk_near  = 1'b0;
    chunk_far   = 1'b0;
    chunk_end   = 1'b0;
    chunk_count = '0;
    more        = 1'b0;
    if (head_valid) begin
      if (!lit_done && head_lit_count != 4'd0) begin
        chunk_valid = 1'b1;
        chunk_lit   = 1'b1;
        chunk_count = head_lit_count;
        more        = head_match || head_end;
      end else if (match_phase) begin
        chunk_valid = 1'b1;
        chunk_near  = (head_offset <= NEAR_MAX);
        chunk_far   = (head_offset > NEAR_MAX);
        chunk_count = (match_rest > 14'd8) ? 4'd8 : match_rest[3:0];
        more        = (match_rest > 14'd8) || head_end;
      end else if (head_end) begin
        chunk_valid = 1'b1;
        chunk_end   = (fill_space <= 14'd8);
        chunk_count = (fill_space > 14'd8) ? 4'd8 : fill_space[3:0];
        more        = (fill_space > 14'd8);
      end
    end
  end

  assign queue_pop = advance && head_valid && !more;

  always_ff @(posedge clk) begin
    if (reset) begin
      lit_done     <= 1'b0;
      match_done   <= 1'b0;
      match_active <= 1'b0;
      issue_pos    <= '0;
    end else if (advance) begin
      if (queue_pop) begin
        lit_done     <= 1'b0;
        match_done   <= 1'b0;
        match_active <= 1'b0;
      end else if (chunk_lit) begin
        lit_done <= 1'b1;
      end else if (chunk_near || chunk_far) begin
        match_active <= 1'b1;
        match_done   <= (match_rest <= 14'd8);
      end
      if (chunk_end) begin
        issue_pos <= '0;
      end else begin
        issue_pos <= issue_pos + 14'(chunk_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (chunk_near || chunk_far)) begin
      match_left  <= match_rest - 14'(chunk_count);
      source_next <= source + 14'(chunk_count);
    end
  end

  // Read rows of the two words holding the source bytes
  logic [6:0] source_row;
  logic [2:0] source_macro;
  logic [7:0] read_enable_next;
  logic [55:0] read_row_next;

  assign source_row   = source[12:6];
  assign source_macro = source[5:3];

  // The upper word is read only when the source is unaligned, so that a read
  // never meets the write of the word after the source at the same edge
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      read_row_next[7*m +: 7] = (3'(m) < source_macro) ? source_row + 7'd1 : source_row;
      read_enable_next[m]     = chunk_far
                                && ((3'(m) == source_macro)
                                    || ((3'(m) == source_macro + 3'd1) && (source[2:0] != 3'd0)));
    end
  end

  // ==========================================================================
  // Read stage
  // ==========================================================================

  logic        read_valid;
  logic        read_near;
  logic        read_far;
  logic        read_end;
  logic        read_error;
  logic [1:0]  read_size;
  logic [3:0]  read_count;
  logic [63:0] read_data;
  logic [5:0]  read_offset;
  logic [2:0]  read_macro;
  logic [2:0]  read_rotate;
  logic [7:0]  read_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid  <= 1'b0;
      read_enable <= '0;
    end else if (advance) begin
      read_valid  <= chunk_valid;
      read_enable <= read_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_near     <= chunk_near;
      read_far      <= chunk_far;
      read_end      <= chunk_end;
      read_error    <= head_error;
      read_size     <= head_size;
      read_count    <= chunk_count;
      read_data     <= chunk_lit ? head_lit_data : 64'd0;
      read_offset   <= head_offset[5:0];
      read_macro    <= source_macro;
      read_rotate   <= source[2:0];
      hist_read_row <= read_row_next;
    end
  end

  assign hist_read_enable = advance ? read_enable : 8'd0;

  // ==========================================================================
  // Select stage: history words to bytes, window indices
  // ==========================================================================

  logic        select_valid;
  logic        select_near;
  logic        select_far;
  logic        select_end;
  logic        select_error;
  logic [1:0]  select_size;
  logic [3:0]  select_count;
  logic [63:0] select_data;
  logic [5:0]  select_offset;
  logic [2:0]  select_macro;
  logic [2:0]  select_rotate;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else if (advance) begin
      select_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      select_near   <= read_near;
      select_far    <= read_far;
      select_end    <= read_end;
      select_error  <= read_error;
      select_size   <= read_size;
      select_count  <= read_count;
      select_data   <= read_data;
      select_offset <= read_offset;
      select_macro  <= read_macro;
      select_rotate <= read_rotate;
    end
  end

  logic [63:0] word_low;
  logic [63:0] word_high;
  logic [7:0]  pair_byte [16];
  logic [63:0] history_bytes;
  logic [5:0]  index_next [8];

  always_comb begin
    word_low  = hist_read_data[64*select_macro +: 64];
    word_high = hist_read_data[64*(3'(select_macro + 3'd1)) +: 64];
    for (int i = 0; i < 8; i++) begin
      pair_byte[i]     = word_low[8*i +: 8];
      pair_byte[8 + i] = word_high[8*i +: 8];
    end
    for (int i = 0; i < 8; i++) begin
      history_bytes[8*i +: 8] = pair_byte[4'(select_rotate) + 4'(i)];
    end
  end

  // Offsets below 8 repeat their last bytes within the beat
  function automatic logic [2:0] repeat_step(input int i, input logic [2:0] offset);
    case (offset)
      3'd1:    return 3'd0;
      3'd2:    return 3'(i % 2);
      3'd3:    return 3'(i % 3);
      3'd4:    return 3'(i % 4);
      3'd5:    return 3'(i % 5);
      3'd6:    return 3'(i % 6);
      3'd7:    return 3'(i % 7);
      default: return 3'(i);
    endcase
  endfunction

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (select_offset < 6'd8) begin
        index_next[i] = 6'(WINDOW) - select_offset + 6'(repeat_step(i, select_offset[2:0]));
      end else begin
        index_next[i] = 6'(WINDOW) - select_offset + 6'(i);
      end
    end
  end

  // ==========================================================================
  // Output stage: the one-cycle loop through the recent window
  // ==========================================================================

  logic        out_stage_valid;
  logic        out_stage_near;
  logic        out_stage_end;
  logic        out_stage_error;
  logic [1:0]  out_stage_size;
  logic [3:0]  out_stage_count;
  logic [63:0] out_stage_data;
  logic [5:0]  out_stage_index [8];

  always_ff @(posedge clk) begin
    if (reset) begin
      out_stage_valid <= 1'b0;
    end else if (advance) begin
      out_stage_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_stage_near  <= select_near;
      out_stage_end   <= select_end;
      out_stage_error <= select_error;
      out_stage_size  <= select_size;
      out_stage_count <= select_count;
      out_stage_data  <= select_far ? history_bytes : select_data;
      for (int i = 0; i < 8; i++) begin
        out_stage_index[i] <= index_next[i];
      end
    end
  end

  logic [7:0]  recent      [WINDOW];
  logic [7:0]  recent_next [WINDOW];
  logic [7:0]  out_byte    [8];
  logic [13:0] out_pos;
  logic [13:0] out_pos_sum;
  logic        word_complete;
  logic [2:0]  word_tail;
  logic [63:0] word_bytes;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      out_byte[i] = out_stage_data[8*i +: 8];
      if (out_stage_near) begin
        out_byte[i] = 8'd0;
        for (int j = 0; j < WINDOW; j++) begin
          if (out_stage_index[i] == 6'(j)) begin
            out_byte[i] = recent[j];
          end
        end
      end
    end
    for (int j = 0; j < WINDOW; j++) begin
      recent_next[j] = recent[j];
      for (int n = 1; n <= 8; n++) begin
        if (out_stage_count == 4'(n)) begin
          if (j + n < WINDOW) begin
            recent_next[j] = recent[j + n];
          end else begin
            recent_next[j] = out_byte[j + n - WINDOW];
          end
        end
      end
    end
  end

  // Packing: a completed word sits at a fixed place below the newest bytes
  assign out_pos_sum   = out_pos + 14'(out_stage_count);
  assign word_complete = out_stage_valid && (out_pos_sum[13:3] != out_pos[13:3]);
  assign word_tail     = out_pos_sum[2:0];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      word_bytes[8*b +: 8] = recent_next[WINDOW - 8 - 32'(word_tail) + b];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && out_stage_valid) begin
      for (int j = 0; j < WINDOW; j++) begin
        recent[j] <= recent_next[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_pos           <= '0;
      out_valid         <= 1'b0;
      out_word          <= 1'b0;
      out_end           <= 1'b0;
      hist_write_enable <= 1'b0;
    end else begin
      hist_write_enable <= advance && word_complete;
      if (advance) begin
        out_valid <= word_complete || (out_stage_valid && out_stage_end);
        out_word  <= word_complete;
        out_end   <= out_stage_valid && out_stage_end;
        if (out_stage_valid) begin
          out_pos <= out_stage_end ? 14'd0 : out_pos_sum;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_addr  <= out_pos[12:3];
      out_data  <= word_bytes;
      out_error <= out_stage_error;
      out_size  <= out_stage_size;
    end
  end

  assign hist_write_word = out_addr;
  assign hist_write_data = out_data;

  // The whole pipeline holds while the output word waits for the window
  assign advance = !out_valid || out_ready;

endmodule

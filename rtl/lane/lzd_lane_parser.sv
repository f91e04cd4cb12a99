// ----------------------------------------------------------------------------
// lzd_lane_parser.sv: LZ4 sequence parser over a two-beat window
// ----------------------------------------------------------------------------

module lzd_lane_parser (
  input  logic        clk,
  input  logic        reset,

  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic [3:0]  head_count,
  input  logic        head_last,
  input  logic [1:0]  head_user,
  output logic        pop,

  output logic        entry_valid,
  input  logic        entry_taken,
  output logic        entry_first,
  output logic [1:0]  entry_size,
  output logic [3:0]  entry_lit_count,
  output logic [63:0] entry_lit_data,
  output logic        entry_run_start,
  output logic [13:0] entry_run_length,
  output logic        entry_offset_seen,
  output logic        entry_match,
  output logic [15:0] entry_match_offset,
  output logic [13:0] entry_match_length,
  output logic        entry_eop,
  output logic        entry_eop_legal,

  input  logic        discard,
  input  logic        resume
);

  typedef enum logic [2:0] {
    TOKEN     = 3'd0,
    LIT_EXT   = 3'd1,
    LITERAL   = 3'd2,
    OFFSET    = 3'd3,
    MATCH_EXT = 3'd4,
    DISCARD   = 3'd5,
    FINISHED  = 3'd6
  } state_t;

  localparam logic [13:0] LENGTH_MAX = 14'h3FFF;

  function automatic logic [13:0] add_saturate(input logic [13:0] a, input logic [7:0] b);
    logic [14:0] sum;
    sum = {1'b0, a} + 15'(b);
    return sum[14] ? LENGTH_MAX : sum[13:0];
  endfunction

  // ==========================================================================
  // Window registers
  // ==========================================================================

  logic [63:0] beat_data  [2];
  logic [3:0]  beat_count [2];
  logic        beat_last  [2];
  logic [1:0]  beat_user  [2];
  logic        beat_valid [2];
  logic [3:0]  ptr;

  state_t      state;
  logic [13:0] remaining;
  logic [13:0] accumulator;
  logic [3:0]  match_nibble;
  logic [15:0] offset_held;
  logic        first;
  logic        fresh;
  logic [1:0]  size_held;

  // ==========================================================================
  // Visible bytes
  // ==========================================================================

  logic [7:0] window_byte [16];
  logic [7:0] visible [9];
  logic [3:0] avail_first;
  logic [3:0] avail_second;
  logic [4:0] avail;
  logic       at_end;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      window_byte[i]     = beat_data[0][8*i +: 8];
      window_byte[8 + i] = beat_data[1][8*i +: 8];
    end
    for (int j = 0; j < 9; j++) begin
      visible[j] = window_byte[4'(ptr + 4'(j))];
    end
  end

  assign avail_first  = beat_valid[0] ? (beat_count[0] - ptr) : 4'd0;
  assign avail_second = (beat_valid[0] && !beat_last[0] && beat_valid[1]) ? beat_count[1] : 4'd0;
  assign avail        = 5'(avail_first) + 5'(avail_second);
  assign at_end       = beat_valid[0] && (beat_last[0] || (beat_valid[1] && beat_last[1]));

  // ==========================================================================
  // Sequence decode
  // ==========================================================================

  logic        go;
  logic [4:0]  consume;
  logic        emit;
  logic        finish;
  state_t      state_next;
  logic [13:0] remaining_next;
  logic [13:0] accumulator_next;
  logic [3:0]  match_nibble_next;
  logic [15:0] offset_next;

  logic [3:0]  lit_count;
  logic        lit_from_first;
  logic        run_start;
  logic [13:0] run_length;
  logic        offset_seen;
  logic        match;
  logic [15:0] match_offset;
  logic [13:0] match_length;
  logic        eop;
  logic        eop_legal;

  logic [3:0]  token_lit;
  logic [3:0]  token_match;
  logic [2:0]  offset_index;
  logic [15:0] offset_value;
  logic [13:0] accumulator_sum;
  logic [4:0]  token_need;
  logic [3:0]  extension_lits;
  logic [3:0]  run_lits;
  logic [13:0] extension_remaining;

  assign go          = !entry_valid || entry_taken;
  assign token_lit   = visible[0][7:4];
  assign token_match = visible[0][3:0];
  assign accumulator_sum     = add_saturate(accumulator, visible[0]);

  // Offset follows the token and its literals, or the rest of a run
  always_comb begin
    case (state)
      TOKEN:   offset_index = 3'(token_lit + 4'd1);
      LITERAL: offset_index = remaining[2:0];
      default: offset_index = 3'd0;
    endcase
    offset_value = {visible[4'(offset_index) + 4'd1], visible[4'(offset_index)]};
  end

  assign token_need = (token_lit < 4'd8) ? 5'(token_lit) + 5'd1 : 5'd9;
  assign extension_lits   = (avail > 5'd8) ? 4'd8 : 4'(avail - 5'd1);
  assign run_lits   = (remaining < 14'd8) ? remaining[3:0] : 4'd8;

  // A run long enough to saturate is rejected by the checks, so the rest of
  // the run needs no saturation and the early part of the sum goes first
  assign extension_remaining = accumulator - 14'(extension_lits) + 14'(visible[0]);

  always_comb begin
    consume           = '0;
    emit              = 1'b0;
    finish            = 1'b0;
    state_next        = state;
    remaining_next    = remaining;
    accumulator_next  = accumulator;
    match_nibble_next = match_nibble;
    offset_next       = offset_held;
    lit_count         = '0;
    lit_from_first    = 1'b0;
    run_start         = 1'b0;
    run_length        = '0;
    offset_seen       = 1'b0;
    match             = 1'b0;
    match_offset      = offset_value;
    match_length      = 14'(match_nibble) + 14'd4;
    eop               = 1'b0;
    eop_legal         = 1'b0;

    if (go) begin
      if (discard && state != FINISHED) begin
        consume = avail;
        if (at_end) begin
          emit   = 1'b1;
          finish = 1'b1;
          eop    = 1'b1;
        end else begin
          state_next = DISCARD;
        end
      end else begin
        case (state)

          // Token, and for short runs the literals and offset as well
          TOKEN: begin
            if (avail == 5'd0) begin
              if (at_end) begin
                emit   = 1'b1;
                finish = 1'b1;
                eop    = 1'b1;
              end
            end else if (token_lit == 4'd15) begin
              consume = 5'd1;
              if (at_end && avail == 5'd1) begin
                emit   = 1'b1;
                finish = 1'b1;
                eop    = 1'b1;
              end else begin
                state_next        = LIT_EXT;
                accumulator_next  = 14'd15;
                match_nibble_next = token_match;
              end
            end else if (token_lit <= 4'd6) begin
              if (avail >= 5'(token_lit) + 5'd3) begin
                consume     = 5'(token_lit) + 5'd3;
                emit        = 1'b1;
                run_start   = 1'b1;
                run_length  = 14'(token_lit);
                lit_count   = token_lit;
                offset_seen = 1'b1;
                offset_next = offset_value;
                if (token_match == 4'd15) begin
                  state_next       = MATCH_EXT;
                  accumulator_next = 14'd19;
                end else begin
                  match        = 1'b1;
                  match_length = 14'(token_match) + 14'd4;
                end
              end else if (at_end) begin
                consume     = avail;
                emit        = 1'b1;
                finish      = 1'b1;
                run_start   = 1'b1;
                run_length  = 14'(token_lit);
                lit_count   = (avail > 5'(token_lit)) ? token_lit : 4'(avail - 5'd1);
                eop         = 1'b1;
                eop_legal   = (avail == 5'(token_lit) + 5'd1);
                offset_seen = (avail == 5'(token_lit) + 5'd2);
              end
            end else begin
              if (avail >= token_need) begin
                consume           = token_need;
                emit              = 1'b1;
                run_start         = 1'b1;
                run_length        = 14'(token_lit);
                lit_count         = 4'(token_need - 5'd1);
                remaining_next    = 14'(token_lit) - 14'(token_need - 5'd1);
                match_nibble_next = token_match;
                state_next        = (token_lit == 4'(token_need - 5'd1)) ? OFFSET : LITERAL;
              end else if (at_end) begin
                consume    = avail;
                emit       = 1'b1;
                finish     = 1'b1;
                run_start  = 1'b1;
                run_length = 14'(token_lit);
                lit_count  = 4'(avail - 5'd1);
                eop        = 1'b1;
              end
            end
          end

          // Literal length extension, then the first literals of the run
          LIT_EXT: begin
            if (avail == 5'd0) begin
              if (at_end) begin
                emit   = 1'b1;
                finish = 1'b1;
                eop    = 1'b1;
              end
            end else if (visible[0] == 8'd255) begin
              consume          = 5'd1;
              accumulator_next = accumulator_sum;
            end else begin
              consume        = 5'(extension_lits) + 5'd1;
              emit           = 1'b1;
              run_start      = 1'b1;
              run_length     = accumulator_sum;
              lit_count      = extension_lits;
              remaining_next = extension_remaining;
              if (at_end && avail == 5'(extension_lits) + 5'd1) begin
                finish = 1'b1;
                eop    = 1'b1;
              end else begin
                state_next = LITERAL;
              end
            end
          end

          // Rest of a literal run, with the offset once it fits
          LITERAL: begin
            lit_from_first = 1'b1;
            if (remaining <= 14'd7 && avail >= 5'(remaining) + 5'd2) begin
              consume        = 5'(remaining) + 5'd2;
              emit           = 1'b1;
              lit_count      = remaining[3:0];
              offset_seen    = 1'b1;
              offset_next    = offset_value;
              remaining_next = '0;
              if (match_nibble == 4'd15) begin
                state_next       = MATCH_EXT;
                accumulator_next = 14'd19;
              end else begin
                match      = 1'b1;
                state_next = TOKEN;
              end
            end else if (at_end && avail <= 5'd8 && 14'(avail) <= remaining + 14'd1) begin
              consume     = avail;
              emit        = 1'b1;
              finish      = 1'b1;
              lit_count   = (14'(avail) > remaining) ? remaining[3:0] : avail[3:0];
              eop         = 1'b1;
              eop_legal   = (14'(avail) == remaining);
              offset_seen = (14'(avail) == remaining + 14'd1);
            end else begin
              lit_count      = (5'(run_lits) > avail) ? avail[3:0] : run_lits;
              consume        = 5'(lit_count);
              emit           = (lit_count != 4'd0);
              remaining_next = remaining - 14'(lit_count);
              if (remaining == 14'(lit_count)) begin
                state_next = OFFSET;
              end
            end
          end

          // Offset after a run that ended on its own
          OFFSET: begin
            if (avail >= 5'd2) begin
              consume     = 5'd2;
              emit        = 1'b1;
              offset_seen = 1'b1;
              offset_next = offset_value;
              if (match_nibble == 4'd15) begin
                state_next       = MATCH_EXT;
                accumulator_next = 14'd19;
              end else begin
                match      = 1'b1;
                state_next = TOKEN;
              end
            end else if (at_end) begin
              consume     = avail;
              emit        = 1'b1;
              finish      = 1'b1;
              eop         = 1'b1;
              eop_legal   = (avail == 5'd0);
              offset_seen = (avail == 5'd1);
            end
          end

          // Match length extension
          MATCH_EXT: begin
            if (avail == 5'd0) begin
              if (at_end) begin
                emit   = 1'b1;
                finish = 1'b1;
                eop    = 1'b1;
              end
            end else begin
              consume          = 5'd1;
              accumulator_next = accumulator_sum;
              if (visible[0] != 8'd255) begin
                emit         = 1'b1;
                match        = 1'b1;
                match_offset = offset_held;
                match_length = accumulator_sum;
                state_next   = TOKEN;
              end
            end
          end

          // Rest of a malformed packet
          DISCARD: begin
            consume = avail;
            if (at_end) begin
              emit   = 1'b1;
              finish = 1'b1;
              eop    = 1'b1;
            end
          end

          default: begin
          end

        endcase
      end
      if (finish) begin
        state_next = FINISHED;
      end
    end
  end

  // ==========================================================================
  // Window update
  // ==========================================================================

  logic [4:0] ptr_sum;
  logic [1:0] drop;
  logic [3:0] ptr_next;
  logic       keep_second;
  logic       load_first;
  logic       load_second;
  logic       first_used;
  logic       both_used;

  assign ptr_sum = 5'(ptr) + consume;

  // The beat decisions compare the consumed bytes with the bytes left in
  // each beat, which are known early, to keep the adder off this path
  assign first_used = beat_valid[0] && !beat_last[0] && (consume >= 5'(avail_first));
  assign both_used  = !beat_last[0] && beat_valid[1] && !beat_last[1]
                      && (consume >= 5'(avail_first) + 5'd8);

  // A finished packet leaves the window up to its last beat. Otherwise a last
  // beat stays, so that the end can still be seen with no bytes left.
  always_comb begin
    drop     = 2'd0;
    ptr_next = ptr_sum[3:0];
    if (finish) begin
      drop     = beat_last[0] ? 2'd1 : 2'd2;
      ptr_next = 4'd0;
    end else if (both_used) begin
      drop     = 2'd2;
      ptr_next = 4'd0;
    end else if (first_used) begin
      drop     = 2'd1;
      ptr_next = 4'(ptr_sum - 5'd8);
    end
  end

  assign keep_second = (drop == 2'd0) && beat_valid[1];
  assign load_first  = (drop == 2'd2) || !beat_valid[0] || (drop == 2'd1 && !beat_valid[1]);
  assign load_second = !load_first && !keep_second;
  assign pop         = head_valid && (load_first || load_second);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid[0] <= 1'b0;
      beat_valid[1] <= 1'b0;
      ptr           <= '0;
    end else begin
      ptr <= ptr_next;
      if (load_first) begin
        beat_valid[0] <= head_valid;
        beat_valid[1] <= 1'b0;
      end else if (drop == 2'd1) begin
        beat_valid[0] <= 1'b1;
        beat_valid[1] <= head_valid;
      end else if (!keep_second) begin
        beat_valid[1] <= head_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      beat_data[0]  <= head_data;
      beat_count[0] <= head_count;
      beat_last[0]  <= head_last;
      beat_user[0]  <= head_user;
    end else if (drop == 2'd1) begin
      beat_data[0]  <= beat_data[1];
      beat_count[0] <= beat_count[1];
      beat_last[0]  <= beat_last[1];
      beat_user[0]  <= beat_user[1];
    end
    if (!load_first && !keep_second) begin
      beat_data[1]  <= head_data;
      beat_count[1] <= head_count;
      beat_last[1]  <= head_last;
      beat_user[1]  <= head_user;
    end
  end

  // ==========================================================================
  // Parser state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= TOKEN;
      first <= 1'b1;
      fresh <= 1'b1;
    end else if (state == FINISHED) begin
      if (resume) begin
        state <= TOKEN;
        first <= 1'b1;
        fresh <= 1'b1;
      end
    end else begin
      state <= state_next;
      if (emit) begin
        first <= 1'b0;
      end
      if (consume != 5'd0 || finish) begin
        fresh <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    remaining    <= remaining_next;
    accumulator  <= accumulator_next;
    match_nibble <= match_nibble_next;
    offset_held  <= offset_next;
    if (fresh && beat_valid[0]) begin
      size_held <= beat_user[0];
    end
  end

  // ==========================================================================
  // Entry register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else if (go) begin
      entry_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (go && emit) begin
      entry_first        <= first;
      entry_size         <= fresh ? beat_user[0] : size_held;
      entry_lit_count    <= lit_count;
      entry_run_start    <= run_start;
      entry_run_length   <= run_length;
      entry_offset_seen  <= offset_seen;
      entry_match        <= match;
      entry_match_offset <= match_offset;
      entry_match_length <= match_length;
      entry_eop          <= eop;
      entry_eop_legal    <= eop_legal;
      for (int i = 0; i < 8; i++) begin
        entry_lit_data[8*i +: 8] <= lit_from_first ? visible[i] : visible[i + 1];
      end
    end
  end

endmodule

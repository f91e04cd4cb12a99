// ----------------------------------------------------------------------------
// lzd_lane_wport.sv: write window, bank schedule and slot handshake
// ----------------------------------------------------------------------------

module lzd_lane_wport #(
  parameter int WQ_DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_word,
  input  logic [9:0]  in_addr,
  input  logic [63:0] in_data,
  input  logic        in_end,
  input  logic        in_error,
  input  logic [1:0]  in_size,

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

  // ==========================================================================
  // Bank and row of a word
  // ==========================================================================

  logic [4:0] new_bank;
  logic [4:0] new_row;

  always_comb begin
    logic       half;
    logic [3:0] index;
    logic [4:0] row;
    case (in_size)
      2'd1: begin
        half  = in_addr[0];
        row   = in_addr[5:1];
        index = in_addr[9:6];
      end
      2'd2: begin
        half  = in_addr[9] ^ in_addr[2];
        row   = in_addr[4:0];
        index = in_addr[8:5];
      end
      default: begin
        half  = in_addr[1];
        row   = in_addr[6:2];
        index = {in_addr[9:8], in_addr[0], in_addr[7]};
      end
    endcase
    new_bank = {half, index + row[3:0]};
    new_row  = row;
  end

  // ==========================================================================
  // Write window, oldest entry first
  // ==========================================================================

  logic        entry_valid [WQ_DEPTH];
  logic [63:0] entry_data  [WQ_DEPTH];
  logic [4:0]  entry_bank  [WQ_DEPTH];
  logic [4:0]  entry_row   [WQ_DEPTH];
  logic        entry_slot  [WQ_DEPTH];

  logic [1:0]  class_held;
  logic        resv_held;
  logic        resv_half_held;
  logic        fill_slot;
  logic [1:0]  busy;
  logic        accept;
  logic        insert;

  assign in_ready = !entry_valid[WQ_DEPTH-1];
  assign accept   = in_valid && in_ready;
  assign insert   = accept && in_word;

  always_ff @(posedge clk) begin
    class_held     <= wr_class;
    resv_held      <= wr_resv;
    resv_half_held <= wr_resv_half;
  end

  // Issue choice
  logic [WQ_DEPTH-1:0] eligible;
  logic                pick_valid;
  int                  pick;

  always_comb begin
    pick_valid = 1'b0;
    pick       = 0;
    for (int i = 0; i < WQ_DEPTH; i++) begin
      eligible[i] = entry_valid[i]
                    && !busy[entry_slot[i]]
                    && (entry_bank[i][1:0] == class_held)
                    && !(resv_held && (entry_bank[i][4] == resv_half_held));
    end
    for (int i = WQ_DEPTH - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        pick_valid = 1'b1;
        pick       = i;
      end
    end
  end

  // Close the gap of the issued entry, then append
  logic        shift_valid [WQ_DEPTH];
  logic [63:0] shift_data  [WQ_DEPTH];
  logic [4:0]  shift_bank  [WQ_DEPTH];
  logic [4:0]  shift_row   [WQ_DEPTH];
  logic        shift_slot  [WQ_DEPTH];
  logic        place       [WQ_DEPTH];

  always_comb begin
    for (int i = 0; i < WQ_DEPTH; i++) begin
      if (pick_valid && i >= pick) begin
        if (i + 1 < WQ_DEPTH) begin
          shift_valid[i] = entry_valid[i + 1];
          shift_data[i]  = entry_data[i + 1];
          shift_bank[i]  = entry_bank[i + 1];
          shift_row[i]   = entry_row[i + 1];
          shift_slot[i]  = entry_slot[i + 1];
        end else begin
          shift_valid[i] = 1'b0;
          shift_data[i]  = entry_data[i];
          shift_bank[i]  = entry_bank[i];
          shift_row[i]   = entry_row[i];
          shift_slot[i]  = entry_slot[i];
        end
      end else begin
        shift_valid[i] = entry_valid[i];
        shift_data[i]  = entry_data[i];
        shift_bank[i]  = entry_bank[i];
        shift_row[i]   = entry_row[i];
        shift_slot[i]  = entry_slot[i];
      end
    end
    for (int i = 0; i < WQ_DEPTH; i++) begin
      if (i == 0) begin
        place[i] = insert && !shift_valid[0];
      end else begin
        place[i] = insert && !shift_valid[i] && shift_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WQ_DEPTH; i++) begin
      if (reset) begin
        entry_valid[i] <= 1'b0;
      end else begin
        entry_valid[i] <= shift_valid[i] || place[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WQ_DEPTH; i++) begin
      if (place[i]) begin
        entry_data[i] <= in_data;
        entry_bank[i] <= new_bank;
        entry_row[i]  <= new_row;
        entry_slot[i] <= fill_slot;
      end else begin
        entry_data[i] <= shift_data[i];
        entry_bank[i] <= shift_bank[i];
        entry_row[i]  <= shift_row[i];
        entry_slot[i] <= shift_slot[i];
      end
    end
  end

  // Write request
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      wr_bank <= entry_bank[pick];
      wr_row  <= entry_row[pick];
      wr_slot <= entry_slot[pick];
      wr_data <= entry_data[pick];
    end
  end

  // ==========================================================================
  // Slot handshake
  // ==========================================================================

  logic       release_held;
  logic       release_sel_held;
  logic [1:0] pending;
  logic [1:0] pending_error;
  logic [1:0] pending_size [2];
  logic [1:0] holds_words;
  logic [1:0] can_finish;
  logic       finish_valid;
  logic       finish_slot;

  always_comb begin
    holds_words = 2'b00;
    for (int i = 0; i < WQ_DEPTH; i++) begin
      if (entry_valid[i]) begin
        holds_words[entry_slot[i]] = 1'b1;
      end
    end
  end

  // The older block is the one in the slot now being filled
  assign can_finish   = pending & ~holds_words;
  assign finish_valid = (can_finish != 2'b00);
  assign finish_slot  = can_finish[fill_slot] ? fill_slot : !fill_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_held <= 1'b0;
    end else begin
      release_held <= slot_release;
    end
    release_sel_held <= slot_release_sel;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_slot <= 1'b0;
      pending   <= 2'b00;
      busy      <= 2'b00;
      slot_done <= 1'b0;
      ev_stall  <= 1'b0;
    end else begin
      slot_done <= finish_valid;
      ev_stall  <= in_valid && in_word && !in_ready;
      if (accept && in_end) begin
        fill_slot <= !fill_slot;
      end
      for (int s = 0; s < 2; s++) begin
        if (accept && in_end && fill_slot == 1'(s)) begin
          pending[s] <= 1'b1;
        end else if (finish_valid && finish_slot == 1'(s)) begin
          pending[s] <= 1'b0;
        end
        if (finish_valid && finish_slot == 1'(s)) begin
          busy[s] <= 1'b1;
        end else if (release_held && release_sel_held == 1'(s)) begin
          busy[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && in_end) begin
      pending_error[fill_slot] <= in_error;
      pending_size[fill_slot]  <= in_size;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_valid) begin
      slot_done_sel   <= finish_slot;
      slot_done_error <= pending_error[finish_slot];
      slot_done_size  <= pending_size[finish_slot];
    end
  end

endmodule

// ----------------------------------------------------------------------------
// lzd_slot_ctrl.sv: slot states and output block order
// ----------------------------------------------------------------------------

module lzd_slot_ctrl (
  input  logic            clk,
  input  logic            reset_in,
  input  logic [3:0]      wr_valid,
  input  logic [3:0]      wr_slot,
  input  logic [3:0]      slot_done,
  input  logic [3:0]      slot_done_sel,
  input  logic [3:0][1:0] slot_done_size,
  input  logic [3:0]      slot_done_error,
  output logic [3:0]      slot_release,
  output logic [3:0]      slot_release_sel,
  output logic            blk_start,
  output logic [2:0]      blk_slot,
  output logic [4:0]      blk_tuser,
  input  logic            blk_done
);

  typedef enum logic [1:0] {
    SLOT_FREE    = 2'd0,
    SLOT_FILLING = 2'd1,
    SLOT_FULL    = 2'd2,
    SLOT_READING = 2'd3
  } slot_state_t;

  logic              reset;
  slot_state_t [7:0] state;
  logic [7:0][1:0]   slot_size;
  logic [7:0]        slot_error;

  logic [3:0]        full_delay;
  logic [3:0]        full_valid;
  logic [3:0]        full_sel_delay;
  logic [3:0]        full_sel;
  logic [3:0][1:0]   full_size_delay;
  logic [3:0][1:0]   full_size;
  logic [3:0]        full_error_delay;
  logic [3:0]        full_error;

  logic              free_delay;
  logic              free_valid;
  logic [7:0]        start_block;
  logic [7:0]        free_block;
  logic [1:0]        started;
  logic [1:0]        started_after_done;
  logic [7:0]        start_slot;
  logic [7:0]        free_slot;
  logic [2:0]        start_candidate;
  logic [2:0]        free_candidate;
  logic [7:0]        full;
  logic              start;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // --------------------------------------------------------------------------
  // Message delays
  // --------------------------------------------------------------------------

  // slot_done and blk_done pass the same two registers as the words and
  // requests they follow, so a slot changes state only after its last
  // write or read has reached the banks
  always_ff @(posedge clk) begin
    if (reset) begin
      full_delay <= '0;
      full_valid <= '0;
      free_delay <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      full_delay <= slot_done;
      full_valid <= full_delay;
      free_delay <= blk_done;
      free_valid <= free_delay;
    end
  end

  always_ff @(posedge clk) begin
    full_sel_delay   <= slot_done_sel;
    full_sel         <= full_sel_delay;
    full_size_delay  <= slot_done_size;
    full_size        <= full_size_delay;
    full_error_delay <= slot_done_error;
    full_error       <= full_error_delay;
  end

  // --------------------------------------------------------------------------
  // Output order
  // --------------------------------------------------------------------------

  // The next block to start and the next to free are one-hot in block
  // number mod 8. Block n is lane n mod 4, slot select (n div 4) mod 2.
  function automatic logic [2:0] slot_of(input logic [7:0] block);
    slot_of = 3'd0;
    for (int n = 0; n < 8; n++) begin
      if (block[n]) begin
        slot_of = {2'(n % 4), 1'(n / 4)};
      end
    end
  endfunction

  for (genvar n = 0; n < 8; n++) begin : g_block
    localparam int SLOT = 2 * (n % 4) + n / 4;

    assign start_slot[SLOT] = start_block[n];
    assign free_slot[SLOT]  = free_block[n];
  end

  assign start_candidate = slot_of(start_block);
  assign free_candidate  = slot_of(free_block);

  assign started_after_done = started - 2'(blk_done);
  assign start = |(start_slot & full) & (started_after_done < 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      start_block <= 8'd1;
      free_block  <= 8'd1;
      started     <= 2'd0;
    end else begin
      if (start) begin
        start_block <= {start_block[6:0], start_block[7]};
      end
      if (free_valid) begin
        free_block <= {free_block[6:0], free_block[7]};
      end
      started <= started_after_done + 2'(start);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      blk_start <= 1'b0;
    end else begin
      blk_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      blk_slot  <= start_candidate;
      blk_tuser <= {start_candidate[2:1], slot_error[start_candidate], slot_size[start_candidate]};
    end
  end

  // Release to the lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_release
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_release[lane] <= 1'b0;
      end else begin
        slot_release[lane] <= free_valid & (free_candidate[2:1] == 2'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (free_valid) begin
      slot_release_sel <= {4{free_candidate[0]}};
    end
  end

  // --------------------------------------------------------------------------
  // Slot states
  // --------------------------------------------------------------------------

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    localparam int LANE = slot / 2;
    localparam int SEL  = slot % 2;

    logic first_write;
    logic filled;
    logic freed;
    logic read;

    assign first_write = wr_valid[LANE] & (wr_slot[LANE] == 1'(SEL));
    assign filled      = full_valid[LANE] & (full_sel[LANE] == 1'(SEL));
    assign read        = start & start_slot[slot];
    assign freed       = free_valid & free_slot[slot];
    assign full[slot]  = state[slot] == SLOT_FULL;

    always_ff @(posedge clk) begin
      if (reset) begin
        state[slot] <= SLOT_FREE;
      end else if (freed) begin
        state[slot] <= SLOT_FREE;
      end else if (read) begin
        state[slot] <= SLOT_READING;
      end else if (filled) begin
        state[slot] <= SLOT_FULL;
      end else if (first_write) begin
        state[slot] <= SLOT_FILLING;
      end
    end

    always_ff @(posedge clk) begin
      if (filled) begin
        slot_size[slot]  <= full_size[LANE];
        slot_error[slot] <= full_error[LANE];
      end
    end
  end

`ifndef SYNTHESIS
  // --------------------------------------------------------------------------
  // Simulation checks
  // --------------------------------------------------------------------------

  // A random start leaves at most five random bits in the reset pipeline
  // up to this module's reset register, so the checks arm only after five
  // asserted cycles in a row, which only a real reset gives
  int reset_cycles = 0;
  bit checking     = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_cycles <= 0;
    end else if (reset_cycles < 4) begin
      reset_cycles <= reset_cycles + 1;
    end else begin
      checking <= 1'b1;
    end
  end

  // Messages that the slot's state does not expect
  for (genvar slot = 0; slot < 8; slot++) begin : g_check
    always_ff @(posedge clk) begin
      if (checking && !reset) begin
        if (g_slot[slot].first_write) begin
          assert (state[slot] == SLOT_FREE || state[slot] == SLOT_FILLING)
            else $error("lzd_slot_ctrl: write into slot %0d while it is full or reading", slot);
        end
        if (g_slot[slot].filled) begin
          assert (state[slot] == SLOT_FILLING)
            else $error("lzd_slot_ctrl: slot_done for slot %0d, which is not filling", slot);
        end
        if (g_slot[slot].freed) begin
          assert (state[slot] == SLOT_READING)
            else $error("lzd_slot_ctrl: blk_done for slot %0d, which is not reading", slot);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !reset && blk_done) begin
      assert (started != 2'd0)
        else $error("lzd_slot_ctrl: blk_done with no block started");
    end
  end
`endif

endmodule

// ----------------------------------------------------------------------------
// lzd_tp_sched.sv: block queue, group order and read requests
// ----------------------------------------------------------------------------

module lzd_tp_sched #(
  parameter int DEPTH = 6
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [2:0]               rd_phase,
  output logic                     rd_valid,
  output logic                     rd_half,
  output logic [7:0]               rd_row,
  input  logic                     blk_start,
  input  logic [2:0]               blk_slot,
  input  logic [4:0]               blk_tuser,
  output logic                     blk_done,
  input  logic                     entry_free,
  output logic                     capture,
  output logic                     group_valid,
  output logic                     group_size1,
  output logic                     group_size4,
  output logic [3:0]               group_rotation,
  output logic                     group_high,
  output logic                     group_second,
  output logic                     group_last,
  output logic [$clog2(DEPTH)-1:0] group_entry,
  output logic [4:0]               group_tuser
);

  localparam int ENTRY_BITS = $clog2(DEPTH);
  localparam int ATTR_BITS  = 14 + ENTRY_BITS;
  localparam int LATENCY    = 6;

  // --------------------------------------------------------------------------
  // Block queue
  // --------------------------------------------------------------------------

  logic       head_valid;
  logic [2:0] head_slot;
  logic [4:0] head_tuser;
  logic       next_valid;
  logic [2:0] next_slot;
  logic [4:0] next_tuser;
  logic       head_valid_d;
  logic [2:0] head_slot_d;
  logic [4:0] head_tuser_d;
  logic       next_valid_d;
  logic [2:0] next_slot_d;
  logic [4:0] next_tuser_d;
  logic       finish;

  always_comb begin
    head_valid_d = head_valid;
    head_slot_d  = head_slot;
    head_tuser_d = head_tuser;
    next_valid_d = next_valid;
    next_slot_d  = next_slot;
    next_tuser_d = next_tuser;

    if (finish) begin
      head_valid_d = next_valid;
      head_slot_d  = next_slot;
      head_tuser_d = next_tuser;
      next_valid_d = 1'b0;
    end

    // A third start is dropped, since the top never sends one
    if (blk_start) begin
      if (!head_valid_d) begin
        head_valid_d = 1'b1;
        head_slot_d  = blk_slot;
        head_tuser_d = blk_tuser;
      end else if (!next_valid_d) begin
        next_valid_d = 1'b1;
        next_slot_d  = blk_slot;
        next_tuser_d = blk_tuser;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_d;
      next_valid <= next_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    head_slot  <= head_slot_d;
    head_tuser <= head_tuser_d;
    next_slot  <= next_slot_d;
    next_tuser <= next_tuser_d;
  end

  // --------------------------------------------------------------------------
  // Issue decision
  // --------------------------------------------------------------------------

  logic [2:0]            phase_q;
  logic [5:0]            group;
  logic                  size1;
  logic                  size4;
  logic [ENTRY_BITS:0]   need;
  logic [ENTRY_BITS:0]   advance;
  logic [ENTRY_BITS:0]   returned;
  logic [ENTRY_BITS:0]   held;
  logic [ENTRY_BITS-1:0] alloc_entry;
  logic [ENTRY_BITS:0]   alloc_sum;
  logic                  phase_match;
  logic                  room;
  logic                  issue;

  always_ff @(posedge clk) begin
    phase_q <= rd_phase;
  end

  // Code 3 arrives as 0 and is read as 8-bit
  assign size4 = (head_tuser[1:0] == 2'd2);
  assign size1 = (head_tuser[1:0] == 2'd0) || (head_tuser[1:0] == 2'd3);

  // A 32-bit pair takes both entries at its first group and moves the
  // pointer at its second, so both groups write the same two entries.
  always_comb begin
    if (size4) begin
      need    = group[0] ? (ENTRY_BITS + 1)'(0) : (ENTRY_BITS + 1)'(2);
      advance = group[0] ? (ENTRY_BITS + 1)'(2) : (ENTRY_BITS + 1)'(0);
    end else begin
      need    = (ENTRY_BITS + 1)'(1);
      advance = (ENTRY_BITS + 1)'(1);
    end
  end

  assign phase_match = (phase_q == {group[0], 2'b00});
  assign room        = ((held + need) <= (ENTRY_BITS + 1)'(DEPTH));
  assign issue       = head_valid && phase_match && room;
  assign finish      = issue && (group == 6'd63);

  // Group counter
  always_ff @(posedge clk) begin
    if (rst) begin
      group <= 6'd0;
    end else if (issue) begin
      group <= group + 6'd1;
    end
  end

  // Entry credits
  assign returned = (ENTRY_BITS + 1)'(entry_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else if (issue) begin
      held <= held + need - returned;
    end else begin
      held <= held - returned;
    end
  end

  // Entry pointer
  assign alloc_sum = {1'b0, alloc_entry} + advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_entry <= '0;
    end else if (issue) begin
      if (alloc_sum >= (ENTRY_BITS + 1)'(DEPTH)) begin
        alloc_entry <= ENTRY_BITS'(alloc_sum - (ENTRY_BITS + 1)'(DEPTH));
      end else begin
        alloc_entry <= ENTRY_BITS'(alloc_sum);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  logic [ATTR_BITS-1:0] request_attr;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      blk_done <= 1'b0;
    end else begin
      rd_valid <= issue;
      blk_done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_half <= 1'b0;
      rd_row  <= 8'd0;
    end else if (issue) begin
      rd_half <= group[0];
      rd_row  <= {head_slot, group[5:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_attr <= {head_tuser,
                       alloc_entry,
                       finish,
                       group[0],
                       group[0] ^ group[3],
                       group[4:1],
                       size4,
                       size1};
    end
  end

  // --------------------------------------------------------------------------
  // Attribute pipeline
  // --------------------------------------------------------------------------

  // The read path returns no valid, so every attribute follows its request
  // through the same number of stages as the data.
  logic [LATENCY:0]     valid_pipe;
  logic [ATTR_BITS-1:0] attr_pipe [LATENCY + 1];

  assign valid_pipe[0] = rd_valid;
  assign attr_pipe[0]  = request_attr;

  for (genvar stage = 1; stage <= LATENCY; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_pipe[stage] <= 1'b0;
      end else begin
        valid_pipe[stage] <= valid_pipe[stage - 1];
      end
    end

    always_ff @(posedge clk) begin
      if (valid_pipe[stage - 1]) begin
        attr_pipe[stage] <= attr_pipe[stage - 1];
      end
    end
  end

  assign capture     = valid_pipe[LATENCY - 1];
  assign group_valid = valid_pipe[LATENCY];

  assign {group_tuser,
          group_entry,
          group_last,
          group_second,
          group_high,
          group_rotation,
          group_size4,
          group_size1} = attr_pipe[LATENCY];

endmodule

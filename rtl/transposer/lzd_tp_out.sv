// ----------------------------------------------------------------------------
// lzd_tp_out.sv: output FIFO and AXI4-Stream master
// ----------------------------------------------------------------------------

module lzd_tp_out #(
  parameter int DEPTH = 6
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     group_valid,
  input  logic                     group_size4,
  input  logic                     group_high,
  input  logic                     group_second,
  input  logic                     group_last,
  input  logic [$clog2(DEPTH)-1:0] group_entry,
  input  logic [4:0]               group_tuser,
  input  logic [1023:0]            bus_even,
  input  logic [1023:0]            bus_odd,
  output logic                     entry_free,
  output logic [255:0]             out_tdata,
  output logic [4:0]               out_tuser,
  output logic                     out_tlast,
  output logic                     out_tvalid,
  input  logic                     out_tready
);

  localparam int ENTRY_BITS = $clog2(DEPTH);

  logic [ENTRY_BITS-1:0] read_entry;
  logic [1:0]            read_beat;
  logic [DEPTH-1:0]      entry_valid;
  logic [DEPTH-1:0]      entry_last;
  logic [4:0]            entry_tuser [DEPTH];
  logic [255:0]          entry_beat  [DEPTH][4];
  logic [DEPTH-1:0]      entry_release;
  logic [DEPTH-1:0]      entry_ready;
  logic                  load;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // An entry holds four beats. Each 32-bit element position is split into a
  // low and a high 16-bit half with their own write enables, which lets the
  // two groups of a 32-bit pair fill the same two entries.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    localparam logic [ENTRY_BITS-1:0] INDEX     = ENTRY_BITS'(entry);
    localparam logic [ENTRY_BITS-1:0] PAIR_BASE = ENTRY_BITS'(entry - entry % 2);

    logic [1023:0] source;
    logic [511:0]  source_low;
    logic [511:0]  source_high;
    logic [511:0]  data_low;
    logic [511:0]  data_high;
    logic          whole;
    logic          pair;
    logic          write_low;
    logic          write_high;
    logic          complete;

    if (entry % 2 == 0) begin : g_even
      assign source = bus_even;
    end else begin : g_odd
      assign source = bus_odd;
    end

    for (genvar chunk = 0; chunk < 32; chunk++) begin : g_chunk
      assign source_low[16 * chunk +: 16]  = source[32 * chunk +: 16];
      assign source_high[16 * chunk +: 16] = source[32 * chunk + 16 +: 16];
    end

    // Write enables
    assign whole      = group_valid && !group_size4 && (group_entry == INDEX);
    assign pair       = group_valid && group_size4 && (group_entry == PAIR_BASE);
    assign write_low  = whole || (pair && !group_high);
    assign write_high = whole || (pair && group_high);
    assign complete   = pair && group_second;

    always_ff @(posedge clk) begin
      if (write_low) begin
        data_low <= source_low;
      end
    end

    always_ff @(posedge clk) begin
      if (write_high) begin
        data_high <= source_high;
      end
    end

    always_ff @(posedge clk) begin
      if (whole || complete) begin
        entry_last[entry]  <= group_last && (whole || (entry % 2 == 1));
        entry_tuser[entry] <= group_tuser;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[entry] <= 1'b0;
      end else if (complete || entry_ready[entry]) begin
        entry_valid[entry] <= 1'b1;
      end else if (entry_release[entry]) begin
        entry_valid[entry] <= 1'b0;
      end
    end

    // Beats in output order
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      for (genvar chunk = 0; chunk < 8; chunk++) begin : g_chunk
        localparam int SOURCE = 16 * (8 * beat + chunk);

        assign entry_beat[entry][beat][32 * chunk +: 16]      = data_low[SOURCE +: 16];
        assign entry_beat[entry][beat][32 * chunk + 16 +: 16] = data_high[SOURCE +: 16];
      end
    end

    assign entry_release[entry] = entry_free && (read_entry == INDEX);
  end

  // --------------------------------------------------------------------------
  // Single group delay
  // --------------------------------------------------------------------------

  // A single group becomes readable four cycles after its write, as late as
  // a 32-bit pair does after its first group. Every size then has the same
  // latency, so a change of size leaves no gap in the stream.
  localparam int HOLD = 4;

  logic [HOLD:0]         hold_valid;
  logic [ENTRY_BITS-1:0] hold_entry [HOLD + 1];

  assign hold_valid[0] = group_valid && !group_size4;
  assign hold_entry[0] = group_entry;

  for (genvar stage = 1; stage <= HOLD; stage++) begin : g_hold
    always_ff @(posedge clk) begin
      if (rst) begin
        hold_valid[stage] <= 1'b0;
      end else begin
        hold_valid[stage] <= hold_valid[stage - 1];
      end
    end

    always_ff @(posedge clk) begin
      if (hold_valid[stage - 1]) begin
        hold_entry[stage] <= hold_entry[stage - 1];
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_ready
    assign entry_ready[entry] = hold_valid[HOLD] && (hold_entry[HOLD] == ENTRY_BITS'(entry));
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic         head_valid;
  logic         head_last;
  logic [4:0]   head_tuser;
  logic [255:0] head_data;

  // Head entry select, written as an AND-OR over the entries
  always_comb begin
    head_valid = 1'b0;
    head_last  = 1'b0;
    head_tuser = 5'd0;
    head_data  = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_entry == ENTRY_BITS'(entry)) begin
        head_valid = head_valid | entry_valid[entry];
        head_last  = head_last | entry_last[entry];
        head_tuser = head_tuser | entry_tuser[entry];
        head_data  = head_data | entry_beat[entry][read_beat];
      end
    end
  end

  assign load       = head_valid && (!out_tvalid || out_tready);
  assign entry_free = load && (read_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_entry <= '0;
      read_beat  <= 2'd0;
    end else if (load) begin
      read_beat <= read_beat + 2'd1;
      if (read_beat == 2'd3) begin
        if (read_entry == ENTRY_BITS'(DEPTH - 1)) begin
          read_entry <= '0;
        end else begin
          read_entry <= read_entry + 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      out_tvalid <= 1'b0;
    end else if (load) begin
      out_tvalid <= 1'b1;
    end else if (out_tready) begin
      out_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_tlast <= 1'b0;
      out_tuser <= 5'd0;
    end else if (load) begin
      out_tlast <= head_last && (read_beat == 2'd3);
      out_tuser <= head_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_tdata <= head_data;
    end
  end

endmodule

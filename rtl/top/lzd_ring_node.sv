// ----------------------------------------------------------------------------
// lzd_ring_node.sv: register ring node and core-domain registers
// ----------------------------------------------------------------------------

module lzd_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [45:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  output logic [45:0] ring_out_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  input  logic        clk,
  input  logic        core_reset_in,
  input  logic [3:0]  block_event,
  input  logic [3:0]  error_event,
  input  logic [3:0]  stall_event,
  input  logic        out_block_event
);

  localparam logic [1:0]  KIND_READ        = 2'd0;
  localparam logic [1:0]  KIND_WRITE       = 2'd1;
  localparam logic [1:0]  KIND_READ_REPLY  = 2'd2;
  localparam logic [1:0]  KIND_WRITE_REPLY = 2'd3;

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_SCRATCH     = 8'h01;
  localparam logic [7:0]  ADDR_CONTROL     = 8'h02;
  localparam logic [7:0]  ADDR_ERR_STATUS  = 8'h03;
  localparam logic [7:0]  ADDR_BLOCKS      = 8'h10;
  localparam logic [7:0]  ADDR_OUT_BLOCKS  = 8'h1C;

  localparam logic [3:0]  STATUS_REFUSED   = 4'd1;

  localparam logic [31:0] ID_VALUE         = 32'h4C5A_4432;
  localparam int          COUNTERS         = 13;

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------

  logic [1:0]  in_kind;
  logic [3:0]  in_hops;
  logic [7:0]  in_addr;
  logic [31:0] in_data;
  logic        in_request;
  logic        in_local;
  logic        in_core;
  logic        in_refused;
  logic        accept;
  logic [31:0] local_read;
  logic [45:0] next_frame;

  logic [45:0] frame;
  logic        sending;
  logic        waiting;
  logic        request;
  logic        acknowledge_seen;
  logic [31:0] scratch;
  logic        core_done;
  logic        next_sending;
  logic        next_waiting;
  logic        request_seen;
  logic        acknowledge;
  logic [31:0] read_hold;
  logic        refused_hold;
  logic        crossing_reset;
  logic        core_reset;
  logic        core_reset_seen;

  assign in_kind    = ring_in_data[45:44];
  assign in_hops    = ring_in_data[43:40];
  assign in_addr    = ring_in_data[39:32];
  assign in_data    = ring_in_data[31:0];
  assign in_request = ~in_kind[1];
  assign in_local   = in_request & (in_hops == 4'd0);
  assign in_core    = in_local & ((in_addr == ADDR_CONTROL) | (in_addr == ADDR_ERR_STATUS) |
                                 ((in_addr >= ADDR_BLOCKS) & (in_addr <= ADDR_OUT_BLOCKS)));
  assign in_refused = in_core & core_reset_seen;
  assign accept     = ring_in_ready & ring_in_valid;

  // Ring-domain registers and unlisted addresses answer at once, and so do
  // core registers while the core domain is seen in reset
  always_comb begin
    local_read = 32'd0;
    if (in_addr == ADDR_ID) begin
      local_read = ID_VALUE;
    end else if (in_addr == ADDR_SCRATCH) begin
      local_read = scratch;
    end
  end

  // Reply or forwarded frame
  always_comb begin
    next_frame = ring_in_data;
    if (in_local) begin
      next_frame[45:44] = (in_kind == KIND_READ) ? KIND_READ_REPLY : KIND_WRITE_REPLY;
      if (in_kind == KIND_READ && (!in_core || in_refused)) begin
        next_frame[31:0] = local_read;
      end
      if (in_refused) begin
        next_frame[43:40] = STATUS_REFUSED;
      end
    end else if (in_request) begin
      next_frame[43:40] = in_hops - 4'd1;
    end
  end

  assign core_done    = waiting & request & acknowledge_seen;
  assign next_sending = (accept & (~in_core | in_refused)) | core_done | (sending & ~ring_out_ready);
  assign next_waiting = (accept & in_core & ~in_refused) | (waiting & ~core_done);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_in_ready <= 1'b0;
      sending       <= 1'b0;
      waiting       <= 1'b0;
    end else begin
      ring_in_ready <= ~next_sending & ~next_waiting;
      sending       <= next_sending;
      waiting       <= next_waiting;
    end
  end

  assign ring_out_valid = sending;
  assign ring_out_data  = frame;

  // The core reads address, kind and write data from this register while
  // the request is up, and only the status and data fields change at the
  // reply
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      frame <= next_frame;
    end else if (core_done) begin
      frame[43:40] <= refused_hold ? STATUS_REFUSED : 4'd0;
      if (!frame[44]) begin
        frame[31:0] <= read_hold;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      scratch <= 32'd0;
    end else if (accept && in_local && in_kind == KIND_WRITE && in_addr == ADDR_SCRATCH) begin
      scratch <= in_data;
    end
  end

  // A new request waits for the acknowledge of the last one to fall, also
  // when a ring reset cut that handshake short
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
    end else if (core_done) begin
      request <= 1'b0;
    end else if (waiting && !acknowledge_seen) begin
      request <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  lzd_sync #(
    .STAGES (3)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // The core half of the handshake is reset by the ring reset alone
  lzd_sync #(
    .STAGES (3)
  ) u_ring_reset_sync (
    .clk (clk),
    .d   (ring_reset),
    .q   (crossing_reset)
  );

  lzd_sync #(
    .STAGES (3)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // The ring side refuses new core accesses while the core reset holds
  lzd_sync #(
    .STAGES (3)
  ) u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_reset),
    .q   (core_reset_seen)
  );

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic                    access;
  logic [7:0]              core_addr;
  logic                    core_write;
  logic [1:0]              core_control;
  logic                    clear_write;
  logic                    count_enable;
  logic [31:0]             core_read;
  logic [3:0]              error_clear;
  logic [3:0]              err_status;
  logic [COUNTERS-1:0]     events;
  logic [COUNTERS-1:0][31:0] counters;

  always_ff @(posedge clk) begin
    core_reset <= core_reset_in;
  end

  assign core_addr    = frame[39:32];
  assign core_write   = frame[44];
  assign core_control = frame[1:0];

  // A core reset leaves the handshake alone, so one in flight ends cleanly.
  // A request served during the reset is refused: a read returns 0, and a
  // write is lost because the reset takes precedence in every register.
  assign access = request_seen & ~acknowledge & ~crossing_reset;

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen & (acknowledge | access);
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      refused_hold <= core_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (access && !core_write) begin
      read_hold <= core_reset ? 32'd0 : core_read;
    end
  end

  // Register read
  always_comb begin
    core_read = 32'd0;
    if (core_addr == ADDR_CONTROL) begin
      core_read[0] = count_enable;
    end
    if (core_addr == ADDR_ERR_STATUS) begin
      core_read[3:0] = err_status;
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (core_addr == ADDR_BLOCKS + 8'(index)) begin
        core_read = counters[index];
      end
    end
  end

  // Control. Each counter has its own copy of the reset and of the clear,
  // which is registered to keep the ring-domain address off its paths.
  assign clear_write = access & core_write & (core_addr == ADDR_CONTROL) & core_control[1];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count_enable <= 1'b1;
    end else if (access && core_write && core_addr == ADDR_CONTROL) begin
      count_enable <= core_control[0];
    end
  end

  // Error status. A bit is set by the event that its error counter counts,
  // whether counting is enabled or not, and a set wins over a clear at the
  // same edge.
  assign error_clear = (access & core_write & (core_addr == ADDR_ERR_STATUS)) ? frame[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      err_status <= 4'd0;
    end else begin
      err_status <= events[7:4] | (err_status & ~error_clear);
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      events <= '0;
    end else begin
      events <= {out_block_event, stall_event, error_event, block_event};
    end
  end

  // Each counter counts in two halves, with registered flags for a low half
  // of all ones and for saturation, to keep the carry chain to 16 bits
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic counter_reset;
    logic clear;
    logic increment;
    logic low_top;
    logic full;

    always_ff @(posedge clk) begin
      counter_reset <= core_reset_in;
    end

    always_ff @(posedge clk) begin
      if (counter_reset) begin
        clear <= 1'b0;
      end else begin
        clear <= clear_write;
      end
    end

    assign increment = count_enable & events[index] & ~full;

    always_ff @(posedge clk) begin
      if (counter_reset || clear) begin
        counters[index] <= 32'd0;
        low_top         <= 1'b0;
        full            <= 1'b0;
      end else if (increment) begin
        counters[index][15:0] <= counters[index][15:0] + 16'd1;
        if (low_top) begin
          counters[index][31:16] <= counters[index][31:16] + 16'd1;
        end
        low_top <= counters[index][15:0] == 16'hFFFE;
        full    <= (counters[index][15:0] == 16'hFFFE) & (counters[index][31:16] == 16'hFFFF);
      end
    end
  end

endmodule

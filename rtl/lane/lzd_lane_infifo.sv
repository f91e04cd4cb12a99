// ----------------------------------------------------------------------------
// lzd_lane_infifo.sv: lane input beat FIFO
// ----------------------------------------------------------------------------

module lzd_lane_infifo #(
  parameter int IN_DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset_port,
  input  logic        reset,
  input  logic [63:0] in_tdata,
  input  logic [7:0]  in_tkeep,
  input  logic [1:0]  in_tuser,
  input  logic        in_tlast,
  input  logic        in_tvalid,
  output logic        in_tready,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [3:0]  head_count,
  output logic        head_last,
  output logic [1:0]  head_user,
  input  logic        pop
);

  localparam int PW = $clog2(IN_DEPTH);
  localparam int CW = $clog2(IN_DEPTH + 1);

  logic [63:0]   store_data  [IN_DEPTH];
  logic [3:0]    store_count [IN_DEPTH];
  logic          store_last  [IN_DEPTH];
  logic [1:0]    store_user  [IN_DEPTH];
  logic [PW-1:0] write_ptr;
  logic [PW-1:0] read_ptr;
  logic [CW-1:0] fill;
  logic [CW-1:0] held;
  logic [CW-1:0] held_next;
  logic          push;
  logic          pop_beat;
  logic [3:0]    keep_count;

  logic          port_valid;
  logic [63:0]   port_data;
  logic [3:0]    port_count;
  logic          port_last;
  logic [1:0]    port_user;

  assign push     = in_tvalid && in_tready;
  assign pop_beat = pop && head_valid;

  // Bytes on the beat
  always_comb begin
    keep_count = 4'd8;
    for (int i = 7; i >= 0; i--) begin
      if (!in_tkeep[i]) begin
        keep_count = 4'(i);
      end
    end
    if (!in_tlast) begin
      keep_count = 4'd8;
    end
  end

  // Port register, so that the input delay meets only flip-flops
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      port_data  <= in_tdata;
      port_count <= keep_count;
      port_last  <= in_tlast;
      port_user  <= in_tuser;
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (port_valid) begin
      store_data[write_ptr]  <= port_data;
      store_count[write_ptr] <= port_count;
      store_last[write_ptr]  <= port_last;
      store_user[write_ptr]  <= port_user;
    end
  end

  // Pointers and fill level, with the beat in the port register held too
  assign held_next = held + CW'(push) - CW'(pop_beat);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
      held      <= '0;
    end else begin
      if (port_valid) begin
        write_ptr <= (write_ptr == PW'(IN_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop_beat) begin
        read_ptr <= (read_ptr == PW'(IN_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      fill <= fill + CW'(port_valid) - CW'(pop_beat);
      held <= held_next;
    end
  end

  // Ready looks at the port reset as well, so that it is already low in the
  // first cycle of the registered reset and no beat is taken and then lost
  always_ff @(posedge clk) begin
    in_tready <= !reset_port && !reset && (held_next != CW'(IN_DEPTH));
  end

  // Head of queue
  assign head_valid = (fill != '0);
  assign head_data  = store_data[read_ptr];
  assign head_count = store_count[read_ptr];
  assign head_last  = store_last[read_ptr];
  assign head_user  = store_user[read_ptr];

endmodule

// ----------------------------------------------------------------------------
// lzd_tb_ring.sv: register ring master and frame monitor
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lzd_tb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic [45:0] in_data,
  output logic        in_valid,
  input  logic        in_ready,
  input  logic [45:0] out_data,
  input  logic        out_valid,
  output logic        out_ready
);

  import lzd_tb_pkg::*;

  // ==========================================================================
  // Controls set by the test
  // ==========================================================================

  int ready_percent = 0;
  bit ready_low     = 0;
  bit enabled       = 0;
  bit check_x       = 0;
  int timeout       = 2000;

  // ==========================================================================
  // State and statistics
  // ==========================================================================

  logic [45:0] pending [$];
  record_t     received [$];
  int      outstanding   = 0;
  longint  cycle         = 0;
  longint  accept_cycle  = 0;
  realtime accept_time   = 0.0;
  longint  latency       = 0;
  longint  frames_in     = 0;
  longint  frames_out    = 0;
  bit      refused       = 0;

  logic        held_valid = 1'b0;
  logic [45:0] held_frame;
  int          settle     = 0;
  bit          in_reset   = 1'b0;
  longint      fall_cycle = -1;

  initial begin
    in_data   = '0;
    in_valid  = 1'b0;
    out_ready = 1'b0;
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  always @(posedge ring_clk) begin
    record_t entry;

    cycle++;
    if ($test$plusargs("ring_trace")) begin
      $display("RING %0d: in v%b r%b %h out v%b r%b %h out %0d", cycle, in_valid, in_ready, in_data, out_valid, out_ready, out_data, outstanding);
    end

    if (check_x && $isunknown({in_ready, out_valid})) begin
      fail("ring_in_ready or ring_out_valid is unknown");
    end

    // A ring reset takes effect some cycles after it falls, so the frame
    // rules are not checked until it has settled after the release.
    if (!ring_rst_n) begin
      if (!in_reset) begin
        fall_cycle = cycle;
      end
      in_reset    = 1'b1;
      outstanding = 0;
      held_valid  = 1'b0;
      settle      = RESET_ENTRY_CYCLES + 2;
    end else begin
      in_reset = 1'b0;
      if (settle > 0) begin
        settle--;
      end

      if (settle == 0 && held_valid && (out_valid !== 1'b1 || out_data !== held_frame)) begin
        fail("ring_out_* changed while the frame waited for ring_out_ready");
      end
      held_valid = 1'b0;

      if (settle == 0 && outstanding > 0 && in_ready === 1'b1) begin
        fail("ring_in_ready is high while the node holds a frame");
      end

      if (in_valid && in_ready === 1'b1) begin
        outstanding++;
        frames_in++;
        accept_cycle = cycle;
        accept_time  = $realtime;
        void'(pending.pop_front());
      end

      if (out_valid === 1'b1 && out_ready) begin
        if (outstanding == 0) begin
          if (settle == 0) begin
            fail($sformatf("unexpected frame on ring_out: %s", frame_text(out_data)));
          end
        end else begin
          outstanding--;
        end
        frames_out++;
        entry.value = out_data;
        entry.at    = $realtime;
        entry.cycle = cycle;

        // A frame may still leave until the reset has reached the node
        if (fall_cycle >= 0 && cycle <= fall_cycle + longint'(RESET_ENTRY_CYCLES) + 1) begin
          note($sformatf("frame left as a ring reset took effect: %s", frame_text(out_data)));
        end else begin
          received.push_back(entry);
        end
      end else if (out_valid === 1'b1) begin
        held_valid = 1'b1;
        held_frame = out_data;
      end
    end

    // The ring master sends nothing during a ring reset
    if (!ring_rst_n || pending.size() == 0) begin
      in_valid <= 1'b0;
    end else begin
      in_data  <= pending[0];
      in_valid <= 1'b1;
    end

    out_ready <= enabled && !ready_low && $urandom_range(99) >= ready_percent;
  end

  // ==========================================================================
  // Frame transfers
  // ==========================================================================

  // Frames are presented by the monitor process at rising edges, and the
  // tasks wait on falling edges, so no task drives or samples the tile in a
  // race with its registers.
  task automatic queue(input logic [45:0] value);
    pending.push_back(value);
  endtask

  task automatic wait_taken();
    int waited;

    waited = 0;
    while (pending.size() != 0 && waited < timeout) begin
      @(negedge ring_clk);
      waited++;
    end
    if (pending.size() != 0) begin
      fail($sformatf("ring_in_ready stayed low for %0d cycles: %s", waited, frame_text(pending[0])));
      pending.delete();
    end
  endtask

  task automatic send(input logic [45:0] value);
    queue(value);
    wait_taken();
  endtask

  task automatic receive(output record_t entry, output bit ok);
    int waited;

    waited = 0;
    while (received.size() == 0 && waited < timeout) begin
      @(negedge ring_clk);
      waited++;
    end
    ok = received.size() != 0;
    if (ok) begin
      entry   = received.pop_front();
      latency = entry.cycle - accept_cycle;
    end else begin
      entry.value = 'x;
      entry.at    = $realtime;
      entry.cycle = cycle;
    end
  endtask

  task automatic flush();
    received.delete();
  endtask

  function automatic bit quiet();
    return received.size() == 0 && outstanding == 0;
  endfunction

  // ==========================================================================
  // Register accesses
  // ==========================================================================

  // The status field of a response tells a served access from one that
  // was refused during a core reset, which only core registers may be
  task automatic finish_access(input logic [1:0] kind, input logic [7:0] addr,
                               input logic [31:0] data, output logic [31:0] result,
                               output record_t entry, input refusal_t refusal = MUST_SERVE);
    bit          ok;
    logic [45:0] value;
    logic [45:0] request;

    receive(entry, ok);
    value   = entry.value;
    result  = value[31:0];
    request = frame(kind, 0, addr, data);
    refused = ok && value[43:40] === STATUS_REFUSED;
    if (!ok) begin
      fail($sformatf("no response to %s", frame_text(request)));
      result = 'x;
    end else if (value[45:44] !== {1'b1, kind[0]} || value[39:32] !== addr) begin
      fail($sformatf("response %s to %s", frame_text(value), frame_text(request)));
    end else if (value[43:40] !== STATUS_DONE && value[43:40] !== STATUS_REFUSED) begin
      fail($sformatf("response %s to %s has an undefined status", frame_text(value), frame_text(request)));
    end else if (refused && (refusal == MUST_SERVE || !core_register(addr))) begin
      fail($sformatf("response %s refuses %s", frame_text(value), frame_text(request)));
    end else if (!refused && refusal == MUST_REFUSE) begin
      fail($sformatf("response %s serves %s during a core reset", frame_text(value), frame_text(request)));
    end else if (kind == WRITE_REQUEST && value[31:0] !== data) begin
      fail($sformatf("write response %s does not carry the written data", frame_text(value)));
    end else if (kind == READ_REQUEST && refused && value[31:0] !== 32'd0) begin
      fail($sformatf("refused read response %s carries data", frame_text(value)));
    end
  endtask

  task automatic access(input logic [1:0] kind, input logic [7:0] addr,
                        input logic [31:0] data, output logic [31:0] result,
                        input refusal_t refusal = MUST_SERVE);
    record_t entry;

    send(frame(kind, 4'd0, addr, data));
    finish_access(kind, addr, data, result, entry, refusal);
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] result,
                      input refusal_t refusal = MUST_SERVE);
    access(READ_REQUEST, addr, 32'd0, result, refusal);
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data,
                       input refusal_t refusal = MUST_SERVE);
    logic [31:0] result;

    access(WRITE_REQUEST, addr, data, result, refusal);
  endtask

  // A refused read is judged by finish_access alone
  task automatic expect_read(input logic [7:0] addr, input logic [31:0] value, input string what,
                             input refusal_t refusal = MUST_SERVE);
    logic [31:0] result;

    read(addr, result, refusal);
    if (!refused && result !== value) begin
      fail($sformatf("%s (0x%02h) reads 0x%08h, want 0x%08h", what, addr, result, value));
    end
  endtask

  // A frame for another node: requests lose one hop, responses pass unchanged
  task automatic pass(input logic [45:0] value);
    record_t     entry;
    bit          ok;
    logic [45:0] want;

    want = value;
    if (value[45] == 1'b0) begin
      want[43:40] = value[43:40] - 4'd1;
    end
    send(value);
    receive(entry, ok);
    if (!ok) begin
      fail($sformatf("frame not passed on: %s", frame_text(value)));
    end else if (entry.value !== want) begin
      fail($sformatf("passed frame %s, want %s", frame_text(entry.value), frame_text(want)));
    end
  endtask

endmodule

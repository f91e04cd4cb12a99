// ----------------------------------------------------------------------------
// lzd_tb_sink.sv: output stream slave and beat checker
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lzd_tb_sink #(
  parameter int DEPTH = 1 << 17
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] tdata,
  input  logic [4:0]   tuser,
  input  logic         tlast,
  input  logic         tvalid,
  output logic         tready
);

  import lzd_tb_pkg::*;

  // ==========================================================================
  // Expected beats
  // ==========================================================================

  // Line format: 255:0 tdata, 260:256 tuser, 261 tlast, 263 end mark
  logic [263:0] expected [DEPTH];
  int           count = 0;

  // ==========================================================================
  // Controls set by the test
  // ==========================================================================

  // Ready modes: 0 always high, 1 low at random, 2 long random low periods
  int ready_mode    = 0;
  int ready_percent = 0;
  int low_min       = 1;
  int low_max       = 1;
  int high_min      = 1;
  int high_max      = 1;
  bit enabled       = 0;
  bit check_x       = 0;
  bit check_hold    = 0;

  // ==========================================================================
  // State and statistics
  // ==========================================================================

  int     pointer      = 0;
  int     target       = 0;
  longint beats_seen   = 0;
  longint mismatches   = 0;
  int     bad_block    = -1;
  longint first_cycle  = -1;
  longint last_cycle   = -1;
  longint cycle        = 0;
  longint ready_low    = 0;
  int     period_left  = 0;
  bit     period_high  = 1;

  logic         held_valid = 1'b0;
  logic [261:0] held_beat;
  int           settle     = 0;
  int           mark_beat  = -1;
  longint       mark_cycle = -1;

  task automatic load(input string path);
    int index;

    for (index = count; index < DEPTH; index++) begin
      expected[index] = '0;
    end
    $readmemh(path, expected, count);

    index = count;
    while (index < DEPTH && expected[index][263] !== 1'b1) begin
      if ($isunknown(expected[index])) begin
        fail($sformatf("unreadable line %0d in %s", index - count + 1, path));
        break;
      end
      index++;
    end
    if (index >= DEPTH) begin
      fail($sformatf("%s has no end mark within %0d beats", path, DEPTH));
    end
    if ((index - count) % BLOCK_BEATS != 0) begin
      fail($sformatf("%s holds %0d beats, not whole blocks", path, index - count));
    end
    count = index;
  endtask

  function automatic int blocks();
    return count / BLOCK_BEATS;
  endfunction

  function automatic logic [4:0] block_tuser(input int block);
    return expected[block * BLOCK_BEATS][260:256];
  endfunction

  // Discard an open packet and expect the given beat next
  task automatic restart(input int beat);
    pointer    = beat;
    held_valid = 1'b0;
  endtask

  function automatic bit done();
    return pointer >= target;
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      1: begin
        return $urandom_range(99) >= ready_percent;
      end
      2: begin
        if (period_left == 0) begin
          period_high = !period_high;
          period_left = period_high ? $urandom_range(high_max, high_min)
                                    : $urandom_range(low_max, low_min);
        end
        period_left--;
        return period_high;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  initial begin
    tready = 1'b0;
  end

  // ==========================================================================
  // Beat checker
  // ==========================================================================

  always @(posedge clk) begin
    logic [263:0] want;
    int           block;
    int           beat;
    string        detail;

    cycle++;

    if (check_x) begin
      if ($isunknown(tvalid)) begin
        fail("out_tvalid is unknown");
      end else if (tvalid && $isunknown({tuser, tlast})) begin
        fail("out_tuser or out_tlast is unknown on a valid beat");
      end
    end

    // A core reset abandons the packet some cycles after it falls
    if (!rst_n) begin
      settle = RESET_ENTRY_CYCLES + 2;
    end else if (settle > 0) begin
      settle--;
    end

    if (check_hold && settle == 0 && held_valid) begin
      if (tvalid !== 1'b1) begin
        fail("out_tvalid fell before its beat was taken");
      end else if ({tlast, tuser, tdata} !== held_beat) begin
        fail("out_* changed while the beat waited for out_tready");
      end
    end
    held_valid = 1'b0;

    if (enabled && tvalid === 1'b1 && tready) begin
      block = pointer / BLOCK_BEATS;
      beat  = pointer % BLOCK_BEATS;
      if (pointer >= count) begin
        fail($sformatf("output beat beyond the %0d expected", count));
      end else begin
        want = expected[pointer];
        // Only the first wrong beat of a block is printed
        if (tdata !== want[255:0] || tuser !== want[260:256] || tlast !== want[261]) begin
          mismatches++;
          if (block != bad_block) begin
            bad_block = block;
            detail = (tdata !== want[255:0]) ? ", data differs" : "";
            fail($sformatf("block %0d beat %0d: tuser %h tlast %b, want tuser %h tlast %b%s",
                           block, beat, tuser, tlast, want[260:256], want[261], detail));
            if (tdata !== want[255:0]) begin
              $display("      got  %h", tdata);
              $display("      want %h", want[255:0]);
            end
          end else begin
            fail_again();
          end
        end
      end
      if (first_cycle < 0) begin
        first_cycle = cycle;
      end
      last_cycle = cycle;
      if (pointer == mark_beat) begin
        mark_cycle = cycle;
      end
      beats_seen++;
      pointer++;
    end else if (enabled && tvalid === 1'b1) begin
      held_valid = 1'b1;
      held_beat  = {tlast, tuser, tdata};
    end

    if (!tready) begin
      ready_low++;
    end
    tready <= enabled && next_ready();
  end

endmodule

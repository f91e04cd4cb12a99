// ----------------------------------------------------------------------------
// lzd_tb_reset_watch.sv: checks that handshake outputs rest during reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lzd_tb_reset_watch #(
  parameter int    WIDTH  = 1,
  parameter string DOMAIN = "core"
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] quiet
);

  import lzd_tb_pkg::*;

  // Cycles are counted in rising edges, and a value sampled at edge k was
  // set at edge k-1. The outputs must be low when set at edges F+8 to R+3,
  // where F is the first edge that samples the reset low and R the first
  // that samples it high again. A minimum reset of 8 cycles leaves only
  // four edges in that range, so each output must also be low at least
  // once between F and R+8.
  longint          cycle      = 0;
  longint          fall_cycle = -1;
  longint          rise_cycle = -1;
  bit              in_reset   = 0;
  bit              tracking   = 0;
  logic [WIDTH-1:0] seen_low;
  longint          resets     = 0;
  longint          longest    = 0;

  always @(posedge clk) begin
    longint since_fall;

    cycle++;

    if (!rst_n && !in_reset) begin
      in_reset   = 1;
      tracking   = 1;
      fall_cycle = cycle;
      rise_cycle = -1;
      seen_low   = '0;
      resets++;
    end else if (rst_n && in_reset) begin
      in_reset   = 0;
      rise_cycle = cycle;
      if (cycle - fall_cycle > longest) begin
        longest = cycle - fall_cycle;
      end
    end

    if (tracking) begin
      since_fall = cycle - fall_cycle;
      if (since_fall >= 1) begin
        seen_low = seen_low | ~quiet;
      end
      if (since_fall > longint'(RESET_ENTRY_CYCLES) && (in_reset || cycle <= rise_cycle + longint'(RESET_EXIT_CYCLES))) begin
        for (int i = 0; i < WIDTH; i++) begin
          if (quiet[i] !== 1'b0) begin
            fail($sformatf("%s reset: output %0d is %b %0d cycles after the reset fell",
                           DOMAIN, i, quiet[i], since_fall - 1));
          end
        end
      end
      if (!in_reset && cycle == rise_cycle + longint'(RESET_ENTRY_CYCLES) + 1) begin
        tracking = 0;
        for (int i = 0; i < WIDTH; i++) begin
          if (seen_low[i] !== 1'b1) begin
            fail($sformatf("%s reset: output %0d never fell during the reset", DOMAIN, i));
          end
        end
      end
    end
  end

endmodule

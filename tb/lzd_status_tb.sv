// ----------------------------------------------------------------------------
// lzd_status_tb.sv: tile testbench with probes of ERR_STATUS
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lzd_status_tb;

  import lzd_tb_pkg::*;

  lzd_tile_tb bench ();

  // ==========================================================================
  // Same-edge set and clear
  // ==========================================================================

  // The node's inputs are taken at its own clock edge, before the edge
  // updates any register, so neither the order of processes at the edge
  // nor the ring clock, whose edges stay 50 ps clear, decides the result.
  logic [3:0] race = 4'h0;
  logic [3:0] race_next;

  initial begin
    status_races = 0;
  end

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      race_next[n] = (bench.dut.u_ring_node.core_reset === 1'b0) &&
                     (bench.dut.u_ring_node.events[4 + n] === 1'b1) &&
                     (bench.dut.u_ring_node.error_clear[n] === 1'b1);
    end
  end

  always @(posedge bench.dut.u_ring_node.clk) begin
    for (int n = 0; n < LANES; n++) begin
      if (race[n]) begin
        assert (bench.dut.u_ring_node.err_status[n] === 1'b1)
        else fail($sformatf("lane %0d: ERR_STATUS bit cleared at the edge of its event", n));
      end
      if (race_next[n]) begin
        status_races++;
        note($sformatf("lane %0d event and a clear of its bit at the same core edge", n));
      end
    end
    race <= race_next;
  end

  // ==========================================================================
  // Counter deposit
  // ==========================================================================

  always @(negedge bench.dut.u_ring_node.clk) begin
    if (deposit_index >= 0) begin
      bench.dut.u_ring_node.counters[deposit_index] = deposit_value;
      note($sformatf("counter %0d deposited with 0x%08h", deposit_index, deposit_value));
      deposit_index = -1;
    end
  end

endmodule

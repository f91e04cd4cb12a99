// ----------------------------------------------------------------------------
// lzd_tb_pkg.sv: testbench constants, error count and frame helpers
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package lzd_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_SCRATCH    = 8'h01;
  localparam logic [7:0]  ADDR_CONTROL    = 8'h02;
  localparam logic [7:0]  ADDR_ERR_STATUS = 8'h03;
  localparam logic [7:0]  ADDR_BLOCKS     = 8'h10;
  localparam logic [7:0]  ADDR_ERRORS     = 8'h14;
  localparam logic [7:0]  ADDR_STALLS     = 8'h18;
  localparam logic [7:0]  ADDR_OUT_BLOCKS = 8'h1C;

  localparam logic [31:0] ID_VALUE        = 32'h4C5A_4432;
  localparam logic [31:0] CONTROL_RESET   = 32'h0000_0001;

  localparam logic [1:0]  READ_REQUEST    = 2'd0;
  localparam logic [1:0]  WRITE_REQUEST   = 2'd1;
  localparam logic [1:0]  READ_RESPONSE   = 2'd2;
  localparam logic [1:0]  WRITE_RESPONSE  = 2'd3;

  localparam logic [3:0]  STATUS_DONE     = 4'd0;
  localparam logic [3:0]  STATUS_REFUSED  = 4'd1;

  // Outcomes that a register access may have
  typedef enum int {
    MUST_SERVE,
    MAY_REFUSE,
    MUST_REFUSE
  } refusal_t;

  function automatic bit core_register(input logic [7:0] addr);
    return addr == ADDR_CONTROL || addr == ADDR_ERR_STATUS || (addr >= ADDR_BLOCKS && addr <= ADDR_OUT_BLOCKS);
  endfunction

  // ==========================================================================
  // Reset figures
  // ==========================================================================

  localparam int CORE_RESET_CYCLES   = 8;
  localparam int RING_RESET_CYCLES   = 8;
  localparam int RESET_ENTRY_CYCLES  = 8;
  localparam int RESET_EXIT_CYCLES   = 4;

  // ring_clk cycles after rst_n falls or rises from which the node's view
  // of the core reset is settled
  localparam int CORE_VIEW_CYCLES    = 7;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int BLOCK_BEATS         = 256;
  localparam int LANES               = 4;

  // Write-window stalls per block that the bank schedule may cost a lane
  // writing into a free slot
  localparam int BANK_STALLS         = 1;

  // ==========================================================================
  // Error count
  // ==========================================================================

  int errors   = 0;
  int printed  = 0;
  int finished = 0;

  function automatic void fail(input string message);
    if (finished != 0) begin
      return;
    end
    errors++;
    printed++;
    if (printed <= 40) begin
      $display("ERROR %0t ns: %s", $realtime, message);
    end else if (printed == 41) begin
      $display("ERROR further messages suppressed");
    end
  endfunction

  function automatic void fail_again();
    if (finished == 0) begin
      errors++;
    end
  endfunction

  // ==========================================================================
  // Probe of the ring node
  // ==========================================================================

  // Written by the probe testbench, which wraps this one and reaches into
  // the node. status_races stays -1 without it.
  int          status_races  = -1;
  int          deposit_index = -1;
  logic [31:0] deposit_value = '0;

  function automatic void note(input string message);
    if (finished == 0) begin
      $display("NOTE  %0t ns: %s", $realtime, message);
    end
  endfunction

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  typedef struct {
    logic [45:0] value;
    realtime     at;
    longint      cycle;
  } record_t;

  function automatic logic [45:0] frame(input logic [1:0] kind, input logic [3:0] hops,
                                        input logic [7:0] addr, input logic [31:0] data);
    return {kind, hops, addr, data};
  endfunction

  function automatic string frame_text(input logic [45:0] value);
    return $sformatf("kind %0d hops %0d addr 0x%02h data 0x%08h",
                     value[45:44], value[43:40], value[39:32], value[31:0]);
  endfunction

endpackage

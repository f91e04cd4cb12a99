// ----------------------------------------------------------------------------
// lzd_bank_ram.sv: block buffer bank, one 256x64 single-port macro
// ----------------------------------------------------------------------------

module lzd_bank_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  row,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic bank_clk;

  // Per-access clock
  lzd_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (bank_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

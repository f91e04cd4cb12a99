// ----------------------------------------------------------------------------
// lzd_lane_history.sv: block history in eight two-port macros
// ----------------------------------------------------------------------------

module lzd_lane_history (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [9:0]   write_word,
  input  logic [63:0]  write_data,
  input  logic [7:0]   read_enable,
  input  logic [55:0]  read_row,
  output logic [511:0] read_data
);

  // Word a in macro a mod 8, row a div 8
  for (genvar m = 0; m < 8; m++) begin : g_macro
    lzd_hist_ram u_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .write_enable (write_enable && (write_word[2:0] == 3'(m))),
      .write_row    (write_word[9:3]),
      .write_data   (write_data),
      .read_enable  (read_enable[m]),
      .read_row     (read_row[7*m +: 7]),
      .read_data    (read_data[64*m +: 64])
    );
  end

endmodule

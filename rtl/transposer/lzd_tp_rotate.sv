// ----------------------------------------------------------------------------
// lzd_tp_rotate.sv: read data register and group word rotation
// ----------------------------------------------------------------------------

module lzd_tp_rotate (
  input  logic          clk,
  input  logic          capture,
  input  logic [3:0]    rotation,
  input  logic [1023:0] rd_data,
  output logic [1023:0] words
);

  // Data register
  logic [1023:0] data_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      data_q <= rd_data;
    end
  end

  // Word k of the group comes from pair (k + rotation) mod 16
  logic [1023:0] stage [5];

  assign stage[0] = data_q;

  for (genvar level = 0; level < 4; level++) begin : g_level
    localparam int SHIFT = 64 << level;

    logic [1023:0] turned;

    assign turned           = {stage[level][SHIFT-1:0], stage[level][1023:SHIFT]};
    assign stage[level + 1]   = rotation[level] ? turned : stage[level];
  end

  assign words = stage[4];

endmodule

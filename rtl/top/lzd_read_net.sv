// ----------------------------------------------------------------------------
// lzd_read_net.sv: read request distribution and return registers
// ----------------------------------------------------------------------------

module lzd_read_net (
  input  logic              clk,
  input  logic              reset_in,
  input  logic              rd_valid,
  input  logic              rd_half,
  input  logic [7:0]        rd_row,
  output logic [1023:0]     rd_data,
  output logic              pair_read_valid,
  output logic              pair_read_half,
  output logic [7:0]        pair_read_row,
  input  logic [15:0][63:0] pair_data
);

  logic        reset;
  logic        cluster_valid;
  logic        bank_valid;
  logic [15:0] pair_valid;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // Distribution register
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_read_valid <= 1'b0;
    end else begin
      pair_read_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      pair_read_half <= rd_half;
      pair_read_row  <= rd_row;
    end
  end

  // Valid through cluster, bank read and pair register
  always_ff @(posedge clk) begin
    if (reset) begin
      cluster_valid <= 1'b0;
      bank_valid    <= 1'b0;
      pair_valid    <= '0;
    end else begin
      cluster_valid <= pair_read_valid;
      bank_valid    <= cluster_valid;
      pair_valid    <= {16{bank_valid}};
    end
  end

  // Return register, with one enable copy per pair word to keep the load
  // of each enable small
  for (genvar pair = 0; pair < 16; pair++) begin : g_return
    always_ff @(posedge clk) begin
      if (pair_valid[pair]) begin
        rd_data[64*pair +: 64] <= pair_data[pair];
      end
    end
  end

endmodule

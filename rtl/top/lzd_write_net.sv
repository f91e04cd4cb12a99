// ----------------------------------------------------------------------------
// lzd_write_net.sv: lane write registers and per-pair lane select
// ----------------------------------------------------------------------------

module lzd_write_net (
  input  logic             clk,
  input  logic             reset_in,
  input  logic [3:0]       wr_valid,
  input  logic [3:0][4:0]  wr_bank,
  input  logic [3:0]       wr_slot,
  input  logic [3:0][4:0]  wr_row,
  input  logic [3:0][63:0] wr_data,
  input  logic [15:0][3:0] pair_owner,
  input  logic [15:0][1:0] pair_reserved,
  output logic [15:0][1:0] pair_write_valid,
  output logic [15:0][7:0] pair_write_row,
  output logic [15:0][63:0] pair_write_data
);

  logic              reset;
  logic [3:0][15:0]  edge_pair;
  logic [3:0]        edge_half;
  logic [3:0][7:0]   edge_row;
  logic [3:0][63:0]  edge_data;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // --------------------------------------------------------------------------
  // Edge registers
  // --------------------------------------------------------------------------

  // The pair is decoded here, one cycle ahead of the select, and the lane
  // number becomes the top bits of the bank row
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (reset) begin
        edge_pair[lane] <= '0;
      end else begin
        edge_pair[lane] <= {15'd0, wr_valid[lane]} << wr_bank[lane][3:0];
      end
    end

    always_ff @(posedge clk) begin
      if (wr_valid[lane]) begin
        edge_half[lane] <= wr_bank[lane][4];
        edge_row[lane]  <= {2'(lane), wr_slot[lane], wr_row[lane]};
        edge_data[lane] <= wr_data[lane];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane select
  // --------------------------------------------------------------------------

  // Ownership is one-hot, so the select is an AND-OR of the four lanes
  for (genvar pair = 0; pair < 16; pair++) begin : g_pair
    always_comb begin
      pair_write_valid[pair] = 2'b00;
      pair_write_row[pair]   = 8'd0;
      pair_write_data[pair]  = 64'd0;
      for (int lane = 0; lane < 4; lane++) begin
        pair_write_valid[pair][0] |= pair_owner[pair][lane] & edge_pair[lane][pair] & ~edge_half[lane];
        pair_write_valid[pair][1] |= pair_owner[pair][lane] & edge_pair[lane][pair] & edge_half[lane];
        pair_write_row[pair]      |= {8{pair_owner[pair][lane]}} & edge_row[lane];
        pair_write_data[pair]     |= {64{pair_owner[pair][lane]}} & edge_data[lane];
      end
    end
  end

`ifndef SYNTHESIS
  // --------------------------------------------------------------------------
  // Simulation checks
  // --------------------------------------------------------------------------

  // A random start leaves at most five random bits in the reset pipeline
  // up to this module's reset register, so the checks arm only after five
  // asserted cycles in a row, which only a real reset gives
  int reset_cycles = 0;
  bit checking     = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_cycles <= 0;
    end else if (reset_cycles < 4) begin
      reset_cycles <= reset_cycles + 1;
    end else begin
      checking <= 1'b1;
    end
  end

  // Writes only at banks the lane owns at the edge they reach the banks
  for (genvar lane = 0; lane < 4; lane++) begin : g_check
    always_ff @(posedge clk) begin
      if (checking && !reset) begin
        for (int pair = 0; pair < 16; pair++) begin
          if (edge_pair[lane][pair]) begin
            assert (pair_owner[pair][lane] && !pair_reserved[pair][edge_half[lane]])
              else $error("lzd_write_net: lane %0d writes bank %0d at an edge it does not own", lane, 16 * edge_half[lane] + pair);
          end
        end
      end
    end
  end
`endif

endmodule

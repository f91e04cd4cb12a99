// ----------------------------------------------------------------------------
// lzd_phase.sv: bank schedule phase and its distribution
// ----------------------------------------------------------------------------

module lzd_phase (
  input  logic             clk,
  input  logic             reset_in,
  output logic [3:0][1:0]  lane_class,
  output logic [3:0]       lane_resv,
  output logic [3:0]       lane_resv_half,
  output logic [2:0]       rd_phase,
  output logic [15:0][3:0] pair_owner,
  output logic [15:0][1:0] pair_reserved
);

  // Edge 0 ends the first cycle out of reset. The counter holds the phase
  // of the edge five cycles ahead, and every copy is a fixed number of
  // registers behind it, so all copies agree from that first cycle on.
  localparam logic [2:0] START         = 3'd5;
  localparam logic [2:0] LANE_START    = START - 3'd1;
  localparam logic [2:0] CLUSTER_START = START - 3'd3;
  localparam logic [2:0] PAIR_START    = START - 3'd4;

  function automatic logic [3:0] owner_of(input logic [3:0] pair, input logic [1:0] phase);
    logic [1:0] lane;
    lane = pair[1:0] + phase;
    owner_of = 4'b0001 << lane;
  endfunction

  function automatic logic [1:0] reserved_of(input logic [2:0] phase);
    reserved_of = 2'b00;
    if (phase[1:0] == 2'd0) begin
      reserved_of[phase[2]] = 1'b1;
    end
  endfunction

  logic       reset;
  logic [2:0] edge_count;
  logic [2:0] cluster_phase;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // Edge counter
  always_ff @(posedge clk) begin
    if (reset) begin
      edge_count <= START;
    end else begin
      edge_count <= edge_count + 3'd1;
    end
  end

  // Lanes and transposer, edge four cycles ahead
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_phase <= LANE_START;
    end else begin
      rd_phase <= edge_count;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (reset) begin
        lane_class[lane]     <= 2'(lane) - LANE_START[1:0];
        lane_resv[lane]      <= LANE_START[1:0] == 2'd0;
        lane_resv_half[lane] <= LANE_START[2];
      end else begin
        lane_class[lane]     <= 2'(lane) - edge_count[1:0];
        lane_resv[lane]      <= edge_count[1:0] == 2'd0;
        lane_resv_half[lane] <= edge_count[2];
      end
    end
  end

  // Bank clusters, edge two cycles ahead
  always_ff @(posedge clk) begin
    if (reset) begin
      cluster_phase <= CLUSTER_START;
    end else begin
      cluster_phase <= edge_count - 3'd2;
    end
  end

  // Ownership of the next edge, one copy per pair
  for (genvar pair = 0; pair < 16; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      if (reset) begin
        pair_owner[pair]    <= owner_of(4'(pair), PAIR_START[1:0]);
        pair_reserved[pair] <= reserved_of(PAIR_START);
      end else begin
        pair_owner[pair]    <= owner_of(4'(pair), cluster_phase[1:0]);
        pair_reserved[pair] <= reserved_of(cluster_phase);
      end
    end
  end

endmodule

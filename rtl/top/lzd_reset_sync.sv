// ----------------------------------------------------------------------------
// lzd_reset_sync.sv: reset synchronizer for one clock domain
// ----------------------------------------------------------------------------

module lzd_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic released;

  lzd_sync #(
    .STAGES (3)
  ) u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (released)
  );

  // Neither stage has a reset or an enable, so the domain sees edges
  // during its own reset
  always_ff @(posedge clk) begin
    reset <= ~released;
  end

endmodule

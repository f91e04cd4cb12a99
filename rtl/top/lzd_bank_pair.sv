// ----------------------------------------------------------------------------
// lzd_bank_pair.sv: banks k and 16+k with their cluster registers
// ----------------------------------------------------------------------------

module lzd_bank_pair (
  input  logic        clk,
  input  logic        reset_in,
  input  logic        scan_en,
  input  logic [1:0]  reserved,
  input  logic [1:0]  write_valid,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        read_valid,
  input  logic        read_half,
  input  logic [7:0]  read_row,
  output logic [63:0] pair_data
);

  logic             reset;
  logic [1:0]       take_read;
  logic [1:0]       take_write;
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_row;
  logic [63:0]      bank_data;
  logic [1:0][63:0] read_data;
  logic [1:0]       read_now;
  logic             read_taken;
  logic             read_high;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // --------------------------------------------------------------------------
  // Cluster registers
  // --------------------------------------------------------------------------

  // A reserved half takes only the read, the other half only its owner's write
  for (genvar half = 0; half < 2; half++) begin : g_half
    assign take_read[half]  = reserved[half] & read_valid & (read_half == 1'(half));
    assign take_write[half] = ~reserved[half] & write_valid[half];

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_enable[half] <= 1'b0;
        bank_write[half]  <= 1'b0;
      end else begin
        bank_enable[half] <= take_read[half] | take_write[half];
        bank_write[half]  <= take_write[half];
      end
    end

    always_ff @(posedge clk) begin
      if (take_read[half]) begin
        bank_row[half] <= read_row;
      end else if (take_write[half]) begin
        bank_row[half] <= write_row;
      end
    end

    lzd_bank_ram u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (bank_enable[half]),
      .write_enable (bank_write[half]),
      .row          (bank_row[half]),
      .write_data   (bank_data),
      .read_data    (read_data[half])
    );

    assign read_now[half] = bank_enable[half] & ~bank_write[half];
  end

  // Both banks of a pair always have the same owner, so one word serves both
  always_ff @(posedge clk) begin
    if (|take_write) begin
      bank_data <= write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Half select and pair register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= |read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_now) begin
      read_high <= read_now[1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      pair_data <= read_high ? read_data[1] : read_data[0];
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

  // Reads only at the reserved half
  always_ff @(posedge clk) begin
    if (checking && !reset && read_valid) begin
      assert (reserved[read_half])
        else $error("lzd_bank_pair: read of half %0d at an edge that does not reserve it", read_half);
    end
  end
`endif

endmodule

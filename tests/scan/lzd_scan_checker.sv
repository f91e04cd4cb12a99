// ----------------------------------------------------------------------------
// lzd_scan_checker.sv: shifts a pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lzd_scan_checker #(
  parameter int CHAINS  = 16,
  parameter int PATTERN = 256
) (
  input  logic              clk,
  input  logic              ring_clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Chain records
  // ==========================================================================

  typedef struct {
    bit    known;
    bit    ring;
    int    length;
    bit    inverting;
    string source;
  } chain_t;

  // Bit and int members start at 0, so nothing here needs an initial block,
  // which could run after the testbench has loaded the records
  chain_t chains     [CHAINS];
  int     errors     = 0;
  int     seed       = 1;
  bit     shifting   = 0;
  int     mismatches [CHAINS];
  int     first_bad  [CHAINS];
  int     compared   [CHAINS];

  // Every chain shifts for the whole run
  assign scan_en = 1'b1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $error("%s", message);
    end
  endfunction

  // Reads a scan chain report. Its chain rows hold the index, clock, ports,
  // flop count and inversion; chain i of the report is chain base + i here.
  task automatic add_chains(input string path, input int base);
    int    file;
    string line;
    int    index;
    string clock;
    string port_in;
    string port_out;
    int    flops;
    string inverting;
    int    rows;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    rows = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %s %s %s %d %s", index, clock, port_in, port_out, flops, inverting) == 6) begin
        if (base + index < 0 || base + index >= CHAINS) begin
          fail($sformatf("%s: chain %0d lies outside scan_in[%0d:0]", path, index, CHAINS - 1));
        end else if (chains[base + index].known) begin
          fail($sformatf("%s: chain %0d is recorded twice", path, base + index));
        end else begin
          chains[base + index].known     = 1;
          chains[base + index].ring      = (clock == "ring_clk");
          chains[base + index].length    = flops;
          chains[base + index].inverting = (inverting == "yes");
          chains[base + index].source    = $sformatf("%s chain %0d", path, index);
          if (clock != "clk" && clock != "ring_clk") begin
            fail($sformatf("%s: chain %0d has clock %s", path, index, clock));
          end
        end
        rows++;
      end
    end
    $fclose(file);
    if (rows == 0) begin
      fail($sformatf("%s holds no chain", path));
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Pattern bit t of chain i, pseudo-random so that a chain one flop too
  // short or too long fails about every second compare
  function automatic logic pattern(input int chain, input int t);
    logic [31:0] hash;

    hash = (32'(t) + 32'h9E37_79B9 * 32'(chain + 1)) * 32'h85EB_CA6B ^ 32'(seed) * 32'hC2B2_AE35;
    hash = hash ^ (hash >> 13);
    hash = hash * 32'h27D4_EB2F;
    return hash[17];
  endfunction

  // After e edges of its clock the chain's output holds bit e - length
  task automatic step(input bit ring, input int edges);
    logic expected;

    for (int i = 0; i < CHAINS; i++) begin
      if (chains[i].known && chains[i].ring == ring) begin
        if (edges >= chains[i].length && edges < chains[i].length + PATTERN) begin
          expected = pattern(i, edges - chains[i].length) ^ chains[i].inverting;
          compared[i]++;
          if (scan_out[i] !== expected) begin
            if (mismatches[i] == 0) begin
              first_bad[i] = edges;
            end
            mismatches[i]++;
          end
        end
        scan_in[i] = pattern(i, edges);
      end
    end
  endtask

  int core_edges = 0;
  int ring_edges = 0;

  // Data changes and compares at the falling edge, half a cycle from the
  // rising edge that shifts
  always @(negedge clk) begin
    if (shifting) begin
      step(0, core_edges);
    end
  end

  always @(negedge ring_clk) begin
    if (shifting) begin
      step(1, ring_edges);
    end
  end

  always @(posedge clk) begin
    if (shifting) begin
      core_edges++;
    end
  end

  always @(posedge ring_clk) begin
    if (shifting) begin
      ring_edges++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic string clock_name(input bit ring);
    return ring ? "ring_clk" : "clk     ";
  endfunction

  task automatic run(output bit passed);
    int core_needed;
    int ring_needed;
    int shifted;

    void'($value$plusargs("seed=%d", seed));
    scan_in     = '0;
    core_needed = 0;
    ring_needed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!chains[i].known) begin
        fail($sformatf("scan_in[%0d] has no chain record", i));
      end else if (chains[i].ring && chains[i].length + PATTERN + 1 > ring_needed) begin
        ring_needed = chains[i].length + PATTERN + 1;
      end else if (!chains[i].ring && chains[i].length + PATTERN + 1 > core_needed) begin
        core_needed = chains[i].length + PATTERN + 1;
      end
    end

    @(negedge clk);
    shifting = 1;
    wait (core_edges >= core_needed && ring_edges >= ring_needed);
    shifting = 0;

    shifted = 0;
    $display("chain  clock     flops  inverting  compared  result");
    for (int i = 0; i < CHAINS; i++) begin
      if (chains[i].known) begin
        if (mismatches[i] == 0 && compared[i] == PATTERN) begin
          shifted++;
          $display("%5d  %s  %5d  %s  %8d  shifts", i, clock_name(chains[i].ring),
                   chains[i].length, chains[i].inverting ? "yes      " : "no       ", compared[i]);
        end else begin
          $display("%5d  %s  %5d  %s  %8d  %0d wrong, first at edge %0d", i,
                   clock_name(chains[i].ring), chains[i].length,
                   chains[i].inverting ? "yes      " : "no       ", compared[i], mismatches[i],
                   first_bad[i]);
          fail($sformatf("scan_out[%0d] does not return the pattern of scan_in[%0d] after %0d flops (%s)",
                         i, i, chains[i].length, chains[i].source));
        end
      end
    end
    $display("%0d of %0d chains shift", shifted, CHAINS);
    passed = (errors == 0 && shifted == CHAINS);
    if (!passed && errors == 0) begin
      fail($sformatf("%0d of %0d chains shift", shifted, CHAINS));
    end
    if (passed) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL (%0d errors)", errors);
    end
  endtask

endmodule

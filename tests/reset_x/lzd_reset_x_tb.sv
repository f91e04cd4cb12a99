// ----------------------------------------------------------------------------
// lzd_reset_x_tb.sv: no unknown control output after each reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lzd_reset_x_tb;

  localparam int LANES        = 4;
  localparam int RESET_CYCLES = 8;
  localparam int CORE_OUTPUTS = 26;
  localparam int RING_OUTPUTS = 3;

  // ==========================================================================
  // Clocks, resets and settings
  // ==========================================================================

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic ring_rst_n = 1'b1;

  always #0.5 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // Outputs must be known at every edge from this many cycles of their
  // domain after the first edge that samples the reset high
  int    bound     = 0;
  string mode      = "both";
  string case_name = "workload16";
  int    seed      = 1;

  // ==========================================================================
  // Tile
  // ==========================================================================

  logic [63:0]  in_tdata  [LANES];
  logic [7:0]   in_tkeep  [LANES];
  logic [1:0]   in_tuser  [LANES];
  logic         in_tlast  [LANES];
  logic         in_tvalid [LANES];
  logic         in_tready [LANES];

  logic [255:0] out_tdata;
  logic [4:0]   out_tuser;
  logic         out_tlast;
  logic         out_tvalid;
  logic         out_tready     = 1'b0;

  logic [45:0]  ring_in_data   = '0;
  logic         ring_in_valid  = 1'b0;
  logic         ring_in_ready;
  logic [45:0]  ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b0;

  logic [15:0]  scan_out;

  lzd_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in0_tdata      (in_tdata[0]),
    .in0_tkeep      (in_tkeep[0]),
    .in0_tuser      (in_tuser[0]),
    .in0_tlast      (in_tlast[0]),
    .in0_tvalid     (in_tvalid[0]),
    .in0_tready     (in_tready[0]),
    .in1_tdata      (in_tdata[1]),
    .in1_tkeep      (in_tkeep[1]),
    .in1_tuser      (in_tuser[1]),
    .in1_tlast      (in_tlast[1]),
    .in1_tvalid     (in_tvalid[1]),
    .in1_tready     (in_tready[1]),
    .in2_tdata      (in_tdata[2]),
    .in2_tkeep      (in_tkeep[2]),
    .in2_tuser      (in_tuser[2]),
    .in2_tlast      (in_tlast[2]),
    .in2_tvalid     (in_tvalid[2]),
    .in2_tready     (in_tready[2]),
    .in3_tdata      (in_tdata[3]),
    .in3_tkeep      (in_tkeep[3]),
    .in3_tuser      (in_tuser[3]),
    .in3_tlast      (in_tlast[3]),
    .in3_tvalid     (in_tvalid[3]),
    .in3_tready     (in_tready[3]),
    .out_tdata      (out_tdata),
    .out_tuser      (out_tuser),
    .out_tlast      (out_tlast),
    .out_tvalid     (out_tvalid),
    .out_tready     (out_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Watched outputs
  // ==========================================================================

  // Core bits 0 to 10 are in0..3_tready, out_tvalid, out_tlast and
  // out_tuser, and bits 11 to 25 scan_out[14:0]. Ring bits 0 and 1 are
  // ring_in_ready and ring_out_valid, and bit 2 is scan_out[15].
  logic [CORE_OUTPUTS-1:0] core_outputs;
  logic [RING_OUTPUTS-1:0] ring_outputs;

  assign core_outputs = {scan_out[14:0], out_tuser, out_tlast, out_tvalid,
                         in_tready[3], in_tready[2], in_tready[1], in_tready[0]};
  assign ring_outputs = {scan_out[15], ring_out_valid, ring_in_ready};

  function automatic string output_name(input bit ring, input int bit_index);
    if (ring) begin
      case (bit_index)
        0:       return "ring_in_ready";
        1:       return "ring_out_valid";
        default: return "scan_out[15]";
      endcase
    end
    if (bit_index < 4) begin
      return $sformatf("in%0d_tready", bit_index);
    end
    if (bit_index == 4) begin
      return "out_tvalid";
    end
    if (bit_index == 5) begin
      return "out_tlast";
    end
    if (bit_index < 11) begin
      return $sformatf("out_tuser[%0d]", bit_index - 6);
    end
    return $sformatf("scan_out[%0d]", bit_index - 11);
  endfunction

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $error("%s", message);
    end
  endfunction

  // ==========================================================================
  // Reset watches
  // ==========================================================================

  // Edges are counted in the reset's own clock. The fall is the first edge
  // that samples the reset low, the release the first that samples it high.
  typedef struct {
    bit     watched;
    bit     low;
    longint cycle;
    longint fall;
    longint rise;
    int     resets;
    longint checked;
    longint since   [CORE_OUTPUTS];
    longint unknown [CORE_OUTPUTS];
    longint last    [CORE_OUTPUTS];
  } watch_t;

  watch_t core_watch;
  watch_t ring_watch;

  // Edge from which every bit in [first, last] has stayed known, or -1
  function automatic longint known_since(input watch_t watch, input int first, input int last);
    longint latest;

    latest = 0;
    for (int i = first; i <= last; i++) begin
      if (watch.since[i] < 0) begin
        return -1;
      end
      if (watch.since[i] > latest) begin
        latest = watch.since[i];
      end
    end
    return latest;
  endfunction

  function automatic string known_text(input watch_t watch, input int first, input int last);
    longint since;

    since = known_since(watch, first, last);
    if (since < 0) begin
      return "unknown at the release";
    end
    if (since < watch.fall) begin
      return "known before the fall";
    end
    return $sformatf("known from fall + %0d", since - watch.fall);
  endfunction

  task automatic count_edge(inout watch_t watch, input logic reset_n, input string domain,
                            input int controls, input int outputs);
    watch.cycle++;
    if (!reset_n) begin
      if (!watch.low) begin
        watch.fall = watch.cycle;
      end
      watch.low = 1;
    end else if (watch.low) begin
      watch.low     = 0;
      watch.rise = watch.cycle;
      watch.resets++;
      if (watch.watched) begin
        $display("%s reset %0d: fall at edge %0d, release at %0d, control outputs %s, scan_out %s",
                 domain, watch.resets, watch.fall, watch.rise,
                 known_text(watch, 0, controls - 1), known_text(watch, controls, outputs - 1));
      end
    end
  endtask

  task automatic sample(inout watch_t watch, input logic [CORE_OUTPUTS-1:0] values,
                        input bit ring, input int outputs);
    bit armed;

    armed = watch.watched && watch.resets > 0 && watch.cycle >= watch.rise + bound;
    if (armed) begin
      watch.checked++;
    end
    for (int i = 0; i < outputs; i++) begin
      if ($isunknown(values[i])) begin
        watch.since[i] = -1;
        if (armed) begin
          watch.unknown[i]++;
          watch.last[i] = watch.cycle - watch.rise;
          fail($sformatf("%s is unknown at edge %0d, release + %0d", output_name(ring, i),
                         watch.cycle, watch.cycle - watch.rise));
        end
      end else if (watch.since[i] < 0) begin
        watch.since[i] = watch.cycle;
      end
    end
  endtask

  function automatic void clear_watch(inout watch_t watch);
    watch.watched = 0;
    watch.low     = 0;
    watch.cycle   = 0;
    watch.fall    = -1;
    watch.rise = -1;
    watch.resets  = 0;
    watch.checked = 0;
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      watch.since[i]   = -1;
      watch.unknown[i] = 0;
      watch.last[i]    = 0;
    end
  endfunction

  function automatic void summarize(input watch_t watch, input bit ring, input int outputs,
                                    input string domain);
    for (int i = 0; i < outputs; i++) begin
      if (watch.unknown[i] != 0) begin
        $display("%s unknown at %0d %s edges, the last at release + %0d",
                 output_name(ring, i), watch.unknown[i], domain, watch.last[i]);
      end
    end
    if (watch.checked == 0) begin
      fail($sformatf("no %s edge was checked", domain));
    end
    $display("%s outputs checked at %0d edges from release + %0d", domain, watch.checked, bound);
  endfunction

  always @(posedge clk) begin
    count_edge(core_watch, rst_n, "core", 11, CORE_OUTPUTS);
  end

  always @(posedge ring_clk) begin
    count_edge(ring_watch, ring_rst_n, "ring", 2, RING_OUTPUTS);
  end

  // Settled values, half a cycle after each rising edge
  always @(negedge clk) begin
    sample(core_watch, core_outputs, 0, CORE_OUTPUTS);
  end

  always @(negedge ring_clk) begin
    sample(ring_watch, CORE_OUTPUTS'(ring_outputs), 1, RING_OUTPUTS);
  end

  // ==========================================================================
  // Lane sources
  // ==========================================================================

  // The tile's outputs change at the rising edge in a netlist without
  // delays, so the sources and the sink see them as sampled half a cycle
  // earlier
  logic ready_seen [LANES];
  logic valid_seen = 1'b0;

  always @(negedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      ready_seen[n] = in_tready[n];
    end
    valid_seen = out_tvalid;
  end

  bit     core_traffic = 0;
  longint beats_out    = 0;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    longint sent;
    longint packets;
    logic   mid;
    longint stalls;
    longint longest;
    longint first;
    longint ready;

    lzd_tb_source #(
      .LANE (n)
    ) source (
      .clk            (clk),
      .rst_n          (rst_n),
      .tdata          (in_tdata[n]),
      .tkeep          (in_tkeep[n]),
      .tuser          (in_tuser[n]),
      .tlast          (in_tlast[n]),
      .tvalid         (in_tvalid[n]),
      .tready         (ready_seen[n]),
      .running        (core_traffic),
      .packet_limit   (1000),
      .beat_limit     (32'h7FFF_FFFF),
      .gap_percent    (10),
      .garble         (1'b0),
      .beats_sent     (sent),
      .packets_sent   (packets),
      .mid_packet     (mid),
      .stall_cycles   (stalls),
      .longest_stall  (longest),
      .first_transfer (first),
      .first_ready    (ready)
    );
  end

  always @(posedge clk) begin
    if (rst_n && core_traffic) begin
      if (valid_seen === 1'b1 && out_tready) begin
        beats_out++;
      end
      out_tready <= ($urandom_range(99) >= 20);
    end
  end

  // The DMA engine restarts every stream at a packet boundary after rst_n,
  // and from the first packet once a case has run out
  task automatic restart_lanes();
    for (int n = 0; n < LANES; n++) begin
      restart_lane(n);
    end
  endtask

  task automatic restart_lane(input int n);
    case (n)
      0: g_lane[0].source.restart(g_lane[0].source.packet % g_lane[0].source.packets());
      1: g_lane[1].source.restart(g_lane[1].source.packet % g_lane[1].source.packets());
      2: g_lane[2].source.restart(g_lane[2].source.packet % g_lane[2].source.packets());
      default: g_lane[3].source.restart(g_lane[3].source.packet % g_lane[3].source.packets());
    endcase
  endtask

  // ==========================================================================
  // Ring master
  // ==========================================================================

  // Core registers only where the core domain has been reset, since an
  // access to them waits for it
  bit          ring_traffic    = 0;
  bit          core_access     = 0;
  logic        ring_ready_seen = 1'b0;
  int          frame_number    = 0;
  longint      frames_out      = 0;

  always @(negedge ring_clk) begin
    ring_ready_seen = ring_in_ready;
    if (ring_out_valid === 1'b1 && ring_out_ready) begin
      frames_out++;
    end
  end

  function automatic logic [45:0] next_frame(input int number, input bit core);
    logic [7:0] core_addresses [6] = '{8'h02, 8'h10, 8'h13, 8'h15, 8'h1A, 8'h1C};

    case (number % 4)
      0:       return {2'd0, 4'd0, 8'h00, 32'd0};
      1:       return {2'd1, 4'd0, 8'h01, 32'(number * 32'h0101_0101)};
      2:       return {2'd0, 4'd0, 8'h01, 32'd0};
      default: begin
        if (core) begin
          return {2'd0, 4'd0, core_addresses[(number / 4) % 6], 32'd0};
        end
        return {2'd0, 4'd3, 8'h40, 32'(number)};
      end
    endcase
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_traffic) begin
      ring_in_valid <= 1'b0;
    end else begin
      if (ring_in_valid && ring_ready_seen === 1'b1) begin
        frame_number++;
        ring_in_valid <= 1'b0;
      end
      if ((!ring_in_valid || ring_ready_seen === 1'b1) && $urandom_range(99) < 40) begin
        ring_in_data  <= next_frame(frame_number, core_access);
        ring_in_valid <= 1'b1;
      end
    end
    ring_out_ready <= ($urandom_range(99) >= 30);
  end

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  task automatic core_reset();
    @(posedge clk);
    #0.1 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
    restart_lanes();
  endtask

  task automatic ring_reset();
    @(posedge ring_clk);
    #0.1 ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #0.1 ring_rst_n = 1'b1;
  endtask

  // Both fall in one clk cycle; each is held for its own minimum
  task automatic both_resets();
    @(posedge ring_clk);
    @(posedge clk);
    #0.1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #0.1 rst_n = 1'b1;
        restart_lanes();
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        #0.1 ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic traffic(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("bound=%d", bound));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clear_watch(core_watch);
    clear_watch(ring_watch);

    g_lane[0].source.load($sformatf("tests/cases/%s/lane0.hex", case_name));
    g_lane[1].source.load($sformatf("tests/cases/%s/lane1.hex", case_name));
    g_lane[2].source.load($sformatf("tests/cases/%s/lane2.hex", case_name));
    g_lane[3].source.load($sformatf("tests/cases/%s/lane3.hex", case_name));

    // Everything starts unknown; the first reset comes after a few edges
    repeat (5) @(posedge ring_clk);

    case (mode)
      "core": begin
        core_watch.watched = 1;
        core_reset();
        core_traffic = 1;
        traffic(3000);
        core_reset();
        traffic(3000);
      end
      "ring": begin
        ring_watch.watched = 1;
        ring_reset();
        ring_traffic = 1;
        traffic(1500);
        ring_reset();
        traffic(1500);
      end
      "both": begin
        core_watch.watched = 1;
        ring_watch.watched = 1;
        both_resets();
        core_traffic = 1;
        ring_traffic = 1;
        core_access  = 1;
        traffic(3000);
        core_reset();
        traffic(2000);
        ring_reset();
        traffic(2000);
        both_resets();
        traffic(3000);
      end
      default: begin
        fail($sformatf("unknown mode %s", mode));
      end
    endcase

    if (core_watch.watched) begin
      summarize(core_watch, 0, CORE_OUTPUTS, "clk");
      if (beats_out == 0) begin
        fail("no output beat in the run");
      end
    end
    if (ring_watch.watched) begin
      summarize(ring_watch, 1, RING_OUTPUTS, "ring_clk");
      if (frames_out == 0) begin
        fail("no ring frame in the run");
      end
    end
    $display("%0d output beats, %0d ring frames, %0d clk cycles", beats_out, frames_out, core_watch.cycle);
    if (errors == 0) begin
      $display("RESET X PASS (%s)", mode);
    end else begin
      $display("RESET X FAIL (%s, %0d errors)", mode, errors);
    end
    $finish;
  end

endmodule

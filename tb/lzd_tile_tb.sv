// ----------------------------------------------------------------------------
// lzd_tile_tb.sv: self-checking top-level testbench of the tile
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lzd_tile_tb;

  import lzd_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns      = 1.0;
  real  ring_period_ns = 5.0;
  real  ring_phase_ns  = 0.0;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  // ==========================================================================
  // Tile ports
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
  logic         out_tready;

  logic [45:0]  ring_in_data;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [45:0]  ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_ready;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Lane sources
  // ==========================================================================

  logic   lane_running [LANES];
  int     lane_limit   [LANES];
  int     lane_pause   [LANES];
  int     lane_gap     [LANES];
  logic   lane_garble  [LANES];
  longint lane_beats   [LANES];
  longint lane_packets [LANES];
  logic   lane_mid     [LANES];
  longint lane_stalls  [LANES];
  longint lane_longest [LANES];
  longint lane_first   [LANES];
  longint lane_ready   [LANES];
  bit     far_armed = 0;

  for (genvar n = 0; n < LANES; n++) begin : lane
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
      .tready         (in_tready[n]),
      .running        (lane_running[n]),
      .packet_limit   (lane_limit[n]),
      .beat_limit     (lane_pause[n]),
      .gap_percent    (lane_gap[n]),
      .garble         (lane_garble[n]),
      .beats_sent     (lane_beats[n]),
      .packets_sent   (lane_packets[n]),
      .mid_packet     (lane_mid[n]),
      .stall_cycles   (lane_stalls[n]),
      .longest_stall  (lane_longest[n]),
      .first_transfer (lane_first[n]),
      .first_ready    (lane_ready[n])
    );

    // History reads of far matches. Every read of the lane's history macros
    // must be the next far chunk of its packets: the word holding the
    // chunk's first source byte, and the next word only when that byte is
    // not on a word boundary (word A in macro A mod 8, row A div 8).
    int     far_packet = 0;
    int     far_source [$];
    longint far_reads  = 0;

    // Queues the chunks of the next packets that have started
    function automatic void far_fill();
      while (far_source.size() == 0 && far_packet <= lane[n].source.packet
             && far_packet < lane[n].source.packets()) begin
        lane[n].source.far_chunks(far_packet);
        foreach (lane[n].source.far_queue[i]) begin
          far_source.push_back(lane[n].source.far_queue[i]);
        end
        far_packet++;
      end
    endfunction

    function automatic void far_restart(input int packet);
      far_packet = packet;
      far_source.delete();
    endfunction

    function automatic void far_check(input logic [7:0] mask, input logic [6:0] row [8]);
      int         first;
      int         word;
      logic [7:0] want;
      logic [6:0] want_row [8];

      far_fill();
      if (far_source.size() == 0) begin
        fail($sformatf("lane %0d reads history macros %08b with no far chunk due (packet %0d)",
                       n, mask, far_packet - 1));
        return;
      end
      first = far_source.pop_front();
      word  = first / 8;
      want  = 8'(1) << (word % 8);
      want_row[word % 8] = 7'(word / 8);
      if (first % 8 != 0) begin
        want |= 8'(1) << ((word + 1) % 8);
        want_row[(word + 1) % 8] = 7'((word + 1) / 8);
      end
      far_reads++;
      if (mask != want) begin
        fail($sformatf("lane %0d far chunk %0d from byte %0d of packet %0d reads macros %08b, want %08b",
                       n, far_reads, first, far_packet - 1, mask, want));
        return;
      end
      for (int m = 0; m < 8; m++) begin
        if (want[m] && row[m] != want_row[m]) begin
          fail($sformatf("lane %0d far chunk %0d from byte %0d reads row %0d of macro %0d, want %0d",
                         n, far_reads, first, row[m], m, want_row[m]));
        end
      end
    endfunction

    function automatic void far_finish();
      far_fill();
      if (far_source.size() != 0) begin
        fail($sformatf("lane %0d: %0d far chunks never read, the first from byte %0d of packet %0d",
                       n, far_source.size(), far_source[0], far_packet - 1));
      end
      $display("NOTE  lane %0d: %0d far chunks read", n, far_reads);
    endfunction

    // Input pause before a given beat of a packet
    function automatic void pause_at(input int packet, input int beat);
      lane_pause[n] = lane[n].source.first_beat(packet) + beat;
    endfunction

    function automatic bit paused();
      return lane[n].source.pointer >= lane_pause[n] && !in_tvalid[n];
    endfunction

    // Reads reach the models at the rising edge and are collected at the
    // falling edge, one cycle at a time
    always @(negedge clk) begin
      logic [7:0] mask;
      logic [6:0] row [8];

      lzd_hist_read_pkg::collect(n, mask, row);
      if (far_armed && mask != 8'd0) begin
        far_check(mask, row);
      end
    end
  end

  // Every macro must report, or the far check would pass on no reads at all
  function automatic void far_enrolled();
    if (lzd_hist_read_pkg::strays != 0) begin
      fail($sformatf("history macro %s names no lane and macro", lzd_hist_read_pkg::stray));
    end
    if (lzd_hist_read_pkg::enrolled != '1) begin
      fail($sformatf("history macros reporting reads: %032b, want all 32", lzd_hist_read_pkg::enrolled));
    end
    if (lzd_hist_read_pkg::repeats != 0) begin
      fail($sformatf("%0d history macro reads at an edge that had read it already",
                     lzd_hist_read_pkg::repeats));
    end
  endfunction

  // ==========================================================================
  // Output sink, ring master and reset watches
  // ==========================================================================

  lzd_tb_sink sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (out_tdata),
    .tuser  (out_tuser),
    .tlast  (out_tlast),
    .tvalid (out_tvalid),
    .tready (out_tready)
  );

  lzd_tb_ring ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_data    (ring_in_data),
    .in_valid   (ring_in_valid),
    .in_ready   (ring_in_ready),
    .out_data   (ring_out_data),
    .out_valid  (ring_out_valid),
    .out_ready  (ring_out_ready)
  );

  lzd_tb_reset_watch #(
    .WIDTH  (5),
    .DOMAIN ("core")
  ) core_watch (
    .clk   (clk),
    .rst_n (rst_n),
    .quiet ({out_tvalid, in_tready[3], in_tready[2], in_tready[1], in_tready[0]})
  );

  lzd_tb_reset_watch #(
    .WIDTH  (2),
    .DOMAIN ("ring")
  ) ring_watch (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .quiet ({ring_out_valid, ring_in_ready})
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string  test         = "";
  string  case_root    = "tests/cases";
  int     seed         = 1;
  longint cycle        = 0;
  longint progress     = 0;
  longint idle_cycles  = 0;
  longint cycle_limit  = 400_000;
  bit     check_x      = 0;
  int     lane_packet_count = 0;

  localparam longint WATCHDOG_CYCLES = 40_000;
  localparam int     NO_PAUSE        = 32'h7FFF_FFFF;

  // Expected counters since the last core reset or clear
  int     count_from_block = 0;
  longint release_cycle    = 0;
  realtime release_time    = 0.0;

  logic [45:0] first_frame;
  bit          first_frame_set = 0;

  // ==========================================================================
  // Clock generation
  // ==========================================================================

  bit clocks_ready = 0;

  initial begin
    wait (clocks_ready);
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    wait (clocks_ready);
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  // ==========================================================================
  // Unknown control outputs and watchdog
  // ==========================================================================

  always @(posedge clk) begin
    longint now;

    cycle++;

    if (check_x) begin
      for (int n = 0; n < LANES; n++) begin
        if ($isunknown(in_tready[n])) begin
          fail($sformatf("in%0d_tready is unknown", n));
        end
      end
      if ($isunknown(out_tlast)) begin
        fail("out_tlast is unknown");
      end
    end

    now = sink.beats_seen + ring.frames_out;
    for (int n = 0; n < LANES; n++) begin
      now += lane_beats[n];
    end
    if (now != progress) begin
      progress    = now;
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end

    if (idle_cycles > WATCHDOG_CYCLES || cycle > cycle_limit) begin
      $display("ERROR %0t ns: watchdog after %0d cycles, %0d without progress (%0d of %0d output beats)",
               $realtime, cycle, idle_cycles, sink.pointer, sink.target);
      report_lanes();
      $display("BENCH FAIL");
      finished = 1;
      $finish;
    end
  end

  // ==========================================================================
  // Case loading and stream control
  // ==========================================================================

  task automatic load_case(input string name);
    string      directory;
    int         first_block;
    logic [4:0] tuser;

    directory   = {case_root, "/", name};
    first_block = sink.blocks();
    lane[0].source.load({directory, "/lane0.hex"});
    lane[1].source.load({directory, "/lane1.hex"});
    lane[2].source.load({directory, "/lane2.hex"});
    lane[3].source.load({directory, "/lane3.hex"});
    sink.load({directory, "/out.hex"});

    lane_packet_count = lane[0].source.packets();
    if (lane[1].source.packets() != lane_packet_count ||
        lane[2].source.packets() != lane_packet_count ||
        lane[3].source.packets() != lane_packet_count ||
        sink.blocks() != LANES * lane_packet_count) begin
      fail($sformatf("case %s: lanes hold %0d, %0d, %0d, %0d packets and out.hex %0d blocks",
                     name, lane[0].source.packets(), lane[1].source.packets(),
                     lane[2].source.packets(), lane[3].source.packets(), sink.blocks()));
    end
    for (int block = first_block; block < sink.blocks(); block++) begin
      tuser = sink.block_tuser(block);
      if (int'(tuser[4:3]) != block % LANES) begin
        fail($sformatf("case %s: block %0d names source lane %0d", name, block, tuser[4:3]));
      end
    end
    $display("NOTE  case %s: %0d blocks, %0d packets a lane in all", name, sink.blocks() - first_block,
             lane_packet_count);
  endtask

  task automatic restart_lanes(input int packet);
    lane[0].far_restart(packet);
    lane[1].far_restart(packet);
    lane[2].far_restart(packet);
    lane[3].far_restart(packet);
    lane[0].source.restart(packet);
    lane[1].source.restart(packet);
    lane[2].source.restart(packet);
    lane[3].source.restart(packet);
  endtask

  task automatic start_lanes(input int limit, input int gap);
    for (int n = 0; n < LANES; n++) begin
      lane_limit[n]   = limit;
      lane_gap[n]     = gap;
      lane_running[n] = 1'b1;
    end
  endtask

  task automatic wait_output(input int beats);
    sink.target = beats;
    while (sink.pointer < beats) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic report_lanes();
    for (int n = 0; n < LANES; n++) begin
      $display("NOTE  lane %0d: %0d beats, %0d packets, %0d stall cycles, longest %0d",
               n, lane_beats[n], lane_packets[n], lane_stalls[n], lane_longest[n]);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Outputs are judged only once the reset has reached them, because a
  // netlist may start from any state.
  task automatic power_up(input int core_cycles, input int ring_cycles);
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        @(negedge clk);
        rst_n        = 1'b1;
        sink.enabled = 1'b1;
        far_armed    = 1'b1;
        lzd_hist_read_pkg::repeats = 0;
        repeat (RESET_EXIT_CYCLES + 1) @(negedge clk);
        check_x         = 1;
        sink.check_x    = 1;
        sink.check_hold = 1;
      end
      begin
        repeat (ring_cycles) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n   = 1'b1;
        ring.enabled = 1'b1;
        repeat (RESET_EXIT_CYCLES + 1) @(negedge ring_clk);
        ring.check_x = 1;
      end
    join
  endtask

  // Resets are asserted at a falling edge of clk or ring_clk, which never
  // meets an edge of the other clock. The streams restart at a packet
  // boundary, and the output checker moves to the new blocks only after the
  // last beats that may have left before the reset acted are past.
  task automatic core_reset_hold(input int cycles, input int packet);
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    restart_lanes(packet);
    rst_n         = 1'b1;
    release_cycle = cycle;
    release_time  = $realtime;
    @(negedge clk);
    sink.restart(packet * LANES * BLOCK_BEATS);
    count_from_block = packet * LANES;
  endtask

  task automatic core_reset(input int cycles, input int packet);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_hold(cycles, packet);
  endtask

  // A frame set up in first_frame is queued during the reset, so that the
  // ring master presents it in the first cycle after the reset ends.
  task automatic ring_reset_hold(input int cycles);
    repeat (cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring.flush();
    if (first_frame_set) begin
      ring.queue(first_frame);
      first_frame_set = 0;
    end
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_reset_now(input int cycles);
    ring_rst_n = 1'b0;
    ring_reset_hold(cycles);
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_reset_now(cycles);
  endtask

  task automatic set_first(input logic [1:0] kind, input logic [7:0] addr, input logic [31:0] data);
    first_frame     = frame(kind, 4'd0, addr, data);
    first_frame_set = 1;
  endtask

  task automatic first_access(input logic [1:0] kind, input logic [7:0] addr, input logic [31:0] data,
                              output logic [31:0] value);
    record_t entry;

    ring.wait_taken();
    ring.finish_access(kind, addr, data, value, entry);
  endtask

  // Both resets, each asserted a whole number of clk cycles after a
  // falling edge of clk
  task automatic both_resets(input int core_delay, input int ring_delay, input int packet);
    @(negedge clk);
    fork
      begin
        repeat (core_delay) @(negedge clk);
        rst_n = 1'b0;
        core_reset_hold(CORE_RESET_CYCLES, packet);
      end
      begin
        repeat (ring_delay) @(negedge clk);
        ring_rst_n = 1'b0;
        ring_reset_hold(RING_RESET_CYCLES);
      end
    join
  endtask

  task automatic wait_mid_traffic(input int beats);
    bit any_mid;
    int waited;

    waited = 0;
    do begin
      @(negedge clk);
      any_mid = 0;
      for (int n = 0; n < LANES; n++) begin
        any_mid |= lane_mid[n];
      end
      waited++;
    end while ((sink.pointer < beats || sink.pointer % BLOCK_BEATS == 0 || !any_mid) && waited < 100_000);
    if (waited >= 100_000) begin
      fail("traffic never reached the middle of an input and an output packet");
    end
  endtask

  // ==========================================================================
  // Counter checks
  // ==========================================================================

  task automatic expect_counters(input int from_block, input int to_block, input string what);
    int         blocks [LANES];
    int         errs   [LANES];
    logic [4:0] tuser;

    for (int n = 0; n < LANES; n++) begin
      blocks[n] = 0;
      errs[n]   = 0;
    end
    for (int block = from_block; block < to_block; block++) begin
      blocks[block % LANES]++;
      tuser = sink.block_tuser(block);
      if (tuser[2]) begin
        errs[block % LANES]++;
      end
    end
    for (int n = 0; n < LANES; n++) begin
      ring.expect_read(ADDR_BLOCKS + 8'(n), blocks[n], $sformatf("%s: BLOCKS_%0d", what, n));
      ring.expect_read(ADDR_ERRORS + 8'(n), errs[n], $sformatf("%s: ERRORS_%0d", what, n));
    end
    ring.expect_read(ADDR_OUT_BLOCKS, to_block - from_block, $sformatf("%s: OUT_BLOCKS", what));
  endtask

  task automatic read_stalls(output logic [31:0] stalls [LANES]);
    for (int n = 0; n < LANES; n++) begin
      ring.read(ADDR_STALLS + 8'(n), stalls[n]);
    end
  endtask

  task automatic report_stalls(input string what);
    logic [31:0] stalls [LANES];

    read_stalls(stalls);
    $display("NOTE  %s: STALLS %0d %0d %0d %0d", what, stalls[0], stalls[1], stalls[2], stalls[3]);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_stream(input string name, input int gap, input int ready_mode, input int ready_percent,
                            input string more = "");
    load_case(name);
    if (more != "") begin
      load_case(more);
    end
    sink.ready_mode    = ready_mode;
    sink.ready_percent = ready_percent;
    power_up(16, 6);
    start_lanes(lane_packet_count, gap);
    wait_output(sink.count);
    wait_cycles(200);
    expect_counters(0, sink.blocks(), name);
    report_stalls(name);
  endtask

  task automatic test_workload();
    logic [31:0] stalls_start [LANES];
    logic [31:0] stalls_mid   [LANES];
    logic [31:0] stalls_end   [LANES];
    int          part_packets;
    int          part_beats;
    real         sustained;
    real         first_rate;
    real         second_rate;

    load_case("workload16");
    part_packets = lane_packet_count;
    part_beats   = sink.count;
    load_case("workload32");

    sink.ready_mode = 0;
    sink.mark_beat  = part_beats - 1;
    power_up(16, 6);
    read_stalls(stalls_start);
    start_lanes(lane_packet_count, 0);
    sink.target = sink.count;

    // Each lane's count is read once that lane has taken its last 16-bit
    // beat, so the 32-bit part holds the stalls of the 16-bit tail that was
    // still in the lane at that moment.
    for (int n = 0; n < LANES; n++) begin
      while (lane_packets[n] < longint'(part_packets)) begin
        @(posedge clk);
      end
      ring.read(ADDR_STALLS + 8'(n), stalls_mid[n]);
    end

    wait_output(sink.count);
    read_stalls(stalls_end);

    sustained   = real'(sink.beats_seen * 32) / real'(sink.last_cycle - sink.first_cycle + 1);
    first_rate  = real'(part_beats * 32) / real'(sink.mark_cycle - sink.first_cycle + 1);
    second_rate = real'((sink.count - part_beats) * 32) / real'(sink.last_cycle - sink.mark_cycle);
    $display("NOTE  output beats %0d, first at cycle %0d, last at cycle %0d",
             sink.beats_seen, sink.first_cycle, sink.last_cycle);
    $display("NOTE  16-bit part %0.2f bytes per cycle, 32-bit part %0.2f bytes per cycle", first_rate, second_rate);
    for (int n = 0; n < LANES; n++) begin
      $display("NOTE  lane %0d write stalls: 16-bit %0d, 32-bit %0d (STALLS %0d, %0d, %0d)",
               n, stalls_mid[n] - stalls_start[n], stalls_end[n] - stalls_mid[n], stalls_start[n], stalls_mid[n], stalls_end[n]);
    end
    $display("FIGURE sustained_bytes_per_cycle %0.3f", sustained);

    wait_cycles(100);
    expect_counters(0, sink.blocks(), "workload");
  endtask

  // Polls BLOCKS_N until every lane has finished the given number of blocks
  task automatic wait_lane_blocks(input int count);
    logic [31:0] value;
    int          reads;

    for (int n = 0; n < LANES; n++) begin
      reads = 0;
      do begin
        ring.read(ADDR_BLOCKS + 8'(n), value);
        reads++;
      end while (value < count && reads < 200);
      if (value < count) begin
        fail($sformatf("lane %0d finished %0d blocks, want %0d", n, value, count));
      end
    end
  endtask

  task automatic wait_inputs_held(input int cycles);
    int  held [LANES];
    int  waited;
    bit  all_held;

    for (int n = 0; n < LANES; n++) begin
      held[n] = 0;
    end
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      all_held = 1;
      for (int n = 0; n < LANES; n++) begin
        if (in_tvalid[n] === 1'b1 && in_tready[n] === 1'b0) begin
          held[n]++;
        end else begin
          held[n] = 0;
        end
        if (held[n] < cycles) begin
          all_held = 0;
        end
      end
    end while (!all_held && waited < 5000);
    if (!all_held) begin
      fail($sformatf("the lane inputs were not all held for %0d cycles", cycles));
    end
  endtask

  task automatic test_backpressure();
    logic [31:0] stalls_free  [LANES];
    logic [31:0] stalls_first [LANES];
    logic [31:0] stalls_last  [LANES];
    longint      first_start;
    longint      first_end;
    longint      last_start;
    longint      last_end;
    longint      held;

    load_case("held");
    load_case("workload16");
    load_case("changes");
    sink.ready_mode  = 2;
    sink.low_min     = 100;
    sink.low_max     = 3000;
    sink.high_min    = 20;
    sink.high_max    = 800;
    sink.period_high = 1'b0;
    sink.period_left = 6000;
    power_up(16, 6);

    // Two blocks a lane go into free slots, so their write-window stalls
    // come from the bank schedule alone
    start_lanes(2, 0);
    wait_lane_blocks(2);
    read_stalls(stalls_free);
    for (int n = 0; n < LANES; n++) begin
      if (stalls_free[n] > 2 * BANK_STALLS) begin
        fail($sformatf("STALLS_%0d reads %0d after two blocks into free slots, want at most %0d",
                       n, stalls_free[n], 2 * BANK_STALLS));
      end
    end
    $display("NOTE  two blocks into free slots: STALLS %0d %0d %0d %0d",
             stalls_free[0], stalls_free[1], stalls_free[2], stalls_free[3]);

    // The third blocks wait for busy slots, so every lane holds a word in
    // every cycle until the output moves. Their short chunks leave the copy
    // unit without a word in the cycle the window fills.
    start_lanes(lane_packet_count, 0);
    wait_inputs_held(100);
    first_start = cycle;
    read_stalls(stalls_first);
    first_end = cycle;
    wait_cycles(1000);
    last_start = cycle;
    read_stalls(stalls_last);
    last_end = cycle;
    if (sink.beats_seen != 0) begin
      fail("the output moved before the held-word count was read");
    end
    for (int n = 0; n < LANES; n++) begin
      held = longint'(stalls_last[n] - stalls_first[n]);
      if (held < last_start - first_end || held > last_end - first_start) begin
        fail($sformatf("STALLS_%0d rose by %0d while the lane was held for %0d to %0d cycles",
                       n, held, last_start - first_end, last_end - first_start));
      end
    end
    $display("NOTE  held lanes: STALLS rose by %0d %0d %0d %0d in %0d to %0d cycles, by cycle %0d",
             stalls_last[0] - stalls_first[0], stalls_last[1] - stalls_first[1],
             stalls_last[2] - stalls_first[2], stalls_last[3] - stalls_first[3],
             last_start - first_end, last_end - first_start, last_end);

    wait_output(sink.count);
    report_lanes();
    for (int n = 0; n < LANES; n++) begin
      if (lane_longest[n] < 1000) begin
        fail($sformatf("lane %0d: longest input stall %0d cycles under a 6000-cycle output stall",
                       n, lane_longest[n]));
      end
    end
    $display("NOTE  out_tready was low for %0d cycles", sink.ready_low);
    wait_cycles(100);
    expect_counters(0, sink.blocks(), "backpressure");

    test_paused();
    stall_phases();
  endtask

  // A lane's write-window stalls depend on the phase of the bank schedule
  // at its first word, which the start above meets at one phase only. Two
  // blocks a lane therefore go into free slots again at each of the
  // schedule's 8 phases, each after a core reset.
  task automatic stall_phases();
    logic [31:0] stalls [LANES];
    int          packet;

    packet = lane_packet_count;
    load_case("held");
    sink.ready_mode = 0;
    for (int offset = 0; offset < 8; offset++) begin
      core_reset(CORE_RESET_CYCLES, packet);
      repeat (offset) @(negedge clk);
      start_lanes(packet + 2, 0);

      // Core registers are served again once the node's view of the reset
      // has settled
      repeat (CORE_VIEW_CYCLES + 1) @(posedge ring_clk);
      wait_lane_blocks(2);
      read_stalls(stalls);
      for (int n = 0; n < LANES; n++) begin
        if (stalls[n] > 2 * BANK_STALLS) begin
          fail($sformatf("STALLS_%0d reads %0d after two blocks into free slots started %0d cycles after a core reset, want at most %0d",
                         n, stalls[n], offset, 2 * BANK_STALLS));
        end
      end
      $display("NOTE  two blocks into free slots %0d cycles after a core reset: STALLS %0d %0d %0d %0d",
               offset, stalls[0], stalls[1], stalls[2], stalls[3]);
      wait_output((packet + 2) * LANES * BLOCK_BEATS);
    end

    start_lanes(lane_packet_count, 0);
    wait_output(sink.count);
    wait_cycles(100);
    expect_counters(packet * LANES, sink.blocks(), "stall phases");
  endtask

  task automatic wait_inputs_paused();
    int waited;

    waited = 0;
    while (!(lane[0].paused() && lane[1].paused() && lane[2].paused() && lane[3].paused())
           && waited < 20_000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 20_000) begin
      fail("the lane inputs did not all reach their pause");
    end
  endtask

  // The third packet of every lane has another element size than the
  // second and meets a busy slot. Its input pauses after the commands of
  // its first 12 words, so that the copy unit holds the last of them with
  // no command queued while the write window is full. The inputs resume
  // only after the slots are free and those words are written.
  task automatic test_paused();
    localparam int PAUSE_BEATS = 2;

    logic [31:0] stalls_first [LANES];
    logic [31:0] stalls_last  [LANES];
    longint      first_start;
    longint      first_end;
    longint      last_start;
    longint      last_end;
    longint      held;
    int          first_packet;
    int          first_block;

    first_packet = lane_packet_count;
    first_block  = sink.blocks();
    load_case("paused");
    sink.ready_mode    = 1;
    sink.ready_percent = 100;
    lane[0].pause_at(first_packet + 2, PAUSE_BEATS);
    lane[1].pause_at(first_packet + 2, PAUSE_BEATS);
    lane[2].pause_at(first_packet + 2, PAUSE_BEATS);
    lane[3].pause_at(first_packet + 2, PAUSE_BEATS);
    start_lanes(lane_packet_count, 0);
    wait_inputs_paused();
    wait_cycles(300);

    // Every lane holds a word for its busy slot in every cycle
    first_start = cycle;
    read_stalls(stalls_first);
    first_end = cycle;
    wait_cycles(300);
    last_start = cycle;
    read_stalls(stalls_last);
    last_end = cycle;
    if (sink.pointer != first_block * BLOCK_BEATS) begin
      fail("the output moved before the paused lanes were read");
    end
    for (int n = 0; n < LANES; n++) begin
      held = longint'(stalls_last[n] - stalls_first[n]);
      if (held < last_start - first_end || held > last_end - first_start) begin
        fail($sformatf("STALLS_%0d rose by %0d while the paused lane waited for %0d to %0d cycles",
                       n, held, last_start - first_end, last_end - first_start));
      end
    end
    $display("NOTE  paused lanes: STALLS rose by %0d %0d %0d %0d in %0d to %0d cycles",
             stalls_last[0] - stalls_first[0], stalls_last[1] - stalls_first[1],
             stalls_last[2] - stalls_first[2], stalls_last[3] - stalls_first[3],
             last_start - first_end, last_end - first_start);

    // Both earlier blocks of every lane leave with the inputs still paused
    sink.ready_percent = 30;
    wait_output((first_block + 2 * LANES) * BLOCK_BEATS);
    wait_cycles(100);
    for (int n = 0; n < LANES; n++) begin
      lane_pause[n] = NO_PAUSE;
    end
    wait_output(sink.count);
    wait_cycles(100);
    expect_counters(0, sink.blocks(), "paused");
  endtask

  task automatic test_order();
    int later;

    load_case("workload16");
    sink.ready_mode = 0;
    power_up(16, 6);
    for (int n = 1; n < LANES; n++) begin
      lane_limit[n]   = lane_packet_count;
      lane_running[n] = 1'b1;
    end
    lane_limit[0] = lane_packet_count;
    wait_cycles(8000);

    if (sink.beats_seen != 0) begin
      fail($sformatf("%0d output beats before lane 0 sent anything", sink.beats_seen));
    end
    for (int n = 1; n < LANES; n++) begin
      if (lane_packets[n] > 2) begin
        fail($sformatf("lane %0d took %0d packets with both of its slots waiting for output",
                       n, lane_packets[n]));
      end
      if (lane_longest[n] < 2000) begin
        fail($sformatf("lane %0d: input stalled only %0d cycles while its slots waited", n, lane_longest[n]));
      end
    end
    lane_running[0] = 1'b1;

    // Hold lane 2 partway through a packet, so lanes 3, 0 and 1 wait for it
    later = 2 * LANES * BLOCK_BEATS;
    while (sink.pointer < later) begin
      @(posedge clk);
    end
    while (!lane_mid[2]) begin
      @(posedge clk);
    end
    lane_running[2] = 1'b0;
    wait_cycles(5000);
    lane_running[2] = 1'b1;

    wait_output(sink.count);
    report_lanes();
    wait_cycles(100);
    expect_counters(0, sink.blocks(), "order");
  endtask

  task automatic test_sideband();
    load_case("sizes");
    load_case("random");
    for (int n = 0; n < LANES; n++) begin
      lane_garble[n] = 1'b1;
    end
    sink.ready_mode    = 1;
    sink.ready_percent = 20;
    power_up(16, 6);
    start_lanes(lane_packet_count, 20);
    wait_output(sink.count);
    wait_cycles(200);
    expect_counters(0, sink.blocks(), "sideband");
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone
  // --------------------------------------------------------------------------

  task automatic check_restart(input string what);
    longint start;
    int     waited;

    start  = release_cycle;
    waited = 0;
    while (waited < 2000) begin
      @(posedge clk);
      waited++;
      if (lane_first[0] >= 0 && lane_first[1] >= 0 && lane_first[2] >= 0 && lane_first[3] >= 0) begin
        break;
      end
    end
    for (int n = 0; n < LANES; n++) begin
      if (lane_first[n] < 0) begin
        fail($sformatf("%s: lane %0d took no beat in 2000 cycles after the reset", what, n));
      end else if (lane_first[n] != lane_ready[n]) begin
        fail($sformatf("%s: in%0d_tready first rose %0d cycles after the release, but the beat waiting since the release was taken after %0d",
                       what, n, lane_ready[n] - start, lane_first[n] - start));
      end
    end
    $display("NOTE  %s: first beats taken %0d %0d %0d %0d cycles after the release", what,
             lane_first[0] - start, lane_first[1] - start, lane_first[2] - start, lane_first[3] - start);
  endtask

  // A core-register access and a frame for another node presented back to
  // back. Gives the cycles from presenting the pair to the passed frame
  // leaving, and the passed frame's own latency.
  realtime access_time = 0.0;
  realtime pulse_time  = 0.0;

  task automatic access_then_pass(input logic [1:0] kind, input logic [7:0] addr, input logic [31:0] data,
                                  input refusal_t refusal, output logic [31:0] value,
                                  output longint pair_cycles, output longint pass_cycles);
    record_t     entry;
    bit          ok;
    longint      start;
    longint      taken;
    logic [45:0] other;

    other = frame(READ_REQUEST, 4'd2, ADDR_CONTROL, 32'h0);
    start = ring.cycle;
    taken = ring.frames_in;
    ring.queue(frame(kind, 4'd0, addr, data));
    ring.wait_taken();
    if (ring.frames_in != taken + 1) begin
      fail("the core-register access was not taken");
    end
    access_time = ring.accept_time;
    ring.queue(other);
    ring.wait_taken();
    ring.finish_access(kind, addr, data, value, entry, refusal);
    ring.receive(entry, ok);
    pair_cycles = entry.cycle - start;
    pass_cycles = ring.latency;
    other[43:40] = 4'd1;
    if (!ok) begin
      fail("the frame queued behind a core-register access was not passed on");
    end else if (entry.value !== other) begin
      fail($sformatf("passed frame %s, want %s", frame_text(entry.value), frame_text(other)));
    end
  endtask

  // rst_n low for the minimum length with the streams finished
  task automatic core_reset_pulse();
    @(negedge clk);
    rst_n      = 1'b0;
    pulse_time = $realtime;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // A long rst_n with one core-register access taken at a chosen ring edge
  // around its fall and a frame for another node queued behind it. Edge 1
  // is the first ring edge after the fall and edge 0 the last one before.
  // A frame queued at a falling edge of ring_clk is taken at the second
  // rising edge after it, and rst_n falls within 1 ns after a falling edge.
  task automatic window_access(input int ring_edge, input logic [1:0] kind, input int packet,
                               input longint normal_pair, input longint normal_pass,
                               output bit was_refused);
    localparam int WINDOW_RESET_CYCLES = 1200;

    logic [7:0]  addr;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] count_before;
    longint      pair;
    longint      pass;
    real         taken;
    string       what;

    addr         = ADDR_CONTROL;
    data         = 32'h0;
    count_before = 32'(sink.blocks() - count_from_block);
    what         = "CONTROL write";
    if (kind == READ_REQUEST) begin
      addr = ADDR_OUT_BLOCKS;
      what = "OUT_BLOCKS read";
    end
    what = $sformatf("%s at ring edge %0d of a %0d-cycle core reset", what, ring_edge, WINDOW_RESET_CYCLES);

    @(negedge ring_clk);
    fork
      begin
        repeat (ring_edge + 2) @(negedge ring_clk);
        access_then_pass(kind, addr, data, MAY_REFUSE, value, pair, pass);
        was_refused = ring.refused;
      end
      begin
        repeat (4) @(negedge ring_clk);
        @(negedge clk);
        rst_n      = 1'b0;
        pulse_time = $realtime;
        core_reset_hold(WINDOW_RESET_CYCLES, packet);
      end
    join

    // Outcome by the time from the fall, in ring cycles
    taken = (access_time - pulse_time) / ring_period_ns;
    if (taken <= real'(ring_edge - 1) || taken >= real'(ring_edge)) begin
      fail($sformatf("%s: taken %0.2f ring cycles from the fall", what, taken));
    end
    if (was_refused && taken <= -2.0) begin
      fail($sformatf("%s: refused, but taken %0.2f ring cycles before the fall", what, -taken));
    end
    if (!was_refused && taken >= 7.0) begin
      fail($sformatf("%s: served, but taken %0.2f ring cycles after the fall", what, taken));
    end
    if (kind == READ_REQUEST && !was_refused && value !== count_before) begin
      fail($sformatf("%s: served with 0x%08h, the value before the reset is 0x%08h", what, value, count_before));
    end

    // The queued frame waits no longer than behind a served access
    if (pair > normal_pair + 1 || pass > normal_pass) begin
      fail($sformatf("%s: %0d ring cycles (%0d passing), want at most %0d (%0d)",
                     what, pair, pass, normal_pair + 1, normal_pass));
    end

    repeat (CORE_VIEW_CYCLES) @(negedge ring_clk);
    if (!ring.quiet()) begin
      fail($sformatf("%s: stray frames on ring_out after the reset", what));
      ring.flush();
    end
    ring.expect_read(ADDR_CONTROL, CONTROL_RESET, $sformatf("%s: CONTROL after the reset", what));

    wait_output(sink.count);
    wait_cycles(100);
    expect_counters(count_from_block, sink.blocks(), what);
  endtask

  task automatic test_reset_core();
    localparam int LONG_RESET_CYCLES = 20_000;

    logic [31:0] value;
    record_t     entry;
    longint      normal_pair;
    longint      normal_pass;
    longint      pair;
    longint      pass;
    longint      core_latency;
    longint      answered;
    int          packet;
    int          served;
    int          refused;

    load_case("workload16");
    load_case("workload32");
    sink.ready_mode    = 1;
    sink.ready_percent = 10;
    power_up(CORE_RESET_CYCLES, RING_RESET_CYCLES);
    ring.write(ADDR_CONTROL, 32'h0);
    ring.write(ADDR_SCRATCH, 32'hA5A5_0001);
    access_then_pass(READ_REQUEST, ADDR_BLOCKS + 8'd2, 32'h0, MUST_SERVE, value, normal_pair, normal_pass);
    $display("NOTE  core read then a passed frame: %0d ring cycles, %0d for the passed frame",
             normal_pair, normal_pass);
    start_lanes(lane_packet_count, 0);

    // Long reset. The ring domain answers, core registers are refused at
    // once, and a frame behind a refused access passes without delay.
    packet   = 3;
    answered = 0;
    wait_mid_traffic(2 * LANES * BLOCK_BEATS + 100);
    fork
      core_reset(LONG_RESET_CYCLES, packet);
      begin
        repeat (CORE_VIEW_CYCLES) @(negedge ring_clk);
        ring.expect_read(ADDR_ID, ID_VALUE, "ID during core reset");
        ring.expect_read(ADDR_SCRATCH, 32'hA5A5_0001, "SCRATCH during core reset");
        ring.pass(frame(READ_REQUEST, 4'd3, ADDR_CONTROL, 32'h0));
        ring.write(ADDR_SCRATCH, 32'h5A5A_0002);
        ring.expect_read(ADDR_SCRATCH, 32'h5A5A_0002, "SCRATCH during core reset");
        ring.write(ADDR_CONTROL, 32'h0000_0002, MUST_REFUSE);
        access_then_pass(READ_REQUEST, ADDR_CONTROL, 32'h0, MUST_REFUSE, value, pair, pass);
        if (pair > normal_pair || pass > normal_pass) begin
          fail($sformatf("during a core reset a refused read and a passed frame took %0d ring cycles (%0d passing), want at most %0d (%0d)",
                         pair, pass, normal_pair, normal_pass));
        end
        $display("NOTE  during the core reset: %0d ring cycles, %0d for the passed frame", pair, pass);
        access_then_pass(WRITE_REQUEST, ADDR_CONTROL, 32'h0000_0003, MUST_REFUSE, value, pair, pass);
        access_then_pass(READ_REQUEST, ADDR_OUT_BLOCKS, 32'h0, MUST_REFUSE, value, pair, pass);
        ring.expect_read(ADDR_BLOCKS + 8'd1, 32'h0, "BLOCKS_1 during core reset", MUST_REFUSE);
        answered = ring.cycle;
      end
      begin
        // A read presented in the first ring cycle after the release
        @(posedge rst_n);
        ring.queue(frame(READ_REQUEST, 4'd0, ADDR_CONTROL, 32'h0));
        ring.wait_taken();
        ring.finish_access(READ_REQUEST, ADDR_CONTROL, 32'h0, value, entry, MAY_REFUSE);
        if (!ring.refused && value !== CONTROL_RESET) begin
          fail($sformatf("CONTROL read as a core reset ends gives 0x%08h, want 0x%08h", value, CONTROL_RESET));
        end
        $display("NOTE  CONTROL read at the release of the core reset was %s",
                 ring.refused ? "refused" : "served");
      end
    join
    if (answered == 0) begin
      fail("the accesses during the core reset did not finish before it ended");
    end
    repeat (CORE_VIEW_CYCLES) @(negedge ring_clk);
    ring.expect_read(ADDR_CONTROL, CONTROL_RESET, "CONTROL after a core reset with refused writes");
    check_restart("long core reset");
    expect_counters(0, 0, "after core reset");

    // Minimum-length resets in mid traffic
    wait_mid_traffic((packet * LANES + 2) * BLOCK_BEATS + 77);
    packet = 6;
    core_reset(CORE_RESET_CYCLES, packet);
    check_restart("core reset in mid traffic");

    wait_mid_traffic((packet * LANES + 5) * BLOCK_BEATS + 200);
    packet = 9;
    core_reset(CORE_RESET_CYCLES, packet);
    check_restart("second core reset in mid traffic");

    wait_output(sink.count);
    wait_cycles(100);
    ring.expect_read(ADDR_CONTROL, CONTROL_RESET, "CONTROL after core reset");
    ring.expect_read(ADDR_SCRATCH, 32'h5A5A_0002, "SCRATCH after core reset");
    expect_counters(count_from_block, sink.blocks(), "reset_core");

    // Minimum-length resets falling in each clk cycle of a core access.
    // Each access is served or refused within the latency of a served one,
    // and the frame behind it passes as usual.
    ring.write(ADDR_CONTROL, 32'h0);
    access_then_pass(READ_REQUEST, ADDR_CONTROL, 32'h0, MUST_SERVE, value, normal_pair, normal_pass);
    ring.read(ADDR_CONTROL, value);
    core_latency = ring.latency;
    served  = 0;
    refused = 0;
    for (int offset = 0; offset <= 5 * (int'(core_latency) + 1); offset++) begin
      logic [1:0]  kind;
      logic [31:0] data;

      kind = (offset % 2 == 0) ? READ_REQUEST : WRITE_REQUEST;
      data = (kind == WRITE_REQUEST) ? 32'h0000_0002 : 32'h0;
      fork
        begin
          access_then_pass(kind, ADDR_CONTROL, data, MAY_REFUSE, value, pair, pass);
        end
        begin
          @(negedge ring_clk);
          repeat (offset) @(negedge clk);
          core_reset_pulse();
        end
      join
      if (ring.refused) begin
        refused++;
        if (pulse_time - access_time >= 2.0 * ring_period_ns) begin
          fail($sformatf("a CONTROL access taken %0.3f ns before rst_n fell was refused", pulse_time - access_time));
        end
      end else begin
        served++;
      end
      if (kind == READ_REQUEST && !ring.refused && value !== 32'h0 && value !== CONTROL_RESET) begin
        fail($sformatf("CONTROL read with a core reset %0d cycles after it reads 0x%08h", offset, value));
      end
      if (pair > normal_pair + 1 || pass > normal_pass) begin
        fail($sformatf("core reset %0d cycles into an access: %0d ring cycles (%0d passing), want at most %0d (%0d)",
                       offset, pair, pass, normal_pair + 1, normal_pass));
      end
      repeat (CORE_VIEW_CYCLES) @(negedge ring_clk);
      if (!ring.quiet()) begin
        fail($sformatf("stray frames on ring_out after a core reset %0d cycles into an access", offset));
        ring.flush();
      end
      ring.expect_read(ADDR_CONTROL, CONTROL_RESET, $sformatf("CONTROL after a core reset %0d cycles into an access", offset));
      ring.write(ADDR_CONTROL, 32'h0);
    end
    $display("NOTE  core resets across an access: %0d served, %0d refused", served, refused);
    if (served == 0 || refused == 0) begin
      fail("the core resets across an access never met both outcomes");
    end

    // Long resets with one access in each ring cycle around the fall. The
    // last packet of every lane is sent again after each reset, so a served
    // OUT_BLOCKS read has a value of 4 to return.
    packet = lane_packet_count - 1;
    core_reset(CORE_RESET_CYCLES, packet);
    wait_output(sink.count);
    wait_cycles(100);
    expect_counters(count_from_block, sink.blocks(), "before the long resets");
    for (int ring_edge = -2; ring_edge <= 8; ring_edge++) begin
      for (int write = 0; write < 2; write++) begin
        bit    was_refused;
        string access_name;
        string outcome;

        window_access(ring_edge, write ? WRITE_REQUEST : READ_REQUEST, packet, normal_pair, normal_pass,
                      was_refused);
        access_name = "read";
        if (write) begin
          access_name = "write";
        end
        outcome = "served";
        if (was_refused) begin
          outcome = "refused";
        end
        $display("NOTE  %s at ring edge %0d of a long core reset: %s", access_name, ring_edge, outcome);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Ring reset alone
  // --------------------------------------------------------------------------

  // One ring access cut by a ring reset that falls the given number of
  // ring cycles after the request was taken, and a check access that is
  // presented in the first ring cycle after the reset ends.
  task automatic ring_reset_during(input logic [45:0] request, input int offset, input int check);
    logic [31:0] value;

    ring.send(request);
    repeat (offset) @(negedge ring_clk);
    case (check % 3)
      0: begin
        set_first(READ_REQUEST, ADDR_BLOCKS + 8'd1, 32'h0);
        ring_reset_now(RING_RESET_CYCLES);
        first_access(READ_REQUEST, ADDR_BLOCKS + 8'd1, 32'h0, value);
        if (value !== 32'h0) begin
          fail($sformatf("BLOCKS_1 after a ring reset reads 0x%08h with counting off", value));
        end
      end
      1: begin
        set_first(WRITE_REQUEST, ADDR_SCRATCH, 32'hC0DE_0000 + 32'(offset));
        ring_reset_now(RING_RESET_CYCLES);
        first_access(WRITE_REQUEST, ADDR_SCRATCH, 32'hC0DE_0000 + 32'(offset), value);
        ring.expect_read(ADDR_SCRATCH, 32'hC0DE_0000 + 32'(offset), "SCRATCH written after a ring reset");
      end
      default: begin
        set_first(READ_REQUEST, ADDR_ID, 32'h0);
        ring_reset_now(RING_RESET_CYCLES);
        first_access(READ_REQUEST, ADDR_ID, 32'h0, value);
        if (value !== ID_VALUE) begin
          fail($sformatf("ID after a ring reset reads 0x%08h", value));
        end
        ring.expect_read(ADDR_SCRATCH, 32'h0, "SCRATCH after a ring reset");
      end
    endcase
    ring.expect_read(ADDR_CONTROL, 32'h0, "CONTROL after a ring reset");
    repeat (20) @(negedge ring_clk);
    if (!ring.quiet()) begin
      fail($sformatf("stray frames on ring_out after a ring reset at offset %0d", offset));
      ring.flush();
    end
  endtask

  task automatic test_reset_ring();
    logic [31:0] value;
    int          core_latency;
    int          ring_latency;

    load_case("workload16");
    sink.ready_mode    = 1;
    sink.ready_percent = 15;
    power_up(CORE_RESET_CYCLES, RING_RESET_CYCLES);

    // Counting is off, so every core counter stays 0 and a stray response
    // from before a reset shows as a wrong value, address or kind.
    ring.write(ADDR_CONTROL, 32'h0);
    start_lanes(lane_packet_count, 10);

    ring.read(ADDR_BLOCKS, value);
    core_latency = int'(ring.latency);
    ring.read(ADDR_ID, value);
    ring_latency = int'(ring.latency);
    $display("NOTE  ring access latency: %0d ring cycles to a core register, %0d to ID", core_latency, ring_latency);

    // Long reset with the ring idle
    set_first(READ_REQUEST, ADDR_ID, 32'h0);
    ring_reset(40);
    first_access(READ_REQUEST, ADDR_ID, 32'h0, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID in the first cycle after a long ring reset reads 0x%08h", value));
    end
    ring.expect_read(ADDR_SCRATCH, 32'h0, "SCRATCH after a ring reset");

    // Reset in each cycle of an access to core registers
    for (int offset = 0; offset <= core_latency + 1; offset++) begin
      ring_reset_during(frame(READ_REQUEST, 4'd0, ADDR_CONTROL, 32'h0), offset, offset);
      ring_reset_during(frame(WRITE_REQUEST, 4'd0, ADDR_CONTROL, 32'h0), offset, offset + 1);
      ring_reset_during(frame(READ_REQUEST, 4'd0, ADDR_STALLS + 8'd3, 32'h0), offset, offset + 2);
    end

    // Reset during ring-domain accesses and passed frames
    for (int offset = 0; offset <= ring_latency + 1; offset++) begin
      ring_reset_during(frame(WRITE_REQUEST, 4'd0, ADDR_SCRATCH, 32'hFFFF_FFFF), offset, offset);
      ring_reset_during(frame(READ_REQUEST, 4'd2, ADDR_ID, 32'h0), offset, offset + 1);
    end

    // Reset while a response waits for ring_out_ready
    ring.ready_low = 1'b1;
    ring.send(frame(READ_REQUEST, 4'd0, ADDR_ID, 32'h0));
    repeat (30) @(negedge ring_clk);
    if (ring_out_valid !== 1'b1) begin
      fail("no response waiting on ring_out while ring_out_ready is low");
    end
    ring_reset(RING_RESET_CYCLES);
    ring.ready_low = 1'b0;
    repeat (20) @(negedge ring_clk);
    if (!ring.quiet()) begin
      fail("a response held through a ring reset still left");
      ring.flush();
    end
    ring.expect_read(ADDR_ID, ID_VALUE, "ID after a ring reset");

    wait_output(sink.count);
    wait_cycles(100);
    expect_counters(0, 0, "counting off");
    for (int n = 0; n < LANES; n++) begin
      ring.expect_read(ADDR_STALLS + 8'(n), 32'h0, $sformatf("counting off: STALLS_%0d", n));
    end
    ring.expect_read(ADDR_CONTROL, 32'h0, "CONTROL after ring resets");
    $display("NOTE  %0d ring resets", ring_watch.resets);

    ring_reset_status();
  endtask

  // --------------------------------------------------------------------------
  // Ring reset across an ERR_STATUS write
  // --------------------------------------------------------------------------

  // Every frame that leaves on ring_out, also while ring_rst_n is low, when
  // the ring master no longer takes note of them
  bit          ring_tap_on = 0;
  logic [45:0] ring_tap [$];

  always @(posedge ring_clk) begin
    if (ring_tap_on && ring_out_valid === 1'b1 && ring_out_ready === 1'b1) begin
      ring_tap.push_back(ring_out_data);
    end
  end

  // A write of 0x1 to ERR_STATUS cut by a ring reset of the minimum length
  // that falls at each ring edge from the write's acceptance on. Before
  // each write the first round of ends, malformed on every lane, sets bit 0
  // again. A dropped write may have been made, so it reads 0xF or 0xE.
  task automatic ring_reset_status();
    logic [45:0] response;
    logic [31:0] value;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    int          core_latency;
    int          first;
    int          answered;
    int          dropped_made;
    int          dropped_kept;

    ring.write(ADDR_CONTROL, 32'h1);
    ring.read(ADDR_ERR_STATUS, value);
    core_latency = int'(ring.latency);
    first        = lane_packet_count;
    load_case("ends");
    response      = frame(WRITE_RESPONSE, STATUS_DONE, ADDR_ERR_STATUS, 32'h1);
    errors_before = 32'h0;
    answered      = 0;
    dropped_made  = 0;
    dropped_kept  = 0;

    for (int offset = 0; offset <= core_latency + 2; offset++) begin
      int    responses;
      int    reads;
      string what;
      string outcome;

      what = $sformatf("ERR_STATUS write of 0x1 with a ring reset %0d ring cycles after it was taken", offset);

      // Malformed round
      restart_lanes(first);
      sink.restart(first * LANES * BLOCK_BEATS);
      start_lanes(first + 1, 0);
      wait_output((first + 1) * LANES * BLOCK_BEATS);
      wait_cycles(100);
      expect_status(4'hF, $sformatf("after the malformed round before the %s", what));
      ring.read(ADDR_ERRORS, errors_after);
      if (errors_after !== errors_before + 32'h1) begin
        fail($sformatf("ERRORS_0 rose from %0d to %0d in a malformed round before the %s", errors_before,
                       errors_after, what));
      end
      errors_before = errors_after;

      // Write cut by the reset, and a read in the first cycle after it
      ring_tap.delete();
      ring_tap_on = 1;
      ring.send(frame(WRITE_REQUEST, 4'd0, ADDR_ERR_STATUS, 32'h1));
      repeat (offset) @(negedge ring_clk);
      set_first(READ_REQUEST, ADDR_ERR_STATUS, 32'h0);
      ring_reset_now(RING_RESET_CYCLES);
      first_access(READ_REQUEST, ADDR_ERR_STATUS, 32'h0, value);
      repeat (20) @(negedge ring_clk);
      ring_tap_on = 0;

      responses = 0;
      reads     = 0;
      foreach (ring_tap[i]) begin
        if (ring_tap[i] === response) begin
          responses++;
        end else if (ring_tap[i][45:44] === READ_RESPONSE && ring_tap[i][39:32] === ADDR_ERR_STATUS && reads == 0) begin
          reads++;
        end else begin
          fail($sformatf("%s: stray frame %s on ring_out", what, frame_text(ring_tap[i])));
        end
      end
      if (!ring.quiet()) begin
        fail($sformatf("%s: stray frames on ring_out after the reset", what));
        ring.flush();
      end

      if (responses > 1) begin
        fail($sformatf("%s: %0d responses", what, responses));
      end
      if (responses > 0) begin
        answered++;
        outcome = "answered";
        if (value !== 32'hE) begin
          fail($sformatf("%s: answered, then ERR_STATUS reads 0x%08h, want 0x0000000e", what, value));
        end
      end else if (value === 32'hE) begin
        dropped_made++;
        outcome = "dropped and made";
      end else if (value === 32'hF) begin
        dropped_kept++;
        outcome = "dropped and not made";
      end else begin
        outcome = "dropped";
        fail($sformatf("%s: dropped, then ERR_STATUS reads 0x%08h, want 0x0000000f or 0x0000000e", what, value));
      end
      $display("NOTE  %s: %s", what, outcome);
    end
    $display("NOTE  ERR_STATUS writes across ring resets: %0d answered, %0d dropped and made, %0d dropped and not made",
             answered, dropped_made, dropped_kept);

    // The rest of ends, counted from a clear
    ring.write(ADDR_CONTROL, 32'h3);
    restart_lanes(first + 1);
    sink.restart((first + 1) * LANES * BLOCK_BEATS);
    start_lanes(lane_packet_count, 0);
    wait_output(sink.count);
    wait_cycles(200);
    expect_counters((first + 1) * LANES, sink.blocks(), "after the ERR_STATUS writes across ring resets");
  endtask

  // --------------------------------------------------------------------------
  // Both resets
  // --------------------------------------------------------------------------

  task automatic test_reset_both();
    logic [31:0] value;
    int          packet;

    load_case("workload16");
    load_case("workload32");
    sink.ready_mode    = 1;
    sink.ready_percent = 10;
    power_up(CORE_RESET_CYCLES, RING_RESET_CYCLES);
    ring.write(ADDR_SCRATCH, 32'h1234_5678);
    start_lanes(lane_packet_count, 5);

    // Together, with a core register read in flight
    packet = 3;
    wait_mid_traffic(2 * LANES * BLOCK_BEATS + 50);
    ring.send(frame(READ_REQUEST, 4'd0, ADDR_OUT_BLOCKS, 32'h0));
    set_first(READ_REQUEST, ADDR_SCRATCH, 32'h0);
    both_resets(0, 0, packet);
    first_access(READ_REQUEST, ADDR_SCRATCH, 32'h0, value);
    if (value !== 32'h0) begin
      fail($sformatf("SCRATCH after both resets reads 0x%08h", value));
    end
    ring.expect_read(ADDR_CONTROL, CONTROL_RESET, "CONTROL after both resets");
    check_restart("both resets together");

    // Core reset inside a ring reset
    packet = 6;
    wait_mid_traffic((3 * LANES + 1) * BLOCK_BEATS + 130);
    ring.write(ADDR_SCRATCH, 32'h0F0F_0F0F);
    set_first(READ_REQUEST, ADDR_BLOCKS, 32'h0);
    both_resets(7, 0, packet);
    first_access(READ_REQUEST, ADDR_BLOCKS, 32'h0, value);
    if (value !== 32'h0) begin
      fail($sformatf("BLOCKS_0 after a core reset inside a ring reset reads 0x%08h", value));
    end
    ring.expect_read(ADDR_SCRATCH, 32'h0, "SCRATCH after a core reset inside a ring reset");
    check_restart("core reset inside a ring reset");

    // Ring reset starting late in a core reset
    packet = 9;
    wait_mid_traffic((6 * LANES + 3) * BLOCK_BEATS + 10);
    ring.write(ADDR_SCRATCH, 32'hF0F0_F0F0);
    ring.write(ADDR_CONTROL, 32'h0);
    set_first(WRITE_REQUEST, ADDR_SCRATCH, 32'h0BAD_F00D);
    both_resets(0, 6, packet);
    first_access(WRITE_REQUEST, ADDR_SCRATCH, 32'h0BAD_F00D, value);
    ring.expect_read(ADDR_SCRATCH, 32'h0BAD_F00D, "SCRATCH after overlapping resets");
    ring.expect_read(ADDR_CONTROL, CONTROL_RESET, "CONTROL after overlapping resets");
    check_restart("ring reset late in a core reset");

    wait_output(sink.count);
    wait_cycles(100);
    ring.expect_read(ADDR_ID, ID_VALUE, "ID at the end");
    expect_counters(count_from_block, sink.blocks(), "reset_both");
  endtask

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  function automatic logic [31:0] register_value(input logic [7:0] addr, input logic [31:0] scratch,
                                                 input logic [31:0] control);
    if (addr == ADDR_ID) begin
      return ID_VALUE;
    end else if (addr == ADDR_SCRATCH) begin
      return scratch;
    end else if (addr == ADDR_CONTROL) begin
      return control;
    end
    return 32'h0;
  endfunction

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] stamp;
    record_t     entry;
    bit          ok;
    logic [45:0] burst  [6];
    logic [45:0] answer [6];
    logic [31:0] patterns [6];
    int          quarter;

    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h8000_0001, 32'h0123_4567};

    load_case("random");
    sink.ready_mode    = 1;
    sink.ready_percent = 10;
    power_up(16, 6);

    // Reset values of every address, then writes to every address
    for (int addr = 0; addr < 256; addr++) begin
      ring.expect_read(8'(addr), register_value(8'(addr), 32'h0, CONTROL_RESET), "reset value");
    end
    for (int addr = 0; addr < 256; addr++) begin
      if (8'(addr) != ADDR_SCRATCH && 8'(addr) != ADDR_CONTROL) begin
        ring.write(8'(addr), 32'hFFFF_FFFF);
      end
    end
    for (int addr = 0; addr < 256; addr++) begin
      ring.expect_read(8'(addr), register_value(8'(addr), 32'h0, CONTROL_RESET), "after writes elsewhere");
    end

    foreach (patterns[i]) begin
      ring.write(ADDR_SCRATCH, patterns[i]);
      ring.expect_read(ADDR_SCRATCH, patterns[i], "SCRATCH");
    end
    ring.write(ADDR_CONTROL, 32'h0);
    ring.expect_read(ADDR_CONTROL, 32'h0, "CONTROL written 0");
    ring.write(ADDR_CONTROL, 32'h3);
    ring.expect_read(ADDR_CONTROL, 32'h1, "CONTROL written 3");
    ring.write(ADDR_CONTROL, 32'h2);
    ring.expect_read(ADDR_CONTROL, 32'h0, "CONTROL written 2");
    ring.expect_read(ADDR_SCRATCH, patterns[5], "SCRATCH after CONTROL writes");

    // Every address again with SCRATCH holding a pattern, so that an
    // address decoded as SCRATCH by mistake reads other than 0
    for (int addr = 0; addr < 256; addr++) begin
      ring.expect_read(8'(addr), register_value(8'(addr), patterns[5], 32'h0), "with SCRATCH written");
    end

    // Frames for other nodes, which must not touch this node's registers
    for (int hops = 1; hops < 16; hops++) begin
      ring.pass(frame(READ_REQUEST, 4'(hops), ADDR_ID, 32'(hops)));
      ring.pass(frame(WRITE_REQUEST, 4'(hops), ADDR_SCRATCH, 32'hDEAD_0000 + 32'(hops)));
      ring.pass(frame(WRITE_REQUEST, 4'(hops), ADDR_CONTROL, 32'h3));
    end
    for (int hops = 0; hops < 16; hops++) begin
      ring.pass(frame(READ_RESPONSE, 4'(hops), 8'(hops * 17), 32'hBEEF_0000 + 32'(hops)));
      ring.pass(frame(WRITE_RESPONSE, 4'(hops), ADDR_SCRATCH, 32'hFACE_0000 + 32'(hops)));
    end
    ring.expect_read(ADDR_SCRATCH, patterns[5], "SCRATCH after passed frames");
    ring.expect_read(ADDR_CONTROL, 32'h0, "CONTROL after passed frames");

    // Frames presented back to back, each taken only after the one before
    // has left
    burst[0] = frame(READ_REQUEST, 4'd0, ADDR_ID, 32'h0);
    burst[1] = frame(READ_REQUEST, 4'd0, ADDR_SCRATCH, 32'h0);
    burst[2] = frame(READ_REQUEST, 4'd5, ADDR_CONTROL, 32'h0);
    burst[3] = frame(WRITE_REQUEST, 4'd0, ADDR_SCRATCH, 32'h7777_0001);
    burst[4] = frame(READ_RESPONSE, 4'd3, 8'h44, 32'h1234_0000);
    burst[5] = frame(READ_REQUEST, 4'd0, ADDR_CONTROL, 32'h0);
    answer[0] = frame(READ_RESPONSE, 4'd0, ADDR_ID, ID_VALUE);
    answer[1] = frame(READ_RESPONSE, 4'd0, ADDR_SCRATCH, patterns[5]);
    answer[2] = frame(READ_REQUEST, 4'd4, ADDR_CONTROL, 32'h0);
    answer[3] = frame(WRITE_RESPONSE, 4'd0, ADDR_SCRATCH, 32'h7777_0001);
    answer[4] = burst[4];
    answer[5] = frame(READ_RESPONSE, 4'd0, ADDR_CONTROL, 32'h0);
    foreach (burst[i]) begin
      ring.queue(burst[i]);
    end
    ring.wait_taken();
    foreach (answer[i]) begin
      ring.receive(entry, ok);
      if (!ok) begin
        fail($sformatf("back-to-back frame %0d got no answer", i));
        break;
      end else if (entry.value !== answer[i]) begin
        fail($sformatf("back-to-back frame %0d: %s, want %s", i, frame_text(entry.value), frame_text(answer[i])));
      end
    end
    repeat (20) @(negedge ring_clk);
    if (!ring.quiet()) begin
      fail("extra frames after the back-to-back frames");
      ring.flush();
    end

    // A response held by ring_out_ready
    ring.ready_low = 1'b1;
    ring.send(frame(READ_REQUEST, 4'd0, ADDR_ID, 32'h0));
    repeat (50) @(negedge ring_clk);
    if (ring_out_valid !== 1'b1 || ring_in_ready !== 1'b0) begin
      fail("a response waiting for ring_out_ready is not held");
    end
    ring.ready_low = 1'b0;
    ring.finish_access(READ_REQUEST, ADDR_ID, 32'h0, value, entry);
    if (value !== ID_VALUE) begin
      fail($sformatf("held ID response reads 0x%08h", value));
    end

    // Counting off for the first quarter of the blocks
    quarter = lane_packet_count / 4;
    if (quarter < 1) begin
      quarter = 1;
    end
    if (lane_packet_count < 3) begin
      fail($sformatf("case random holds %0d packets a lane, too few for the counter checks", lane_packet_count));
      return;
    end
    ring.ready_percent = 40;
    start_lanes(quarter, 10);
    wait_output(quarter * LANES * BLOCK_BEATS);
    wait_cycles(100);
    expect_counters(0, 0, "counting off");
    for (int n = 0; n < LANES; n++) begin
      ring.expect_read(ADDR_STALLS + 8'(n), 32'h0, $sformatf("counting off: STALLS_%0d", n));
    end

    // Counting on for the second quarter
    ring.write(ADDR_CONTROL, 32'h1);
    start_lanes(2 * quarter, 10);
    wait_output(2 * quarter * LANES * BLOCK_BEATS);
    wait_cycles(100);
    expect_counters(quarter * LANES, 2 * quarter * LANES, "counting on");

    // Clear, then the rest
    ring.write(ADDR_CONTROL, 32'h3);
    ring.expect_read(ADDR_CONTROL, 32'h1, "CONTROL after clear");
    expect_counters(0, 0, "after clear");
    for (int n = 0; n < LANES; n++) begin
      ring.expect_read(ADDR_STALLS + 8'(n), 32'h0, $sformatf("after clear: STALLS_%0d", n));
    end
    start_lanes(lane_packet_count, 10);

    // Accesses while blocks decode, with ring_out_ready low at random
    while (sink.pointer < sink.count - 2 * BLOCK_BEATS) begin
      ring.expect_read(ADDR_ID, ID_VALUE, "ID under traffic");
      stamp = 32'(cycle);
      ring.write(ADDR_SCRATCH, stamp);
      ring.expect_read(ADDR_SCRATCH, stamp, "SCRATCH under traffic");
      ring.read(ADDR_OUT_BLOCKS, value);
      if (value > sink.blocks()) begin
        fail($sformatf("OUT_BLOCKS reads %0d under traffic", value));
      end
    end
    ring.ready_percent = 0;
    wait_output(sink.count);
    wait_cycles(100);
    expect_counters(2 * quarter * LANES, sink.blocks(), "after clear");
  endtask

  // ==========================================================================
  // Error status
  // ==========================================================================

  // Rounds 0 to 8 of the malformed run's packets are the malformed case,
  // which mixes malformed and good blocks over the lanes. Round 9 is the
  // first of ends, with one short malformed packet on every lane.
  localparam int STATUS_ROUNDS = 9;
  localparam int SWEEP_ROUND   = 9;

  // Trials start on a grid of clk cycles that is a whole number of ring
  // cycles and of 8-cycle turns of the bank schedule, so the tile meets
  // every trial of one phase in the same state. A phase is the cycle of the
  // grid at which its trials start, which moves the ring edges against the
  // round. The phases cover one ring cycle in steps shorter than a clk
  // cycle, so the writes of some phase are served at the event's own edge.
  localparam int GRID_LIMIT    = 5000;
  localparam int SWEEP_PHASES  = 8;
  localparam int SWEEP_SPAN    = 24;

  int grid_cycles = 0;
  int phase_count = 0;
  int phase_cycle [SWEEP_PHASES];

  function automatic logic [3:0] round_errors(input int round);
    logic [3:0] bits;
    logic [4:0] tuser;

    for (int n = 0; n < LANES; n++) begin
      tuser   = sink.block_tuser(round * LANES + n);
      bits[n] = tuser[2];
    end
    return bits;
  endfunction

  // Sends one round of packets again on every lane
  task automatic replay_round(input int round);
    restart_lanes(round);
    sink.restart(round * LANES * BLOCK_BEATS);
    start_lanes(round + 1, 0);
  endtask

  task automatic expect_status(input logic [3:0] bits, input string what);
    ring.expect_read(ADDR_ERR_STATUS, 32'(bits), {"ERR_STATUS ", what});
  endtask

  task automatic read_errors(output logic [31:0] errs [LANES]);
    for (int n = 0; n < LANES; n++) begin
      ring.read(ADDR_ERRORS + 8'(n), errs[n]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Access rules with bits set
  // --------------------------------------------------------------------------

  task automatic status_rules();
    logic [3:0] bits;

    expect_status(4'hF, "after malformed blocks on every lane");
    ring.write(ADDR_ERR_STATUS, 32'h0);
    expect_status(4'hF, "after a write of 0");
    ring.write(ADDR_ERR_STATUS, 32'hFFFF_FFF0);
    expect_status(4'hF, "after a write of bits 31:4");
    ring.write(ADDR_CONTROL, 32'h3);
    expect_status(4'hF, "after a counter clear");
    ring.write(ADDR_CONTROL, 32'h2);
    expect_status(4'hF, "after a counter clear with counting off");
    ring.write(ADDR_CONTROL, 32'h1);
    expect_counters(0, 0, "after the counter clears");

    bits = 4'hF;
    for (int n = 0; n < LANES; n++) begin
      ring.write(ADDR_ERR_STATUS, ((n % 2 == 1) ? 32'hFFFF_FFF0 : 32'h0) | (32'h1 << n));
      bits[n] = 1'b0;
      expect_status(bits, $sformatf("after a write of 1 to bit %0d", n));
    end
    ring.write(ADDR_ERR_STATUS, 32'hF);
    expect_status(4'h0, "after a write of 1 to cleared bits");
  endtask

  // --------------------------------------------------------------------------
  // Set, hold and clear over rounds of packets
  // --------------------------------------------------------------------------

  // Before each round some bits are cleared and counting is switched. Every
  // bit is set once with counting off, held through good blocks of its
  // lane, and left clear by a good block after a clear.
  task automatic status_rounds();
    logic [31:0] clears [STATUS_ROUNDS];
    bit          enables [STATUS_ROUNDS];
    logic [3:0]  bits;
    logic [3:0]  events;
    logic [31:0] errs [LANES];
    int          counted [LANES];

    clears  = '{32'h0, 32'hD, 32'hFFFF_FFF2, 32'hF, 32'h0, 32'h9, 32'h2, 32'h1, 32'hFFFF_FFFF};
    enables = '{1, 0, 0, 1, 1, 0, 1, 1, 1};

    bits = 4'h0;
    for (int n = 0; n < LANES; n++) begin
      counted[n] = 0;
    end
    for (int round = 0; round < STATUS_ROUNDS; round++) begin
      ring.write(ADDR_CONTROL, 32'(enables[round]));
      ring.write(ADDR_ERR_STATUS, clears[round]);
      bits &= ~clears[round][3:0];
      expect_status(bits, $sformatf("after the clear before round %0d", round));

      replay_round(round);
      wait_output((round + 1) * LANES * BLOCK_BEATS);
      events = round_errors(round);
      bits  |= events;
      for (int n = 0; n < LANES; n++) begin
        if (enables[round] && events[n]) begin
          counted[n]++;
        end
      end
      expect_status(bits, $sformatf("after round %0d, malformed lanes %04b, count enable %0d",
                                    round, events, enables[round]));
    end

    read_errors(errs);
    for (int n = 0; n < LANES; n++) begin
      if (errs[n] !== 32'(counted[n])) begin
        fail($sformatf("ERRORS_%0d reads %0d after the rounds, want %0d counted with counting on",
                       n, errs[n], counted[n]));
      end
    end
    ring.write(ADDR_CONTROL, 32'h1);
  endtask

  // --------------------------------------------------------------------------
  // Race of a clear and a set
  // --------------------------------------------------------------------------

  function automatic longint common_divisor(input longint a, input longint b);
    longint rest;

    while (b != 0) begin
      rest = a % b;
      a    = b;
      b    = rest;
    end
    return a;
  endfunction

  // Grid and phases from the periods as simulated
  task automatic sweep_grid();
    realtime edge_time;
    longint  clk_ps;
    longint  ring_ps;
    longint  shift [SWEEP_PHASES];
    longint  target;
    longint  distance;
    longint  best;
    longint  gap;
    int      targets;
    int      pick;
    bit      taken;

    @(posedge clk);
    edge_time = $realtime;
    @(posedge clk);
    clk_ps = longint'(($realtime - edge_time) * 1000.0);
    @(posedge ring_clk);
    edge_time = $realtime;
    @(posedge ring_clk);
    ring_ps = longint'(($realtime - edge_time) * 1000.0);

    grid_cycles = int'(ring_ps / common_divisor(clk_ps, ring_ps));
    grid_cycles = grid_cycles * 8 / int'(common_divisor(longint'(grid_cycles), 8));
    if (grid_cycles > GRID_LIMIT) begin
      fail($sformatf("clk %0d ps and ring_clk %0d ps have no common grid within %0d clk cycles",
                     clk_ps, ring_ps, GRID_LIMIT));
      grid_cycles = 8;
    end

    // Start cycles 8m of the grid whose ring edges lie nearest to evenly
    // spaced points of one ring cycle
    targets     = int'((ring_ps + clk_ps - 1) / clk_ps) + 1;
    phase_count = 0;
    for (int p = 0; p < targets && p < SWEEP_PHASES; p++) begin
      target = longint'(p) * ring_ps / longint'(targets);
      best   = ring_ps;
      pick   = 0;
      for (int m = 0; m < grid_cycles / 8; m++) begin
        distance = (8 * longint'(m) * clk_ps) % ring_ps;
        distance = (distance > target) ? distance - target : target - distance;
        distance = (ring_ps - distance < distance) ? ring_ps - distance : distance;
        if (distance < best) begin
          best = distance;
          pick = m;
        end
      end
      taken = 0;
      for (int q = 0; q < phase_count; q++) begin
        taken |= phase_cycle[q] == 8 * pick;
      end
      if (!taken) begin
        phase_cycle[phase_count] = 8 * pick;
        shift[phase_count]       = (8 * longint'(pick) * clk_ps) % ring_ps;
        phase_count++;
      end
    end

    // No two neighbouring phases may be a clk cycle or more apart
    for (int p = 0; p < phase_count; p++) begin
      gap = ring_ps;
      for (int q = 0; q < phase_count; q++) begin
        distance = (shift[q] - shift[p] + ring_ps) % ring_ps;
        if (q != p && distance < gap) begin
          gap = distance;
        end
      end
      if (gap > clk_ps) begin
        fail($sformatf("the sweep's phases leave %0d ps of the ring cycle after %0d ps unmet", gap, shift[p]));
      end
    end
    $display("NOTE  sweep grid of %0d clk cycles of %0d ps and ring cycles of %0d ps, %0d phases", grid_cycles,
             clk_ps, ring_ps, phase_count);
  endtask

  // Lets the last sweep round's blocks leave before the round is sent again
  task automatic sweep_drain();
    if (sink.pointer > SWEEP_ROUND * LANES * BLOCK_BEATS) begin
      wait_output((SWEEP_ROUND + 1) * LANES * BLOCK_BEATS);
    end
  endtask

  // One trial: the sweep round starts at the grid cycle of PHASE, and a
  // write is taken at ring edge OFFSET after that cycle. ERR_STATUS and
  // ERRORS_N are read once the round's blocks have left.
  task automatic sweep_trial(input logic [7:0] addr, input logic [31:0] data, input int phase,
                             input int offset, output logic [3:0] bits, output logic [31:0] errs [LANES]);
    logic [31:0] value;
    longint      start;

    sweep_drain();
    do begin
      @(negedge clk);
    end while (cycle % grid_cycles != phase_cycle[phase]);
    start = ring.cycle;
    fork
      begin
        replay_round(SWEEP_ROUND);
      end
      begin
        while (ring.cycle < start + longint'(offset) - 2) begin
          @(negedge ring_clk);
        end
        ring.write(addr, data);
        if (ring.accept_cycle != start + longint'(offset)) begin
          fail($sformatf("sweep write taken at ring edge %0d, want %0d", ring.accept_cycle - start, offset));
        end
      end
    join

    // Lane 3's block leaves last, so every event is past once it starts.
    // The next trial waits for the rest of it.
    wait_output((SWEEP_ROUND * LANES + 3) * BLOCK_BEATS + 1);
    ring.read(ADDR_ERR_STATUS, value);
    if (value[31:4] !== 28'h0) begin
      fail($sformatf("ERR_STATUS reads 0x%08h", value));
    end
    bits = value[3:0];
    read_errors(errs);
  endtask

  // Polls ERR_STATUS through one sweep round from ring edge DELAY after the
  // grid cycle. Narrows each lane's event to the ring edges between the
  // last poll that saw its bit clear and the first that saw it set.
  task automatic sweep_poll(input int delay, inout int cleared_at [LANES], inout int set_at [LANES]);
    logic [31:0] value;
    logic [3:0]  seen;
    longint      start;
    int          latency;
    int          polls;
    int          offset;

    ring.write(ADDR_ERR_STATUS, 32'hF);
    sweep_drain();
    do begin
      @(negedge clk);
    end while (cycle % grid_cycles != phase_cycle[0]);
    start = ring.cycle;
    seen  = 4'h0;
    polls = 0;
    replay_round(SWEEP_ROUND);
    while (ring.cycle < start + longint'(delay)) begin
      @(negedge ring_clk);
    end

    // Each poll is taken 2 ring cycles after the response before it left
    do begin
      ring.read(ADDR_ERR_STATUS, value);
      offset = int'(ring.accept_cycle - start);
      if (polls == 0) begin
        latency = int'(ring.latency);
      end else if (int'(ring.latency) != latency) begin
        fail($sformatf("ERR_STATUS poll %0d took %0d ring cycles, the first %0d", polls, ring.latency, latency));
      end
      for (int n = 0; n < LANES; n++) begin
        if (value[n]) begin
          if (set_at[n] < 0 || offset < set_at[n]) begin
            set_at[n] = offset;
          end
        end else if (seen[n]) begin
          fail($sformatf("ERR_STATUS bit %0d cleared itself at poll %0d", n, polls));
        end else if (offset > cleared_at[n]) begin
          cleared_at[n] = offset;
        end
      end
      seen |= value[3:0];
      polls++;
    end while (seen != 4'hF && polls < 200);
    $display("NOTE  %0d ERR_STATUS polls from ring edge %0d, %0d ring cycles each", polls, delay, latency);
  endtask

  // Two poll series half a poll apart bound the sweep
  task automatic sweep_calibrate(output int first, output int last);
    int cleared_at [LANES];
    int set_at [LANES];

    for (int n = 0; n < LANES; n++) begin
      cleared_at[n] = -1;
      set_at[n]     = -1;
    end
    sweep_poll(0, cleared_at, set_at);
    sweep_poll(4, cleared_at, set_at);

    first = 1 << 30;
    last  = 0;
    for (int n = 0; n < LANES; n++) begin
      if (cleared_at[n] < 0 || set_at[n] < 0 || set_at[n] <= cleared_at[n]) begin
        fail($sformatf("ERR_STATUS bit %0d was not seen clear and then set while polled", n));
        first = 0;
        last  = 0;
        return;
      end
      first = (cleared_at[n] < first) ? cleared_at[n] : first;
      last  = (set_at[n] > last) ? set_at[n] : last;
      $display("NOTE  lane %0d error event between polls taken at ring edges %0d and %0d", n, cleared_at[n],
               set_at[n]);
    end

    // One ring cycle more on each side covers the events of the other phases
    first--;
    last++;
    if (last - first + 1 > SWEEP_SPAN) begin
      fail($sformatf("error events spread over ring edges %0d to %0d", first, last));
      last = first + SWEEP_SPAN - 1;
    end
    $display("NOTE  sweep over ring edges %0d to %0d", first, last);
  endtask

  // A clear and a CONTROL write of 0x0 taken at the same ring edge are
  // served at the same core edge, so the pair gives the order of that edge
  // and the event. A bit left set with its event counted is a race at one
  // edge, which only one ring edge of a phase can meet.
  task automatic status_sweep();
    int          first;
    int          last;
    int          span;
    int          bit_set [LANES][SWEEP_PHASES][SWEEP_SPAN];
    int          counted [LANES][SWEEP_PHASES][SWEEP_SPAN];
    int          scanned [SWEEP_PHASES];
    int          boundary [LANES];
    int          same_edge [LANES];
    int          clear_same_edge [LANES];
    int          trials;
    bit          wanted [SWEEP_SPAN];
    logic [3:0]  bits;
    logic [31:0] errs [LANES];
    logic [31:0] errs_before [LANES];

    sink.ready_mode = 0;
    trials = 0;
    sweep_grid();
    sweep_calibrate(first, last);
    span = last - first + 1;
    for (int n = 0; n < LANES; n++) begin
      same_edge[n] = 0;
      clear_same_edge[n] = 0;
      for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
        for (int index = 0; index < SWEEP_SPAN; index++) begin
          bit_set[n][phase][index] = -1;
          counted[n][phase][index] = -1;
        end
      end
    end
    read_errors(errs_before);

    for (int phase = 0; phase < phase_count; phase++) begin
      logic [3:0] cleared;

      // ERR_STATUS clears at rising offsets, with counting on throughout,
      // until every bit has once been left clear
      cleared        = 4'h0;
      scanned[phase] = 0;
      for (int index = 0; index < span && cleared != 4'hF; index++) begin
        ring.write(ADDR_ERR_STATUS, 32'hF);
        sweep_trial(ADDR_ERR_STATUS, 32'hF, phase, first + index, bits, errs);
        trials++;
        scanned[phase]++;
        cleared |= ~bits;
        for (int n = 0; n < LANES; n++) begin
          bit_set[n][phase][index] = int'(bits[n]);
          if (errs[n] != errs_before[n] + 1) begin
            fail($sformatf("ERRORS_%0d rose by %0d in a sweep round with counting on", n,
                           errs[n] - errs_before[n]));
          end
        end
        errs_before = errs;
      end

      // CONTROL writes at each lane's last set outcome and the write after
      for (int index = 0; index < SWEEP_SPAN; index++) begin
        wanted[index] = 0;
      end
      for (int n = 0; n < LANES; n++) begin
        boundary[n] = -1;
        for (int index = 0; index < scanned[phase]; index++) begin
          if (bit_set[n][phase][index] == 1) begin
            boundary[n] = index;
          end
        end
        if (boundary[n] >= 0) begin
          wanted[boundary[n]] = 1;
        end
        if (boundary[n] + 1 < scanned[phase]) begin
          wanted[boundary[n] + 1] = 1;
        end
      end
      for (int index = 0; index < scanned[phase]; index++) begin
        if (!wanted[index]) begin
          continue;
        end
        ring.write(ADDR_ERR_STATUS, 32'hF);
        sweep_trial(ADDR_CONTROL, 32'h0, phase, first + index, bits, errs);
        ring.write(ADDR_CONTROL, 32'h1);
        trials++;
        for (int n = 0; n < LANES; n++) begin
          if (!bits[n]) begin
            fail($sformatf("ERR_STATUS bit %0d not set by a malformed block that met a CONTROL write of 0x0 at ring edge %0d",
                           n, first + index));
          end
          if (errs[n] != errs_before[n] && errs[n] != errs_before[n] + 1) begin
            fail($sformatf("ERRORS_%0d rose by %0d in a sweep round", n, errs[n] - errs_before[n]));
          end
          counted[n][phase][index] = int'(errs[n] != errs_before[n]);
        end
        errs_before = errs;
      end

      // Counter clears at the same offsets leave every bit set. Phase 0
      // takes every offset of its CONTROL writes, and each other phase the
      // offsets at which a lane met its event at the serving edge.
      for (int index = 0; index < scanned[phase]; index++) begin
        bit race;

        race = 0;
        for (int n = 0; n < LANES; n++) begin
          race |= counted[n][phase][index] == 1 && bit_set[n][phase][index] == 1;
        end
        if (!wanted[index] || (phase != 0 && !race)) begin
          continue;
        end
        ring.write(ADDR_ERR_STATUS, 32'hF);
        sweep_trial(ADDR_CONTROL, 32'h3, phase, first + index, bits, errs);
        trials++;
        if (bits != 4'hF) begin
          fail($sformatf("ERR_STATUS reads %04b after a counter clear at ring edge %0d of a malformed round",
                         bits, first + index));
        end
        for (int n = 0; n < LANES; n++) begin
          if (errs[n] > 1) begin
            fail($sformatf("ERRORS_%0d reads %0d after a counter clear and one malformed block", n, errs[n]));
          end
        end

        // An event that the CONTROL write of 0x0 at this edge counted came
        // at S or before, and the clear at S+1 removes it
        for (int n = 0; n < LANES; n++) begin
          if (counted[n][phase][index] == 1 && errs[n] != 0) begin
            fail($sformatf("ERRORS_%0d reads %0d after a counter clear at ring edge %0d, which an event at S or before must not outlast",
                           n, errs[n], first + index));
          end
          if (counted[n][phase][index] == 1 && bit_set[n][phase][index] == 1) begin
            clear_same_edge[n]++;
          end
        end
        errs_before = errs;
      end
    end

    // Scoreboard
    for (int n = 0; n < LANES; n++) begin
      for (int phase = 0; phase < phase_count; phase++) begin
        int    phase_same;
        int    last_counted;
        bit    any_set;
        bit    any_cleared;
        string outcomes;

        phase_same   = 0;
        last_counted = -1;
        any_set      = 0;
        any_cleared  = 0;
        outcomes     = "";
        for (int index = 0; index < scanned[phase]; index++) begin
          int    set_now;
          int    counted_now;
          string mark;

          set_now     = bit_set[n][phase][index];
          counted_now = counted[n][phase][index];
          any_set     |= set_now == 1;
          any_cleared |= set_now == 0;

          // S set or c cleared, then + counted, - not counted or . no CONTROL write
          mark = (set_now == 1) ? "S" : "c";
          if (counted_now == 1) begin
            mark = {mark, "+"};
          end else if (counted_now == 0) begin
            mark = {mark, "-"};
          end else begin
            mark = {mark, "."};
          end
          outcomes = {outcomes, mark, " "};
          if (index > 0 && set_now == 1 && bit_set[n][phase][index - 1] == 0) begin
            fail($sformatf("lane %0d phase %0d: ERR_STATUS set again after a clear at ring edge %0d",
                           n, phase, first + index));
          end
          if (counted_now >= 0) begin
            if (last_counted == 1 && counted_now == 0) begin
              fail($sformatf("lane %0d phase %0d: event not counted after a CONTROL write at ring edge %0d, but counted after an earlier one",
                             n, phase, first + index));
            end
            last_counted = counted_now;
            if (set_now == 0 && counted_now == 0) begin
              fail($sformatf("lane %0d phase %0d: a clear at ring edge %0d lost an event that came after it",
                             n, phase, first + index));
            end
            if (set_now == 1 && counted_now == 1) begin
              phase_same++;
            end
          end
        end
        if (!any_set || !any_cleared) begin
          fail($sformatf("lane %0d phase %0d: the sweep gave only one outcome (%s)", n, phase, outcomes));
        end
        if (phase_same > 1) begin
          fail($sformatf("lane %0d phase %0d: %0d writes met the event at its own edge", n, phase, phase_same));
        end
        same_edge[n] += phase_same;
        $display("NOTE  lane %0d phase %0d from ring edge %0d: %s", n, phase, first, outcomes);
      end
      if (same_edge[n] == 0) begin
        fail($sformatf("lane %0d: no clear met the error event at its own edge with the bit left set", n));
      end else if (clear_same_edge[n] == 0) begin
        fail($sformatf("lane %0d: no counter clear met the error event at its serving edge", n));
      end
    end
    $display("NOTE  error status sweep: %0d trials, same-edge races met %0d %0d %0d %0d", trials,
             same_edge[0], same_edge[1], same_edge[2], same_edge[3]);
    $display("NOTE  counter clears of 0x3 at a same-edge race: %0d %0d %0d %0d", clear_same_edge[0],
             clear_same_edge[1], clear_same_edge[2], clear_same_edge[3]);
  endtask

  task automatic test_error_status();
    status_rules();
    status_rounds();
    status_sweep();

    // The rest of ends, counted from a clear after the last trial's blocks
    // have left
    sweep_drain();
    ring.write(ADDR_CONTROL, 32'h3);
    ring.write(ADDR_ERR_STATUS, 32'hF);
    restart_lanes(SWEEP_ROUND + 1);
    sink.restart((SWEEP_ROUND + 1) * LANES * BLOCK_BEATS);
    start_lanes(lane_packet_count, 0);
    wait_output(sink.count);
    wait_cycles(200);
    expect_counters((SWEEP_ROUND + 1) * LANES, sink.blocks(), "after the error status checks");
    expect_status(4'hF, "after the rest of ends");
  endtask

  // --------------------------------------------------------------------------
  // Set at a saturated counter
  // --------------------------------------------------------------------------

  // ERRORS_N cannot reach 0xFFFF_FFFF in a run, so the probe testbench
  // deposits 0xFFFF_FFFE into it between two core edges. That value leaves
  // the counter's flags for a low half of all ones and for saturation at 0,
  // as they were, so the node is in a state that counting would reach.
  task automatic deposit_errors(input int lane_index, input logic [31:0] value);
    deposit_value = value;
    deposit_index = 4 + lane_index;
    while (deposit_index >= 0) begin
      @(posedge clk);
    end
    ring.expect_read(ADDR_ERRORS + 8'(lane_index), value,
                     $sformatf("ERRORS_%0d after its deposit", lane_index));
  endtask

  task automatic expect_round_counters(input logic [31:0] errs [LANES], input int blocks, input string what);
    for (int n = 0; n < LANES; n++) begin
      ring.expect_read(ADDR_ERRORS + 8'(n), errs[n], $sformatf("%s: ERRORS_%0d", what, n));
      ring.expect_read(ADDR_BLOCKS + 8'(n), 32'(blocks), $sformatf("%s: BLOCKS_%0d", what, n));
    end
    ring.expect_read(ADDR_OUT_BLOCKS, 32'(blocks * LANES), $sformatf("%s: OUT_BLOCKS", what));
  endtask

  // Each lane in turn: its counter is deposited one below saturation, a
  // round with a malformed block of the lane saturates it, and after a
  // clear of every bit a second such round must set the lane's bit and
  // leave the counter at 0xFFFF_FFFF. The other lanes' bits and counters
  // follow their own blocks alone.
  task automatic status_saturated();
    int          rounds [$];
    logic [3:0]  events;
    logic [31:0] errs [LANES];
    string       what;

    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      rounds.delete();
      for (int round = 0; round < STATUS_ROUNDS && rounds.size() < 2; round++) begin
        events = round_errors(round);
        if (events[lane_index]) begin
          rounds.push_back(round);
        end
      end

      ring.write(ADDR_CONTROL, 32'h3);
      ring.write(ADDR_ERR_STATUS, 32'hF);
      expect_status(4'h0, $sformatf("before lane %0d saturates", lane_index));
      deposit_errors(lane_index, 32'hFFFF_FFFE);
      for (int n = 0; n < LANES; n++) begin
        errs[n] = (n == lane_index) ? 32'hFFFF_FFFE : 32'h0;
      end

      for (int step = 0; step < 2; step++) begin
        if (step == 1) begin
          ring.write(ADDR_ERR_STATUS, 32'hF);
          expect_status(4'h0, $sformatf("with ERRORS_%0d saturated", lane_index));
        end
        replay_round(rounds[step]);
        wait_output((rounds[step] + 1) * LANES * BLOCK_BEATS);
        wait_cycles(200);
        events = round_errors(rounds[step]);
        for (int n = 0; n < LANES; n++) begin
          if (events[n] && errs[n] != 32'hFFFF_FFFF) begin
            errs[n]++;
          end
        end
        if (step == 0) begin
          what = $sformatf("round %0d with ERRORS_%0d one below saturation", rounds[step], lane_index);
        end else begin
          what = $sformatf("round %0d with ERRORS_%0d saturated", rounds[step], lane_index);
        end
        expect_status(events, what);
        expect_round_counters(errs, step + 1, what);
      end
    end

    // A counter clear ends the saturation, and the rest of ends counts again
    ring.write(ADDR_CONTROL, 32'h3);
    ring.write(ADDR_ERR_STATUS, 32'hF);
    restart_lanes(SWEEP_ROUND + 1);
    sink.restart((SWEEP_ROUND + 1) * LANES * BLOCK_BEATS);
    start_lanes(lane_packet_count, 0);
    wait_output(sink.count);
    wait_cycles(200);
    expect_counters((SWEEP_ROUND + 1) * LANES, sink.blocks(), "after the saturated counters");
    expect_status(4'hF, "after the saturated counters and the rest of ends");
  endtask

  // Checks that need the probe testbench, which counts the edges at which
  // a lane's event and a clear of its bit reached ERR_STATUS together
  task automatic test_status_probe();
    if (status_races < 0) begin
      fail("+probe is given, but no probe of the ring node counts races");
      return;
    end
    $display("NOTE  same-edge races at ERR_STATUS: %0d", status_races);
    if (status_races == 0) begin
      fail("no lane event met a clear of its ERR_STATUS bit at the same core edge");
    end
    status_saturated();
  endtask

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  // One ERR_STATUS read taken at a chosen ring edge around the fall of a
  // core reset, with every bit set before it
  task automatic status_window(input int ring_edge, input int packet);
    localparam int STATUS_WINDOW_CYCLES = 200;

    logic [31:0] value;
    record_t     entry;
    realtime     taken_time;
    realtime     fall_time;
    real         taken;
    bit          was_refused;
    string       what;

    what = $sformatf("ERR_STATUS read at ring edge %0d of a %0d-cycle core reset", ring_edge, STATUS_WINDOW_CYCLES);
    @(negedge ring_clk);
    fork
      begin
        repeat (ring_edge + 2) @(negedge ring_clk);
        ring.queue(frame(READ_REQUEST, 4'd0, ADDR_ERR_STATUS, 32'h0));
        ring.wait_taken();
        taken_time = ring.accept_time;
        ring.finish_access(READ_REQUEST, ADDR_ERR_STATUS, 32'h0, value, entry, MAY_REFUSE);
        was_refused = ring.refused;
      end
      begin
        repeat (4) @(negedge ring_clk);
        @(negedge clk);
        rst_n     = 1'b0;
        fall_time = $realtime;
        core_reset_hold(STATUS_WINDOW_CYCLES, packet);
      end
    join

    taken = (taken_time - fall_time) / ring_period_ns;
    if (taken <= real'(ring_edge - 1) || taken >= real'(ring_edge)) begin
      fail($sformatf("%s: taken %0.2f ring cycles from the fall", what, taken));
    end
    if (was_refused && taken <= -2.0) begin
      fail($sformatf("%s: refused, but taken %0.2f ring cycles before the fall", what, -taken));
    end
    if (!was_refused && taken >= 7.0) begin
      fail($sformatf("%s: served, but taken %0.2f ring cycles after the fall", what, taken));
    end
    if (!was_refused && value !== 32'hF) begin
      fail($sformatf("%s: served with 0x%08h, the value before the reset is 0x0000000f", what, value));
    end
    if (was_refused) begin
      $display("NOTE  %s: refused", what);
    end else begin
      $display("NOTE  %s: served", what);
    end

    repeat (CORE_VIEW_CYCLES) @(negedge ring_clk);
    if (!ring.quiet()) begin
      fail($sformatf("%s: stray frames on ring_out after the reset", what));
      ring.flush();
    end
    expect_status(4'h0, $sformatf("after the reset of the %s", what));
  endtask

  // Polls ERR_STATUS until every lane has set its bit
  task automatic wait_status(input logic [3:0] bits, input string what);
    logic [31:0] value;
    int          polls;

    polls = 0;
    do begin
      ring.read(ADDR_ERR_STATUS, value);
      polls++;
    end while (value[3:0] != bits && polls < 400);
    if (value !== 32'(bits)) begin
      fail($sformatf("ERR_STATUS %s reads 0x%08h, want 0x%08h", what, value, 32'(bits)));
    end
  endtask

  task automatic reset_core_status();
    localparam int STATUS_RESET_CYCLES = 1200;

    logic [31:0] value;
    longint      id_latency;
    longint      normal_pair;
    longint      normal_pass;
    longint      pair;
    longint      pass;
    int          first;
    int          packet;
    bit          answered;

    // Every lane's first packet of ends is malformed
    first = lane_packet_count;
    load_case("ends");
    start_lanes(first + 1, 0);
    wait_output((first + 1) * LANES * BLOCK_BEATS);
    wait_cycles(100);
    expect_status(4'hF, "after a malformed block on every lane");
    ring.read(ADDR_ID, value);
    id_latency = ring.latency;
    access_then_pass(READ_REQUEST, ADDR_ERR_STATUS, 32'h0, MUST_SERVE, value, normal_pair, normal_pass);
    if (value !== 32'hF) begin
      fail($sformatf("ERR_STATUS read before a core reset gives 0x%08h, want 0x0000000f", value));
    end

    // Refused at once during a long reset, with the frame behind passing
    answered = 0;
    fork
      core_reset(STATUS_RESET_CYCLES, first + 1);
      begin
        repeat (CORE_VIEW_CYCLES) @(negedge ring_clk);
        ring.expect_read(ADDR_ERR_STATUS, 32'h0, "ERR_STATUS during a core reset", MUST_REFUSE);
        if (ring.latency > id_latency) begin
          fail($sformatf("refused ERR_STATUS read took %0d ring cycles, an ID read %0d", ring.latency, id_latency));
        end
        ring.write(ADDR_ERR_STATUS, 32'h0000_000F, MUST_REFUSE);
        if (ring.latency > id_latency) begin
          fail($sformatf("refused ERR_STATUS write took %0d ring cycles, an ID read %0d", ring.latency, id_latency));
        end
        access_then_pass(WRITE_REQUEST, ADDR_ERR_STATUS, 32'hFFFF_FFFF, MUST_REFUSE, value, pair, pass);
        if (pair > normal_pair || pass > normal_pass) begin
          fail($sformatf("refused ERR_STATUS write and a passed frame took %0d ring cycles (%0d passing), want at most %0d (%0d)",
                         pair, pass, normal_pair, normal_pass));
        end
        access_then_pass(READ_REQUEST, ADDR_ERR_STATUS, 32'h0, MUST_REFUSE, value, pair, pass);
        if (pair > normal_pair || pass > normal_pass) begin
          fail($sformatf("refused ERR_STATUS read and a passed frame took %0d ring cycles (%0d passing), want at most %0d (%0d)",
                         pair, pass, normal_pair, normal_pass));
        end
        answered = rst_n === 1'b0;
      end
      begin
        logic [31:0] first_value;
        record_t     entry;

        // A read presented in the first ring cycle after the release
        @(posedge rst_n);
        ring.queue(frame(READ_REQUEST, 4'd0, ADDR_ERR_STATUS, 32'h0));
        ring.wait_taken();
        ring.finish_access(READ_REQUEST, ADDR_ERR_STATUS, 32'h0, first_value, entry, MAY_REFUSE);
        if (!ring.refused && first_value !== 32'h0) begin
          fail($sformatf("ERR_STATUS read as a core reset ends gives 0x%08h, want 0", first_value));
        end
      end
    join
    if (!answered) begin
      fail("the ERR_STATUS accesses during the core reset did not finish before it ended");
    end
    repeat (CORE_VIEW_CYCLES) @(negedge ring_clk);
    expect_status(4'h0, "after a core reset with refused writes");

    // Nothing of the refused writes acts once the bits are set again
    start_lanes(first + 2, 0);
    wait_output((first + 2) * LANES * BLOCK_BEATS);
    wait_cycles(100);
    expect_status(4'hF, "set again after a core reset with refused writes");

    // Reads around the fall of a reset, each after a malformed round
    packet = first + 2;
    for (int ring_edge = -2; ring_edge <= 8; ring_edge++) begin
      status_window(ring_edge, packet);
      start_lanes(packet + 1, 0);
      wait_status(4'hF, $sformatf("after the malformed round following the reset at ring edge %0d", ring_edge));
      packet++;
    end

    // The last round is well formed
    core_reset(CORE_RESET_CYCLES, lane_packet_count - 1);
    start_lanes(lane_packet_count, 0);
    wait_output(sink.count);
    wait_cycles(100);
    expect_status(4'h0, "after the last round");
    expect_counters(count_from_block, sink.blocks(), "after the ERR_STATUS resets");
  endtask

  // --------------------------------------------------------------------------
  // Ring access rules
  // --------------------------------------------------------------------------

  // The random case has no malformed block, so no write may set a bit
  task automatic ring_status();
    logic [31:0] value;
    logic [31:0] patterns [5];
    longint      core_latency;
    longint      status_latency;
    longint      id_latency;

    patterns = '{32'hFFFF_FFFF, 32'hFFFF_FFF0, 32'h0000_000F, 32'hA5A5_A5A5, 32'h0000_0000};

    expect_status(4'h0, "with no malformed block");
    foreach (patterns[i]) begin
      ring.write(ADDR_ERR_STATUS, patterns[i]);
      expect_status(4'h0, $sformatf("after a write of 0x%08h", patterns[i]));
    end

    // ERR_STATUS of other nodes
    for (int hops = 1; hops < 16; hops++) begin
      ring.pass(frame(WRITE_REQUEST, 4'(hops), ADDR_ERR_STATUS, 32'h0000_000F));
      ring.pass(frame(READ_REQUEST, 4'(hops), ADDR_ERR_STATUS, 32'h0));
    end

    // Served through the crossing as every core register, not at once
    ring.read(ADDR_BLOCKS, value);
    core_latency = ring.latency;
    ring.read(ADDR_ERR_STATUS, value);
    status_latency = ring.latency;
    ring.read(ADDR_ID, value);
    id_latency = ring.latency;
    if (status_latency != core_latency || status_latency <= id_latency) begin
      fail($sformatf("ERR_STATUS read took %0d ring cycles, BLOCKS_0 %0d and ID %0d", status_latency, core_latency,
                     id_latency));
    end

    // CONTROL and ERR_STATUS leave each other alone
    ring.write(ADDR_CONTROL, 32'h3);
    expect_status(4'h0, "after a counter clear");
    ring.write(ADDR_ERR_STATUS, 32'h3);
    ring.expect_read(ADDR_CONTROL, 32'h1, "CONTROL after an ERR_STATUS write");
    ring.expect_read(ADDR_ID, 32'h4C5A_4432, "ID of revision 2");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    $timeformat(-9, 3, "", 0);
    for (int n = 0; n < LANES; n++) begin
      lane_running[n] = 1'b0;
      lane_limit[n]   = 0;
      lane_pause[n]   = NO_PAUSE;
      lane_gap[n]     = 0;
      lane_garble[n]  = 1'b0;
    end

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = test.len();
      foreach (test[i]) begin
        seed = (seed * 31 + int'(test[i])) % 1_000_003;
      end
    end
    void'($urandom(seed));

    // The ring clock starts at a phase that differs between runs. With clk
    // at 1.0 ns its edges stay at least 50 ps from every clk edge, so no
    // reset or frame is sampled in a race.
    ring_phase_ns = 0.05 + 0.4 * real'((seed * 37) % 97) / 97.0 + 0.5 * real'(seed % 9);
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    $display("NOTE  test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns from %0.3f ns",
             test, seed, period_ns, ring_period_ns, ring_phase_ns);
    clocks_ready = 1;

    case (test)
      "workload":     test_workload();
      "sizes":        run_stream("sizes", 30, 1, 10);
      "malformed": begin
        run_stream("malformed", 0, 1, 25, "ends");
        test_error_status();
        if ($test$plusargs("probe")) begin
          test_status_probe();
        end
      end
      "replicate":    run_stream("replicate", 40, 0, 0);
      "random":       run_stream("random", 15, 1, 30);
      "backpressure": test_backpressure();
      "reset_core": begin
        test_reset_core();
        reset_core_status();
      end
      "reset_ring":   test_reset_ring();
      "reset_both":   test_reset_both();
      "ring": begin
        test_ring();
        ring_status();
      end
      "order":        test_order();
      "sideband":     test_sideband();
      default:        fail($sformatf("unknown test '%s'", test));
    endcase

    if (sink.pointer < sink.count) begin
      fail($sformatf("only %0d of %0d output beats seen", sink.pointer, sink.count));
    end
    far_enrolled();
    if (sink.pointer >= sink.count) begin
      lane[0].far_finish();
      lane[1].far_finish();
      lane[2].far_finish();
      lane[3].far_finish();
    end
    $display("NOTE  %0d cycles, %0d output beats, %0d ring frames, %0d errors",
             cycle, sink.beats_seen, ring.frames_out, errors);
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

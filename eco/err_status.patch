diff --git a/rtl/top/lzd_ring_node.sv b/rtl/top/lzd_ring_node.sv
index ad23cb5..d0196f6 100644
--- a/rtl/top/lzd_ring_node.sv
+++ b/rtl/top/lzd_ring_node.sv
@@ -27,12 +27,13 @@ module lzd_ring_node (
   localparam logic [7:0]  ADDR_ID          = 8'h00;
   localparam logic [7:0]  ADDR_SCRATCH     = 8'h01;
   localparam logic [7:0]  ADDR_CONTROL     = 8'h02;
+  localparam logic [7:0]  ADDR_ERR_STATUS  = 8'h03;
   localparam logic [7:0]  ADDR_BLOCKS      = 8'h10;
   localparam logic [7:0]  ADDR_OUT_BLOCKS  = 8'h1C;
 
   localparam logic [3:0]  STATUS_REFUSED   = 4'd1;
 
-  localparam logic [31:0] ID_VALUE         = 32'h4C5A_4431;
+  localparam logic [31:0] ID_VALUE         = 32'h4C5A_4432;
   localparam int          COUNTERS         = 13;
 
   // --------------------------------------------------------------------------
@@ -74,7 +75,8 @@ module lzd_ring_node (
   assign in_data    = ring_in_data[31:0];
   assign in_request = ~in_kind[1];
   assign in_local   = in_request & (in_hops == 4'd0);
-  assign in_core    = in_local & ((in_addr == ADDR_CONTROL) | ((in_addr >= ADDR_BLOCKS) & (in_addr <= ADDR_OUT_BLOCKS)));
+  assign in_core    = in_local & ((in_addr == ADDR_CONTROL) | (in_addr == ADDR_ERR_STATUS) |
+                                 ((in_addr >= ADDR_BLOCKS) & (in_addr <= ADDR_OUT_BLOCKS)));
   assign in_refused = in_core & core_reset_seen;
   assign accept     = ring_in_ready & ring_in_valid;
 
@@ -207,6 +209,8 @@ module lzd_ring_node (
   logic                    clear_write;
   logic                    count_enable;
   logic [31:0]             core_read;
+  logic [3:0]              error_clear;
+  logic [3:0]              err_status;
   logic [COUNTERS-1:0]     events;
   logic [COUNTERS-1:0][31:0] counters;
 
@@ -249,6 +253,9 @@ module lzd_ring_node (
     if (core_addr == ADDR_CONTROL) begin
       core_read[0] = count_enable;
     end
+    if (core_addr == ADDR_ERR_STATUS) begin
+      core_read[3:0] = err_status;
+    end
     for (int index = 0; index < COUNTERS; index++) begin
       if (core_addr == ADDR_BLOCKS + 8'(index)) begin
         core_read = counters[index];
@@ -268,6 +275,19 @@ module lzd_ring_node (
     end
   end
 
+  // Error status. A bit is set by the event that its error counter counts,
+  // whether counting is enabled or not, and a set wins over a clear at the
+  // same edge.
+  assign error_clear = (access & core_write & (core_addr == ADDR_ERR_STATUS)) ? frame[3:0] : 4'd0;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      err_status <= 4'd0;
+    end else begin
+      err_status <= events[7:4] | (err_status & ~error_clear);
+    end
+  end
+
   // Counters
   always_ff @(posedge clk) begin
     if (core_reset) begin
diff --git a/tb/README.rst b/tb/README.rst
index c960208..77eff6e 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -79,7 +79,15 @@ Run               Cases               Checks
 ``sizes``         sizes               30% input gaps, ``out_tready`` low in 10% of cycles
 ``malformed``     malformed, ends     error flag and zero fill of every malformed block, ``ERRORS_N``,
                                       ``out_tready`` low in 25% of cycles. In ``ends`` every lane gets its
-                                      own packets of rules 2 and 6 to 8 and a block without literals
+                                      own packets of rules 2 and 6 to 8 and a block without literals.
+                                      Then ``ERR_STATUS``: every bit set by the cases and kept through
+                                      writes of 0 and of bits 31:4 and through counter clears, and
+                                      cleared one bit at a time. The nine rounds of ``malformed`` are
+                                      sent again with bits cleared before each and counting off in
+                                      three, and after each round ``ERR_STATUS`` must hold the bits left
+                                      from before and those of the round's malformed blocks, and
+                                      ``ERRORS_N`` count only those sent with counting on. Last, the race
+                                      sweep of section 9.2 and the rest of ``ends`` counted from a clear
 ``replicate``     replicate           matches of offsets 1 to 7 after 0 to 8 literals, 40% input gaps
 ``random``        random              15% input gaps, ``out_tready`` low in 30% of cycles
 ``backpressure``  held, workload16,   ``out_tready`` low for the first 6000 cycles, then low for 100 to 3000
@@ -113,7 +121,18 @@ Run               Cases               Checks
                                       with the outcome that interface section 6.3 gives for the time it was
                                       taken, a served read returns the count from before the reset, the
                                       queued frame leaves within the latency behind a served access, and
-                                      ``CONTROL`` reads its reset value afterwards
+                                      ``CONTROL`` reads its reset value afterwards. Then ``ends`` is loaded
+                                      and sets every bit of ``ERR_STATUS``. During a 1,200-cycle reset an
+                                      ``ERR_STATUS`` read is refused with status 1 and data 0 and writes
+                                      are refused with their written data, each within the latency of an
+                                      ``ID`` read, and a frame queued behind passes as behind a served
+                                      access. A read presented in the first ring cycle after the reset
+                                      may be served or refused and reads 0 if served. The register
+                                      reads 0 after the reset, and the next malformed round sets every
+                                      bit again. ``ERR_STATUS`` reads taken at
+                                      each ring edge from 2 before to 8 after the fall of 200-cycle
+                                      resets, each after a malformed round, get the outcome of interface
+                                      section 6.3, a served one with the bits from before the reset
 ``reset_ring``    workload16          ``ring_rst_n`` alone with counting off: a 40-cycle reset, and 8-cycle
                                       resets falling in each cycle of an access to a core register, a
                                       ``SCRATCH`` write and a passed frame, and while a response waits for
@@ -129,7 +148,12 @@ Run               Cases               Checks
                                       (hops 1 to 15) and responses passed on, frames presented back to back,
                                       a response held by ``ring_out_ready``, counters with counting off, on and
                                       after a clear, and accesses under traffic with ``ring_out_ready`` low in
-                                      40% of cycles
+                                      40% of cycles. The case has no malformed block, so ``ERR_STATUS``
+                                      must read 0 after writes of all ones, of bits 31:4 and of 0. Frames
+                                      for other nodes at 0x03 pass, ``ERR_STATUS`` answers in the latency
+                                      of ``BLOCKS_0``, longer than ``ID``'s, ``CONTROL`` and
+                                      ``ERR_STATUS`` writes leave each other alone, and ``ID`` reads
+                                      0x4C5A4432
 ``order``         workload16          lane 0 starts 8000 cycles late: no output before it, and lanes 1 to 3
                                       take at most two packets and stall. Lane 2 is then held for 5000 cycles
                                       in mid packet, and the output keeps lane order
@@ -367,3 +391,174 @@ four blocks fail on their data. No run fills the write window while the read
 stage holds a block's end chunk, where the next block's size would show
 instead.
 
+
+9. Error status
+---------------
+
+The bits of ``ERR_STATUS`` are checked in three runs. ``malformed`` sets,
+holds and clears them with the ring at rest and sweeps clears over the
+events, ``reset_core`` reads their refusal and reset, and ``ring`` checks
+the access rules with every bit clear.
+
+9.1 Rounds of packets
+~~~~~~~~~~~~~~~~~~~~~
+
+The nine rounds of ``malformed`` are sent again, one at a time, by moving
+the streams and the output checker back to the round's first packet, as
+after a core reset but with the tile running. Before each round the bits
+of the following table are written 1 and counting is set. After the
+round's four blocks have left, ``ERR_STATUS`` must read the bits left
+from before the round and those of the round's malformed blocks, taken
+from the error flags of ``out.hex``.
+
+=====  ===============  =============  ============  ==================
+Round  Malformed lanes  Cleared bits   Count enable  Bits 3:0 after
+=====  ===============  =============  ============  ==================
+0      0, 1, 3          none           1             1011
+1      0, 2, 3          0, 2, 3        0             1111
+2      1, 2             1, and 31:4    0             1111
+3      0, 1, 3          all            1             1011
+4      0, 2, 3          none (0x0)     1             1111
+5      1, 2             0, 3           0             0110
+6      0, 1, 3          1              1             1111
+7      0, 2, 3          0              1             1111
+8      none             all 32         1             0000
+=====  ===============  =============  ============  ==================
+
+Every bit is therefore set once with counting off, held through a good
+block of its lane, and left clear by a good block after a clear.
+``ERRORS_N`` must then hold only the malformed blocks of the rounds with
+counting on.
+
+9.2 Race of a clear and a set
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The core edge at which a bit is set is not visible at the ports, so the
+race is swept. The first round of ``ends``, one packet of 1 to 3 beats on
+every lane, is sent again for every trial. Each trial starts the round a
+phase of 0 to 4 ``clk`` cycles after a cycle of a 40-cycle grid, which is
+8 ring cycles and 5 turns of the bank schedule, so all trials of one phase
+meet the tile in the same state. The write is taken at a chosen ring edge
+counted from the grid cycle.
+
+Two series of ``ERR_STATUS`` polls, half a poll apart, first bound the
+events of all lanes to ring edges 206 to 210, and the sweep may go one
+ring edge further. The polls also check that a core read taken 2 ring cycles
+after the response before it has left keeps the latency of the first
+(6 ring cycles). In every phase a write of 0xF to ``ERR_STATUS`` is taken
+at rising ring edges from 206 until every bit has once been left clear,
+with counting on. A ``CONTROL`` write of 0x0 is then taken at each lane's last
+edge with the bit left set and at the edge after it, and phase 0 repeats
+those edges with a ``CONTROL`` write of 0x3.
+
+Interface section 6.4 gives both writes the same serving edge S when they
+are taken at the same ring edge. A bit left set means that the event E
+came at S or after it, and a counted event that it came at S or before
+it, so a bit left set with its event counted is the race at one edge. A
+run fails on any of the following:
+
+- a bit set after a clear at a later ring edge than one that left it
+  clear, or an event not counted behind a ``CONTROL`` write later than one
+  that counted it;
+- an event neither left set nor counted, which is a clear that lost a
+  later event;
+- more than one race at one edge in a phase, or a phase of one outcome;
+- a lane with no race at one edge over the five phases;
+- a bit left clear by a ``CONTROL`` write of 0x0 or 0x3, or ``ERRORS_N``
+  rising by other than 1 with counting on.
+
+The committed node gave the outcomes of the following table, with ring
+edges 206 to 209 from left to right. S is a bit left set and c one left
+clear, and + is an event counted behind the ``CONTROL`` write at that edge
+and - one not counted, where that write was made. Each lane meets the race at one edge (S+) in
+exactly one phase, and the sweep takes 36 trials.
+
+=====  ============  ============  ============  ============  ============
+Lane   Phase 0       Phase 1       Phase 2       Phase 3       Phase 4
+=====  ============  ============  ============  ============  ============
+0      S S- c+ c+    S S- c+ c+    S S- c+ c+    S S S+ c+     S S S- c+
+1      S S- S+ c+    S S- S- c+    S S- S- c+    S S S- c+     S S S- c+
+2      S S- c+ c+    S S- S+ c+    S S- S- c+    S S S- c+     S S S- c+
+3      S S- S+ c+    S S- S- c+    S S- S- c+    S S S- c+     S S S- c+
+=====  ============  ============  ============  ============  ============
+
+9.3 Core reset and access rules
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+In ``reset_core`` the bits are 0 from the edge at which the reset reaches
+them, so a refused write cannot be told from one that was made. The run
+checks what can be seen: the status, data and latency of each refused
+access, the bits at 0 after the reset, and every bit set again by the next
+malformed round, so that nothing of a refused write acts later. A read
+taken at ring edges -2 and -1 of a fall was served with 0xF, and reads
+from edge 0 on were refused.
+
+9.4 Faults
+~~~~~~~~~~
+
+The checks were seen to fail on a broken copy of ``lzd_ring_node`` in the
+build folder, in which the plusarg ``+fault=N`` switched on one fault. The
+copy was run in Verilator with the default seeds, and the results are
+given in the following table. Fault 0 is the copy without a fault, which
+passes the three runs.
+
+=====  ========================================  ==============  ==================================================
+Fault  Change in the copy                        Runs failed     First failed check
+=====  ========================================  ==============  ==================================================
+1      a clear wins over a set at one edge       malformed       lane 0: no clear met the error event at its own
+                                                                 edge with the bit left set
+2      bits set only while counting is on        malformed       ``ERR_STATUS`` after round 1 reads 0x2, want 0xF
+3      ``CONTROL[1]`` also clears the bits       malformed       ``ERR_STATUS`` after a counter clear reads 0
+4      0x03 answered as an unlisted address      malformed,      ``ERR_STATUS`` after malformed blocks reads 0.
+                                                 reset_core,     In ``ring``, it answers in 1 ring cycle where
+                                                 ring            ``BLOCKS_0`` takes 6
+5      the clear one edge after the serving      malformed       lane 0: no clear met the error event at its own
+       edge                                                      edge with the bit left set
+6      the bits set from the lane events one     malformed       as fault 5
+       edge before the counters see them
+7      every write clears all bits               malformed       ``ERR_STATUS`` after a write of 0 reads 0
+8      write bits 7:4 clear bits 3:0             malformed       ``ERR_STATUS`` after a write of bits 31:4 reads 0
+9      bits not cleared by the core reset        reset_core      ``ERR_STATUS`` after a core reset reads 0xF
+=====  ========================================  ==============  ==================================================
+
+Faults 1, 5 and 6 pass every other check, and only the required race at
+one edge tells them from the design. Each of them left every lane's
+outcome at the ring edge of the race as S- or c+, never S+.
+
+9.5 Mutants
+~~~~~~~~~~~
+
+The tile's draw (``signoff run signoff/lzd_tile.toml --only mutants``)
+catches 29 of 30 mutants over all modules (bar 85%) and 17 of 20 in
+control logic (bar 70%). It drew no mutant from the lines of
+``ERR_STATUS``, and neither did the draws of ``--seed`` 1 to 8, whose bars
+held as well. The draw of seed 5 took the counter range of ``in_core``
+stuck at 0 (mutant 109), which ``sizes`` caught. The faults of section 9.4
+stand in for mutants of the new lines. On the tree before ``ERR_STATUS``
+the same draw left mutant 20 alive, the last stage of the ring side's
+core reset synchronizer stuck at 0. ``reset_core`` now catches it,
+because a refused ``ERR_STATUS`` read took 6 ring cycles where an ``ID``
+read takes 1. Its other survivors (10, 98, 101 and 110, in the slot
+controller, a lane's input buffer and the transposer's output) are those
+of that tree.
+
+9.6 Weaknesses
+~~~~~~~~~~~~~~
+
+The race at one edge is asserted only through the rule that a write to
+``CONTROL`` and one to ``ERR_STATUS`` taken at the same ring edge are
+served at the same core edge. The sweep also takes the tile's timing to
+repeat for the same inputs at the same phase of the grid. Both hold in
+the simulators, which give a synchronizer no extra cycle, but a drift
+between a clear trial and its ``CONTROL`` trial that stayed within the
+ordering rules would not be seen. The same-edge case is met once a lane
+in five phases, so it rests on the ring clock's phase of the run's seed,
+and another seed may move it to another phase.
+
+``ERRORS_N`` cannot reach saturation in a run, so a set at a saturated
+counter is not tested. The counter clear of ``CONTROL[1]`` takes effect at
+an edge that the interface does not tie to the serving edge, so the
+``CONTROL`` writes of 0x3 show the bits set around the events but do not
+assert that one of them met the event at the clear's own edge. A refused
+write's clear cannot be observed, because the reset has already cleared
+the bits.
diff --git a/tb/lzd_tb_pkg.sv b/tb/lzd_tb_pkg.sv
index 086e382..a98e95d 100644
--- a/tb/lzd_tb_pkg.sv
+++ b/tb/lzd_tb_pkg.sv
@@ -13,12 +13,13 @@ package lzd_tb_pkg;
   localparam logic [7:0]  ADDR_ID         = 8'h00;
   localparam logic [7:0]  ADDR_SCRATCH    = 8'h01;
   localparam logic [7:0]  ADDR_CONTROL    = 8'h02;
+  localparam logic [7:0]  ADDR_ERR_STATUS = 8'h03;
   localparam logic [7:0]  ADDR_BLOCKS     = 8'h10;
   localparam logic [7:0]  ADDR_ERRORS     = 8'h14;
   localparam logic [7:0]  ADDR_STALLS     = 8'h18;
   localparam logic [7:0]  ADDR_OUT_BLOCKS = 8'h1C;
 
-  localparam logic [31:0] ID_VALUE        = 32'h4C5A_4431;
+  localparam logic [31:0] ID_VALUE        = 32'h4C5A_4432;
   localparam logic [31:0] CONTROL_RESET   = 32'h0000_0001;
 
   localparam logic [1:0]  READ_REQUEST    = 2'd0;
@@ -37,7 +38,7 @@ package lzd_tb_pkg;
   } refusal_t;
 
   function automatic bit core_register(input logic [7:0] addr);
-    return addr == ADDR_CONTROL || (addr >= ADDR_BLOCKS && addr <= ADDR_OUT_BLOCKS);
+    return addr == ADDR_CONTROL || addr == ADDR_ERR_STATUS || (addr >= ADDR_BLOCKS && addr <= ADDR_OUT_BLOCKS);
   endfunction
 
   // ==========================================================================
diff --git a/tb/lzd_tile_tb.sv b/tb/lzd_tile_tb.sv
index 3524d3c..8a7f885 100644
--- a/tb/lzd_tile_tb.sv
+++ b/tb/lzd_tile_tb.sv
@@ -1622,6 +1622,695 @@ module lzd_tile_tb;
     expect_counters(2 * quarter * LANES, sink.blocks(), "after clear");
   endtask
 
+  // ==========================================================================
+  // Error status
+  // ==========================================================================
+
+  // Rounds 0 to 8 of the malformed run's packets are the malformed case,
+  // which mixes malformed and good blocks over the lanes. Round 9 is the
+  // first of ends, with one short malformed packet on every lane.
+  localparam int STATUS_ROUNDS = 9;
+  localparam int SWEEP_ROUND   = 9;
+
+  // The grid of 40 clk cycles is 8 ring cycles and 5 turns of the bank
+  // schedule, so the tile meets every trial of one phase in the same state
+  localparam int GRID_CYCLES   = 40;
+  localparam int SWEEP_PHASES  = 5;
+  localparam int SWEEP_SPAN    = 24;
+
+  function automatic logic [3:0] round_errors(input int round);
+    logic [3:0] bits;
+    logic [4:0] tuser;
+
+    for (int n = 0; n < LANES; n++) begin
+      tuser   = sink.block_tuser(round * LANES + n);
+      bits[n] = tuser[2];
+    end
+    return bits;
+  endfunction
+
+  // Sends one round of packets again on every lane
+  task automatic replay_round(input int round);
+    restart_lanes(round);
+    sink.restart(round * LANES * BLOCK_BEATS);
+    start_lanes(round + 1, 0);
+  endtask
+
+  task automatic expect_status(input logic [3:0] bits, input string what);
+    ring.expect_read(ADDR_ERR_STATUS, 32'(bits), {"ERR_STATUS ", what});
+  endtask
+
+  task automatic read_errors(output logic [31:0] errs [LANES]);
+    for (int n = 0; n < LANES; n++) begin
+      ring.read(ADDR_ERRORS + 8'(n), errs[n]);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Access rules with bits set
+  // --------------------------------------------------------------------------
+
+  task automatic status_rules();
+    logic [3:0] bits;
+
+    expect_status(4'hF, "after malformed blocks on every lane");
+    ring.write(ADDR_ERR_STATUS, 32'h0);
+    expect_status(4'hF, "after a write of 0");
+    ring.write(ADDR_ERR_STATUS, 32'hFFFF_FFF0);
+    expect_status(4'hF, "after a write of bits 31:4");
+    ring.write(ADDR_CONTROL, 32'h3);
+    expect_status(4'hF, "after a counter clear");
+    ring.write(ADDR_CONTROL, 32'h2);
+    expect_status(4'hF, "after a counter clear with counting off");
+    ring.write(ADDR_CONTROL, 32'h1);
+    expect_counters(0, 0, "after the counter clears");
+
+    bits = 4'hF;
+    for (int n = 0; n < LANES; n++) begin
+      ring.write(ADDR_ERR_STATUS, ((n % 2 == 1) ? 32'hFFFF_FFF0 : 32'h0) | (32'h1 << n));
+      bits[n] = 1'b0;
+      expect_status(bits, $sformatf("after a write of 1 to bit %0d", n));
+    end
+    ring.write(ADDR_ERR_STATUS, 32'hF);
+    expect_status(4'h0, "after a write of 1 to cleared bits");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Set, hold and clear over rounds of packets
+  // --------------------------------------------------------------------------
+
+  // Before each round some bits are cleared and counting is switched. Every
+  // bit is set once with counting off, held through good blocks of its
+  // lane, and left clear by a good block after a clear.
+  task automatic status_rounds();
+    logic [31:0] clears [STATUS_ROUNDS];
+    bit          enables [STATUS_ROUNDS];
+    logic [3:0]  bits;
+    logic [3:0]  events;
+    logic [31:0] errs [LANES];
+    int          counted [LANES];
+
+    clears  = '{32'h0, 32'hD, 32'hFFFF_FFF2, 32'hF, 32'h0, 32'h9, 32'h2, 32'h1, 32'hFFFF_FFFF};
+    enables = '{1, 0, 0, 1, 1, 0, 1, 1, 1};
+
+    bits = 4'h0;
+    for (int n = 0; n < LANES; n++) begin
+      counted[n] = 0;
+    end
+    for (int round = 0; round < STATUS_ROUNDS; round++) begin
+      ring.write(ADDR_CONTROL, 32'(enables[round]));
+      ring.write(ADDR_ERR_STATUS, clears[round]);
+      bits &= ~clears[round][3:0];
+      expect_status(bits, $sformatf("after the clear before round %0d", round));
+
+      replay_round(round);
+      wait_output((round + 1) * LANES * BLOCK_BEATS);
+      events = round_errors(round);
+      bits  |= events;
+      for (int n = 0; n < LANES; n++) begin
+        if (enables[round] && events[n]) begin
+          counted[n]++;
+        end
+      end
+      expect_status(bits, $sformatf("after round %0d, malformed lanes %04b, count enable %0d",
+                                    round, events, enables[round]));
+    end
+
+    read_errors(errs);
+    for (int n = 0; n < LANES; n++) begin
+      if (errs[n] !== 32'(counted[n])) begin
+        fail($sformatf("ERRORS_%0d reads %0d after the rounds, want %0d counted with counting on",
+                       n, errs[n], counted[n]));
+      end
+    end
+    ring.write(ADDR_CONTROL, 32'h1);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Race of a clear and a set
+  // --------------------------------------------------------------------------
+
+  // Lets the last sweep round's blocks leave before the round is sent again
+  task automatic sweep_drain();
+    if (sink.pointer > SWEEP_ROUND * LANES * BLOCK_BEATS) begin
+      wait_output((SWEEP_ROUND + 1) * LANES * BLOCK_BEATS);
+    end
+  endtask
+
+  // One trial: the sweep round starts PHASE cycles after a grid cycle, and a
+  // write is taken at ring edge OFFSET after that cycle. ERR_STATUS and
+  // ERRORS_N are read once the round's blocks have left.
+  task automatic sweep_trial(input logic [7:0] addr, input logic [31:0] data, input int phase,
+                             input int offset, output logic [3:0] bits, output logic [31:0] errs [LANES]);
+    logic [31:0] value;
+    longint      start;
+
+    sweep_drain();
+    do begin
+      @(negedge clk);
+    end while (cycle % GRID_CYCLES != 0);
+    start = ring.cycle;
+    fork
+      begin
+        repeat (phase) @(negedge clk);
+        replay_round(SWEEP_ROUND);
+      end
+      begin
+        while (ring.cycle < start + longint'(offset) - 2) begin
+          @(negedge ring_clk);
+        end
+        ring.write(addr, data);
+        if (ring.accept_cycle != start + longint'(offset)) begin
+          fail($sformatf("sweep write taken at ring edge %0d, want %0d", ring.accept_cycle - start, offset));
+        end
+      end
+    join
+
+    // Lane 3's block leaves last, so every event is past once it starts.
+    // The next trial waits for the rest of it.
+    wait_output((SWEEP_ROUND * LANES + 3) * BLOCK_BEATS + 1);
+    ring.read(ADDR_ERR_STATUS, value);
+    if (value[31:4] !== 28'h0) begin
+      fail($sformatf("ERR_STATUS reads 0x%08h", value));
+    end
+    bits = value[3:0];
+    read_errors(errs);
+  endtask
+
+  // Polls ERR_STATUS through one sweep round from ring edge DELAY after the
+  // grid cycle. Narrows each lane's event to the ring edges between the
+  // last poll that saw its bit clear and the first that saw it set.
+  task automatic sweep_poll(input int delay, inout int cleared_at [LANES], inout int set_at [LANES]);
+    logic [31:0] value;
+    logic [3:0]  seen;
+    longint      start;
+    int          latency;
+    int          polls;
+    int          offset;
+
+    ring.write(ADDR_ERR_STATUS, 32'hF);
+    sweep_drain();
+    do begin
+      @(negedge clk);
+    end while (cycle % GRID_CYCLES != 0);
+    start = ring.cycle;
+    seen  = 4'h0;
+    polls = 0;
+    replay_round(SWEEP_ROUND);
+    while (ring.cycle < start + longint'(delay)) begin
+      @(negedge ring_clk);
+    end
+
+    // Each poll is taken 2 ring cycles after the response before it left
+    do begin
+      ring.read(ADDR_ERR_STATUS, value);
+      offset = int'(ring.accept_cycle - start);
+      if (polls == 0) begin
+        latency = int'(ring.latency);
+      end else if (int'(ring.latency) != latency) begin
+        fail($sformatf("ERR_STATUS poll %0d took %0d ring cycles, the first %0d", polls, ring.latency, latency));
+      end
+      for (int n = 0; n < LANES; n++) begin
+        if (value[n]) begin
+          if (set_at[n] < 0 || offset < set_at[n]) begin
+            set_at[n] = offset;
+          end
+        end else if (seen[n]) begin
+          fail($sformatf("ERR_STATUS bit %0d cleared itself at poll %0d", n, polls));
+        end else if (offset > cleared_at[n]) begin
+          cleared_at[n] = offset;
+        end
+      end
+      seen |= value[3:0];
+      polls++;
+    end while (seen != 4'hF && polls < 200);
+    $display("NOTE  %0d ERR_STATUS polls from ring edge %0d, %0d ring cycles each", polls, delay, latency);
+  endtask
+
+  // Two poll series half a poll apart bound the sweep
+  task automatic sweep_calibrate(output int first, output int last);
+    int cleared_at [LANES];
+    int set_at [LANES];
+
+    for (int n = 0; n < LANES; n++) begin
+      cleared_at[n] = -1;
+      set_at[n]     = -1;
+    end
+    sweep_poll(0, cleared_at, set_at);
+    sweep_poll(4, cleared_at, set_at);
+
+    first = 1 << 30;
+    last  = 0;
+    for (int n = 0; n < LANES; n++) begin
+      if (cleared_at[n] < 0 || set_at[n] < 0 || set_at[n] <= cleared_at[n]) begin
+        fail($sformatf("ERR_STATUS bit %0d was not seen clear and then set while polled", n));
+        first = 0;
+        last  = 0;
+        return;
+      end
+      first = (cleared_at[n] < first) ? cleared_at[n] : first;
+      last  = (set_at[n] > last) ? set_at[n] : last;
+      $display("NOTE  lane %0d error event between polls taken at ring edges %0d and %0d", n, cleared_at[n],
+               set_at[n]);
+    end
+
+    // One ring cycle more covers the later events of the later phases
+    last++;
+    if (last - first + 1 > SWEEP_SPAN) begin
+      fail($sformatf("error events spread over ring edges %0d to %0d", first, last));
+      last = first + SWEEP_SPAN - 1;
+    end
+    $display("NOTE  sweep over ring edges %0d to %0d", first, last);
+  endtask
+
+  // A clear and a CONTROL write of 0x0 taken at the same ring edge are
+  // served at the same core edge, so the pair gives the order of that edge
+  // and the event. A bit left set with its event counted is a race at one
+  // edge, which only one ring edge of a phase can meet.
+  task automatic status_sweep();
+    int          first;
+    int          last;
+    int          span;
+    int          bit_set [LANES][SWEEP_PHASES][SWEEP_SPAN];
+    int          counted [LANES][SWEEP_PHASES][SWEEP_SPAN];
+    int          scanned [SWEEP_PHASES];
+    int          boundary [LANES];
+    int          same_edge [LANES];
+    int          trials;
+    bit          wanted [SWEEP_SPAN];
+    logic [3:0]  bits;
+    logic [31:0] errs [LANES];
+    logic [31:0] errs_before [LANES];
+
+    sink.ready_mode = 0;
+    trials = 0;
+    sweep_calibrate(first, last);
+    span = last - first + 1;
+    for (int n = 0; n < LANES; n++) begin
+      same_edge[n] = 0;
+      for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
+        for (int index = 0; index < SWEEP_SPAN; index++) begin
+          bit_set[n][phase][index] = -1;
+          counted[n][phase][index] = -1;
+        end
+      end
+    end
+    read_errors(errs_before);
+
+    for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
+      logic [3:0] cleared;
+
+      // ERR_STATUS clears at rising offsets, with counting on throughout,
+      // until every bit has once been left clear
+      cleared        = 4'h0;
+      scanned[phase] = 0;
+      for (int index = 0; index < span && cleared != 4'hF; index++) begin
+        ring.write(ADDR_ERR_STATUS, 32'hF);
+        sweep_trial(ADDR_ERR_STATUS, 32'hF, phase, first + index, bits, errs);
+        trials++;
+        scanned[phase]++;
+        cleared |= ~bits;
+        for (int n = 0; n < LANES; n++) begin
+          bit_set[n][phase][index] = int'(bits[n]);
+          if (errs[n] != errs_before[n] + 1) begin
+            fail($sformatf("ERRORS_%0d rose by %0d in a sweep round with counting on", n,
+                           errs[n] - errs_before[n]));
+          end
+        end
+        errs_before = errs;
+      end
+
+      // CONTROL writes at each lane's last set outcome and the write after
+      for (int index = 0; index < SWEEP_SPAN; index++) begin
+        wanted[index] = 0;
+      end
+      for (int n = 0; n < LANES; n++) begin
+        boundary[n] = -1;
+        for (int index = 0; index < scanned[phase]; index++) begin
+          if (bit_set[n][phase][index] == 1) begin
+            boundary[n] = index;
+          end
+        end
+        if (boundary[n] >= 0) begin
+          wanted[boundary[n]] = 1;
+        end
+        if (boundary[n] + 1 < scanned[phase]) begin
+          wanted[boundary[n] + 1] = 1;
+        end
+      end
+      for (int index = 0; index < scanned[phase]; index++) begin
+        if (!wanted[index]) begin
+          continue;
+        end
+        ring.write(ADDR_ERR_STATUS, 32'hF);
+        sweep_trial(ADDR_CONTROL, 32'h0, phase, first + index, bits, errs);
+        ring.write(ADDR_CONTROL, 32'h1);
+        trials++;
+        for (int n = 0; n < LANES; n++) begin
+          if (!bits[n]) begin
+            fail($sformatf("ERR_STATUS bit %0d not set by a malformed block that met a CONTROL write of 0x0 at ring edge %0d",
+                           n, first + index));
+          end
+          if (errs[n] != errs_before[n] && errs[n] != errs_before[n] + 1) begin
+            fail($sformatf("ERRORS_%0d rose by %0d in a sweep round", n, errs[n] - errs_before[n]));
+          end
+          counted[n][phase][index] = int'(errs[n] != errs_before[n]);
+        end
+        errs_before = errs;
+      end
+
+      // Counter clears at the same offsets leave every bit set
+      if (phase == 0) begin
+        for (int index = 0; index < scanned[phase]; index++) begin
+          if (!wanted[index]) begin
+            continue;
+          end
+          ring.write(ADDR_ERR_STATUS, 32'hF);
+          sweep_trial(ADDR_CONTROL, 32'h3, phase, first + index, bits, errs);
+          trials++;
+          if (bits != 4'hF) begin
+            fail($sformatf("ERR_STATUS reads %04b after a counter clear at ring edge %0d of a malformed round",
+                           bits, first + index));
+          end
+          for (int n = 0; n < LANES; n++) begin
+            if (errs[n] > 1) begin
+              fail($sformatf("ERRORS_%0d reads %0d after a counter clear and one malformed block", n, errs[n]));
+            end
+          end
+          errs_before = errs;
+        end
+      end
+    end
+
+    // Scoreboard
+    for (int n = 0; n < LANES; n++) begin
+      for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
+        int    phase_same;
+        int    last_counted;
+        bit    any_set;
+        bit    any_cleared;
+        string outcomes;
+
+        phase_same   = 0;
+        last_counted = -1;
+        any_set      = 0;
+        any_cleared  = 0;
+        outcomes     = "";
+        for (int index = 0; index < scanned[phase]; index++) begin
+          int    set_now;
+          int    counted_now;
+          string mark;
+
+          set_now     = bit_set[n][phase][index];
+          counted_now = counted[n][phase][index];
+          any_set     |= set_now == 1;
+          any_cleared |= set_now == 0;
+
+          // S set or c cleared, then + counted, - not counted or . no CONTROL write
+          mark = (set_now == 1) ? "S" : "c";
+          if (counted_now == 1) begin
+            mark = {mark, "+"};
+          end else if (counted_now == 0) begin
+            mark = {mark, "-"};
+          end else begin
+            mark = {mark, "."};
+          end
+          outcomes = {outcomes, mark, " "};
+          if (index > 0 && set_now == 1 && bit_set[n][phase][index - 1] == 0) begin
+            fail($sformatf("lane %0d phase %0d: ERR_STATUS set again after a clear at ring edge %0d",
+                           n, phase, first + index));
+          end
+          if (counted_now >= 0) begin
+            if (last_counted == 1 && counted_now == 0) begin
+              fail($sformatf("lane %0d phase %0d: event not counted after a CONTROL write at ring edge %0d, but counted after an earlier one",
+                             n, phase, first + index));
+            end
+            last_counted = counted_now;
+            if (set_now == 0 && counted_now == 0) begin
+              fail($sformatf("lane %0d phase %0d: a clear at ring edge %0d lost an event that came after it",
+                             n, phase, first + index));
+            end
+            if (set_now == 1 && counted_now == 1) begin
+              phase_same++;
+            end
+          end
+        end
+        if (!any_set || !any_cleared) begin
+          fail($sformatf("lane %0d phase %0d: the sweep gave only one outcome (%s)", n, phase, outcomes));
+        end
+        if (phase_same > 1) begin
+          fail($sformatf("lane %0d phase %0d: %0d writes met the event at its own edge", n, phase, phase_same));
+        end
+        same_edge[n] += phase_same;
+        $display("NOTE  lane %0d phase %0d from ring edge %0d: %s", n, phase, first, outcomes);
+      end
+      if (same_edge[n] == 0) begin
+        fail($sformatf("lane %0d: no clear met the error event at its own edge with the bit left set", n));
+      end
+    end
+    $display("NOTE  error status sweep: %0d trials, same-edge races met %0d %0d %0d %0d", trials,
+             same_edge[0], same_edge[1], same_edge[2], same_edge[3]);
+  endtask
+
+  task automatic test_error_status();
+    status_rules();
+    status_rounds();
+    status_sweep();
+
+    // The rest of ends, counted from a clear
+    ring.write(ADDR_CONTROL, 32'h3);
+    ring.write(ADDR_ERR_STATUS, 32'hF);
+    restart_lanes(SWEEP_ROUND + 1);
+    sink.restart((SWEEP_ROUND + 1) * LANES * BLOCK_BEATS);
+    start_lanes(lane_packet_count, 0);
+    wait_output(sink.count);
+    wait_cycles(200);
+    expect_counters((SWEEP_ROUND + 1) * LANES, sink.blocks(), "after the error status checks");
+    expect_status(4'hF, "after the rest of ends");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Core reset
+  // --------------------------------------------------------------------------
+
+  // One ERR_STATUS read taken at a chosen ring edge around the fall of a
+  // core reset, with every bit set before it
+  task automatic status_window(input int ring_edge, input int packet);
+    localparam int STATUS_WINDOW_CYCLES = 200;
+
+    logic [31:0] value;
+    record_t     entry;
+    realtime     taken_time;
+    realtime     fall_time;
+    real         taken;
+    bit          was_refused;
+    string       what;
+
+    what = $sformatf("ERR_STATUS read at ring edge %0d of a %0d-cycle core reset", ring_edge, STATUS_WINDOW_CYCLES);
+    @(negedge ring_clk);
+    fork
+      begin
+        repeat (ring_edge + 2) @(negedge ring_clk);
+        ring.queue(frame(READ_REQUEST, 4'd0, ADDR_ERR_STATUS, 32'h0));
+        ring.wait_taken();
+        taken_time = ring.accept_time;
+        ring.finish_access(READ_REQUEST, ADDR_ERR_STATUS, 32'h0, value, entry, MAY_REFUSE);
+        was_refused = ring.refused;
+      end
+      begin
+        repeat (4) @(negedge ring_clk);
+        @(negedge clk);
+        rst_n     = 1'b0;
+        fall_time = $realtime;
+        core_reset_hold(STATUS_WINDOW_CYCLES, packet);
+      end
+    join
+
+    taken = (taken_time - fall_time) / ring_period_ns;
+    if (taken <= real'(ring_edge - 1) || taken >= real'(ring_edge)) begin
+      fail($sformatf("%s: taken %0.2f ring cycles from the fall", what, taken));
+    end
+    if (was_refused && taken <= -2.0) begin
+      fail($sformatf("%s: refused, but taken %0.2f ring cycles before the fall", what, -taken));
+    end
+    if (!was_refused && taken >= 7.0) begin
+      fail($sformatf("%s: served, but taken %0.2f ring cycles after the fall", what, taken));
+    end
+    if (!was_refused && value !== 32'hF) begin
+      fail($sformatf("%s: served with 0x%08h, the value before the reset is 0x0000000f", what, value));
+    end
+    if (was_refused) begin
+      $display("NOTE  %s: refused", what);
+    end else begin
+      $display("NOTE  %s: served", what);
+    end
+
+    repeat (CORE_VIEW_CYCLES) @(negedge ring_clk);
+    if (!ring.quiet()) begin
+      fail($sformatf("%s: stray frames on ring_out after the reset", what));
+      ring.flush();
+    end
+    expect_status(4'h0, $sformatf("after the reset of the %s", what));
+  endtask
+
+  // Polls ERR_STATUS until every lane has set its bit
+  task automatic wait_status(input logic [3:0] bits, input string what);
+    logic [31:0] value;
+    int          polls;
+
+    polls = 0;
+    do begin
+      ring.read(ADDR_ERR_STATUS, value);
+      polls++;
+    end while (value[3:0] != bits && polls < 400);
+    if (value !== 32'(bits)) begin
+      fail($sformatf("ERR_STATUS %s reads 0x%08h, want 0x%08h", what, value, 32'(bits)));
+    end
+  endtask
+
+  task automatic reset_core_status();
+    localparam int STATUS_RESET_CYCLES = 1200;
+
+    logic [31:0] value;
+    longint      id_latency;
+    longint      normal_pair;
+    longint      normal_pass;
+    longint      pair;
+    longint      pass;
+    int          first;
+    int          packet;
+    bit          answered;
+
+    // Every lane's first packet of ends is malformed
+    first = lane_packet_count;
+    load_case("ends");
+    start_lanes(first + 1, 0);
+    wait_output((first + 1) * LANES * BLOCK_BEATS);
+    wait_cycles(100);
+    expect_status(4'hF, "after a malformed block on every lane");
+    ring.read(ADDR_ID, value);
+    id_latency = ring.latency;
+    access_then_pass(READ_REQUEST, ADDR_ERR_STATUS, 32'h0, MUST_SERVE, value, normal_pair, normal_pass);
+    if (value !== 32'hF) begin
+      fail($sformatf("ERR_STATUS read before a core reset gives 0x%08h, want 0x0000000f", value));
+    end
+
+    // Refused at once during a long reset, with the frame behind passing
+    answered = 0;
+    fork
+      core_reset(STATUS_RESET_CYCLES, first + 1);
+      begin
+        repeat (CORE_VIEW_CYCLES) @(negedge ring_clk);
+        ring.expect_read(ADDR_ERR_STATUS, 32'h0, "ERR_STATUS during a core reset", MUST_REFUSE);
+        if (ring.latency > id_latency) begin
+          fail($sformatf("refused ERR_STATUS read took %0d ring cycles, an ID read %0d", ring.latency, id_latency));
+        end
+        ring.write(ADDR_ERR_STATUS, 32'h0000_000F, MUST_REFUSE);
+        if (ring.latency > id_latency) begin
+          fail($sformatf("refused ERR_STATUS write took %0d ring cycles, an ID read %0d", ring.latency, id_latency));
+        end
+        access_then_pass(WRITE_REQUEST, ADDR_ERR_STATUS, 32'hFFFF_FFFF, MUST_REFUSE, value, pair, pass);
+        if (pair > normal_pair || pass > normal_pass) begin
+          fail($sformatf("refused ERR_STATUS write and a passed frame took %0d ring cycles (%0d passing), want at most %0d (%0d)",
+                         pair, pass, normal_pair, normal_pass));
+        end
+        access_then_pass(READ_REQUEST, ADDR_ERR_STATUS, 32'h0, MUST_REFUSE, value, pair, pass);
+        if (pair > normal_pair || pass > normal_pass) begin
+          fail($sformatf("refused ERR_STATUS read and a passed frame took %0d ring cycles (%0d passing), want at most %0d (%0d)",
+                         pair, pass, normal_pair, normal_pass));
+        end
+        answered = rst_n === 1'b0;
+      end
+      begin
+        logic [31:0] first_value;
+        record_t     entry;
+
+        // A read presented in the first ring cycle after the release
+        @(posedge rst_n);
+        ring.queue(frame(READ_REQUEST, 4'd0, ADDR_ERR_STATUS, 32'h0));
+        ring.wait_taken();
+        ring.finish_access(READ_REQUEST, ADDR_ERR_STATUS, 32'h0, first_value, entry, MAY_REFUSE);
+        if (!ring.refused && first_value !== 32'h0) begin
+          fail($sformatf("ERR_STATUS read as a core reset ends gives 0x%08h, want 0", first_value));
+        end
+      end
+    join
+    if (!answered) begin
+      fail("the ERR_STATUS accesses during the core reset did not finish before it ended");
+    end
+    repeat (CORE_VIEW_CYCLES) @(negedge ring_clk);
+    expect_status(4'h0, "after a core reset with refused writes");
+
+    // Nothing of the refused writes acts once the bits are set again
+    start_lanes(first + 2, 0);
+    wait_output((first + 2) * LANES * BLOCK_BEATS);
+    wait_cycles(100);
+    expect_status(4'hF, "set again after a core reset with refused writes");
+
+    // Reads around the fall of a reset, each after a malformed round
+    packet = first + 2;
+    for (int ring_edge = -2; ring_edge <= 8; ring_edge++) begin
+      status_window(ring_edge, packet);
+      start_lanes(packet + 1, 0);
+      wait_status(4'hF, $sformatf("after the malformed round following the reset at ring edge %0d", ring_edge));
+      packet++;
+    end
+
+    // The last round is well formed
+    core_reset(CORE_RESET_CYCLES, lane_packet_count - 1);
+    start_lanes(lane_packet_count, 0);
+    wait_output(sink.count);
+    wait_cycles(100);
+    expect_status(4'h0, "after the last round");
+    expect_counters(count_from_block, sink.blocks(), "after the ERR_STATUS resets");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Ring access rules
+  // --------------------------------------------------------------------------
+
+  // The random case has no malformed block, so no write may set a bit
+  task automatic ring_status();
+    logic [31:0] value;
+    logic [31:0] patterns [5];
+    longint      core_latency;
+    longint      status_latency;
+    longint      id_latency;
+
+    patterns = '{32'hFFFF_FFFF, 32'hFFFF_FFF0, 32'h0000_000F, 32'hA5A5_A5A5, 32'h0000_0000};
+
+    expect_status(4'h0, "with no malformed block");
+    foreach (patterns[i]) begin
+      ring.write(ADDR_ERR_STATUS, patterns[i]);
+      expect_status(4'h0, $sformatf("after a write of 0x%08h", patterns[i]));
+    end
+
+    // ERR_STATUS of other nodes
+    for (int hops = 1; hops < 16; hops++) begin
+      ring.pass(frame(WRITE_REQUEST, 4'(hops), ADDR_ERR_STATUS, 32'h0000_000F));
+      ring.pass(frame(READ_REQUEST, 4'(hops), ADDR_ERR_STATUS, 32'h0));
+    end
+
+    // Served through the crossing as every core register, not at once
+    ring.read(ADDR_BLOCKS, value);
+    core_latency = ring.latency;
+    ring.read(ADDR_ERR_STATUS, value);
+    status_latency = ring.latency;
+    ring.read(ADDR_ID, value);
+    id_latency = ring.latency;
+    if (status_latency != core_latency || status_latency <= id_latency) begin
+      fail($sformatf("ERR_STATUS read took %0d ring cycles, BLOCKS_0 %0d and ID %0d", status_latency, core_latency,
+                     id_latency));
+    end
+
+    // CONTROL and ERR_STATUS leave each other alone
+    ring.write(ADDR_CONTROL, 32'h3);
+    expect_status(4'h0, "after a counter clear");
+    ring.write(ADDR_ERR_STATUS, 32'h3);
+    ring.expect_read(ADDR_CONTROL, 32'h1, "CONTROL after an ERR_STATUS write");
+    ring.expect_read(ADDR_ID, 32'h4C5A_4432, "ID of revision 2");
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -1660,14 +2349,23 @@ module lzd_tile_tb;
     case (test)
       "workload":     test_workload();
       "sizes":        run_stream("sizes", 30, 1, 10);
-      "malformed":    run_stream("malformed", 0, 1, 25, "ends");
+      "malformed": begin
+        run_stream("malformed", 0, 1, 25, "ends");
+        test_error_status();
+      end
       "replicate":    run_stream("replicate", 40, 0, 0);
       "random":       run_stream("random", 15, 1, 30);
       "backpressure": test_backpressure();
-      "reset_core":   test_reset_core();
+      "reset_core": begin
+        test_reset_core();
+        reset_core_status();
+      end
       "reset_ring":   test_reset_ring();
       "reset_both":   test_reset_both();
-      "ring":         test_ring();
+      "ring": begin
+        test_ring();
+        ring_status();
+      end
       "order":        test_order();
       "sideband":     test_sideband();
       default:        fail($sformatf("unknown test '%s'", test));

.. ============================================================================
.. design_review.rst: review findings, fixes and their coverage
.. ============================================================================

Echinacea-LZD design review
===========================

1. First review
---------------

The plan was reviewed before design work from the requirements and the
plan alone, by working concrete cases through it. The findings are given
in the following table with the fix now in the specification and the check that
covers each one, with the run in which it last passed or failed.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 330 um by 330 um the arms and the southwest quarter hold 13 to 15
       pair sites for 16 pairs.
     - high
     - The outline is set by packing. At 360 um by 360 um it holds exactly
       16 sites (plan, section 5).
     - ``scripts/check_floorplan.py`` (passes, run 006)
   * - R2
     - A lane of 6,914 um2 with eight haloed macros puts 2,520 um2 of cells
       in 3,197 um2 of placeable area, which is 79%, not 54%.
     - high
     - Utilization is cell area over the core less macros and halos. A lane
       is 120 um by 74 um (plan, section 5.4).
     - ``scripts/check_floorplan.py`` (passes, run 006)
   * - R3
     - 32-bit groups 2w+1 and 2w+2 fell in one half at every change of w,
       which gave 380 cycles a block and 21.6 bytes per cycle.
     - high
     - Group j lies in half j mod 2, and the planes stored in half 0
       alternate with (w div 4) mod 2 (interface, section 5.2).
     - ``model/check_mapping.py``, testbench ``sizes`` (passes, run 006)
   * - R4
     - With reads every fourth edge, lane L never got class L in the
       reserved half, so 32-bit data reached 16 bytes per cycle.
     - high
     - The mapping, the rotation and the 8-bit word order make every aligned
       run of eight words cover all eight (bank mod 4, half) pairs (plan,
       sections 3.1 and 3.2).
     - ``model/check_mapping.py``, ``model/murphi/bank.m``, testbench
       ``workload`` stall counts (passes, run 006)
   * - R5
     - The kit's ``fakeram_256x64`` model ORs a write into the old word, so
       block 8 in slot 0 read back as its OR with block 0. The kit's
       ``fakeregfile_128x64`` model did not match its LEF pins.
     - high
     - Own behavioural models with plain writes and the LEF's pins are used
       in RTL and netlist runs.
     - testbench ``workload`` and ``random`` on RTL and netlists, signoff
       (passes, run 006)
   * - R6
     - ``rst_n`` pulsed while lane 2 held 40 beats of a block. The DMA
       engine went on with beat 41, and every later block left one turn out
       of place.
     - high
     - ``rst_n`` also resets the DMA engine's stream masters, and
       ``out_tuser`` carries the source lane (interface, section 7.1).
     - testbench ``reset_core`` (passes, run 006)
   * - R7
     - A write-window valid bit behind a closed clock gate got no edge in
       reset and issued a random write after release.
     - high
     - Clock gates open in reset, and reset pipelines and synchronizers are
       never gated (plan, section 2.2).
     - testbench ``reset_core`` and ``reset_both`` from a random start,
       four-state reset simulation (passes, run 006)
   * - R8
     - Nine literals and then a match of offset 4 need three bytes from the
       beat before, which the last beat alone does not hold.
     - high
     - The replication state is the last 8 bytes output, and the loop is
       budgeted as two 8:1 byte selects.
     - testbench ``replicate``, signoff timing (passes, run 006)
   * - R9
     - A literal field of 15 with 65 bytes of 255 needs 16,590 bytes, which
       a 14-bit accumulator keeps as 206 with no flag.
     - medium
     - A length beyond the bytes left is malformed, and accumulators
       saturate (interface, section 4.3).
     - testbench ``malformed``, ``model/check_model.py`` (passes, run 006)
   * - R10
     - At 1.5 W/mm2 in the bank field, one feed point per bump read about
       2.5% against the 2.0% first given to the top.
     - high
     - The drop is split 0.75% in a partition and 2.25% in the top, bumps
       are fed as their pad footprints, macro clocks are gated per access,
       and the straps are derived (plan, section 6).
     - signoff ir at each level and the sum of the two levels' worst drops
       (lane 0.26%, transposer 0.47%, tile 1.35%, sum 1.82% of 3%, pass,
       run 012, fed over the tile's whole M9 straps). Sign-off feeds the
       tile at the bumps' pad footprints on its M9 straps, which reads
       1.79% and a sum of 2.27% on the same layout (plan, section 6.1).
   * - R11
     - Every SRAM input needs 50 ps of hold, and a register beside the pin
       gives about 47 ps at FF, so thousands of inputs could take buffers.
     - medium
     - Macro clock pins are hung on the register tree about 50 ps early,
       the history write mask is tied high, and hold buffers count in the
       cell budgets.
     - signoff hold at FF in every mode (lane +8.1 ps, transposer +6.8 ps,
       tile +3.6 ps, pass, run 012), cell counts after repair (777 hold
       buffers in the top, 2,410 in the transposer, 727 in each lane,
       run 012)

2. Second review
----------------

A second review of the interface found three cases, which are given in the
following table with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 40 55

   * - ID
     - Failing case
     - Outcome
   * - S1
     - ``rst_n`` falls after beat 100 of a 256-beat output block. The rest of
       the block and its ``out_tlast`` are never sent, and after the reset
       lane 0 sends a new block of 256 beats, which a router that was not
       reset joins to the first as one packet of 356 beats.
     - Accepted. ``rst_n`` also resets the NoC router's receiving port,
       which discards an open packet (interface, section 7.1). Covered by
       testbench ``reset_core`` (passes, run 006).
   * - S2
     - The ring ports had no ready, so a node in ring reset could not hold
       off a frame from the previous node, and the frame was lost.
     - Accepted. ``ring_in_ready`` and ``ring_out_ready`` now exist, and
       ``ring_in_ready`` is low in ring reset (interface, sections 2 and
       7). A frame accepted in the few cycles before the reset reaches the
       node is still dropped, which the ring master covers because it
       treats an unanswered request as lost after a ring reset. Covered by
       testbench ``reset_ring`` and ``ring`` (passes, run 006).
   * - S3
     - No mapping can put every eight consecutive words in eight different
       (bank mod 4, half) pairs, because word a+8 always has the pair of
       word a.
     - Accepted. The condition now holds for each aligned group of eight
       words, which the mapping meets. Planes are multiples of 8 words, so
       there are no stalls at plane boundaries, and the 146 spare cycles per
       lane block are left for sequence overhead and slot waits (plan,
       sections 1 and 3). Covered by ``model/check_mapping.py``, which
       passes in every CI run (``make ci-model``).

3. Findings while writing the specification
-------------------------------------------

The faults found while the specification was written are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The ring reads ``BLOCKS_0``. The core half of the crossing raises its
       acknowledge, the ring side samples it, and ``rst_n`` then clears it.
       After the reset the core half still sees the old request high and
       answers again, while the ring side has already moved on to a read of
       ``ERRORS_0``, which takes the second answer, the value of
       ``BLOCKS_0``.
     - high
     - The core half of the crossing is reset by the ring reset only, so a
       core reset leaves its handshake as it was, and it refuses a request
       that it serves during a core reset (F10; plan, section 2.2). The
       interface states the outcome for an access taken around a core reset
       (sections 6.2 and 6.3).
     - testbench ``reset_core`` with a ring access in each cycle of the
       crossing, ``ring`` (passes, run 006)
   * - F2
     - A write of ``0x3`` to ``CONTROL`` takes effect at the edge at which
       lane 0 finishes a block. ``BLOCKS_0`` then reads 0 or 1, and the
       interface did not say which.
     - low
     - A clear takes effect at one core edge, and an event at that edge is
       not counted (interface, section 6.2).
     - testbench ``ring`` (passes, run 006)
   * - F3
     - ``rst_n`` is held low for 1 ms to park the tile, and the ring master
       reads ``BLOCKS_0``. The frame waits in the node until the reset ends,
       ``ring_in_ready`` stays low, and a read of another node's register
       queued behind it waits 1 ms as well.
     - medium
     - A core-register access that meets a core reset is refused without
       waiting, with status 1 in its response, read data 0 and the write
       not made. The ring side answers from the core reset synchronized
       into ``ring_clk``, and the core half keeps serving the handshake in
       reset and refuses there, so no handshake is left open at either
       edge of the reset (interface, section 6.3).
     - testbench ``reset_core``: a 20,000-cycle core reset with refused
       reads and writes and a frame for another node passed behind them
       within its normal latency, minimum core resets in each ``clk``
       cycle of an access, and 1,200-cycle resets with an access in each
       ring cycle around the fall (F10) (passes on RTL and on the top
       synthesized from it; the routed tile of run 006 predates the change
       and fails this run)
   * - F4
     - One literal, a match of offset 1 and length 8190, and a last sequence
       of one literal form a valid block of 8192 bytes under interface
       section 4.3. The ``lz4`` package's decoder refuses it, because it
       requires the last 5 bytes of a block to be literals.
     - low
     - None to the rule, since the ``lz4`` compressor always ends a block
       with literals. The reference model follows section 4.3 and is
       compared with the package only on blocks that the package decodes.
     - ``model/check_model.py``, testbench ``malformed`` (passes, run 006)

4. Review of the floorplan and reset changes
--------------------------------------------

The southwest quarter of the floorplan, the port-buffer strip, the
partitions' minimum delays and the answer to core-register accesses during
a core reset (F3) were reviewed in the same way after they were made, from
the requirements, the plan, the interface and this table only. The
findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F5
     - At 20,000 cells of 0.14 um2 the transposer's 80.14 um by 118.80 um
       outline would be filled to 29%, not 50%, since it was stretched to
       close the channel below lane 1.
     - medium
     - None to the outline. The routed transposer has 26,491 cells and
       4,889 um2 of cells, 53.8% of its free area, above the 50% target,
       so the estimate of 0.14 um2 a cell does not hold for it. The plan's
       section 5.4 now gives the routed figures.
     - ``scripts/check_targets.py``, utilization (run 012)
   * - F6
     - The output stream's 500 ps, taken from the clock port, leaves about
       470 ps for a clock insertion of 450 ps or more, a clock to output
       and the port buffer, so ``out_*`` would miss setup at SS.
     - medium
     - None to the design. Port delays count from the tile's reference
       register, the one nearest the mean clock arrival, not from the
       clock port (``at_mean_arrival``), so the insertion delay is not in
       the budget. The integration notes, section 6, state the reference.
     - sign-off slack at SS, output paths (run 012)
   * - F7
     - An input straight from a tile port gets 12.3 + 0.2 - 20 = -7.5 ps,
       which the plan took as 0, the optimistic side for a minimum delay.
     - low
     - Accepted. These inputs now have -10 ps in both modes (plan,
       section 7.2). The rebuilt tile had missed hold by 1.6 ps at FF at
       the transposer's ``out_tready`` before the change.
     - flat hold at FF in both modes, sign-off hold of each level (run 012)
   * - F8
     - The plan's area section still described a 120 um by 74 um lane. The
       placed lane of 118.80 um by 70.74 um leaves 4,686 um2, in which a
       lane of 24 beats would fill about 60%.
     - low
     - Accepted. Section 5.4 gives the routed areas and the 269 rows that
       a lane of 24 beats would need.
     - plan, section 5.4
   * - F9
     - The top's 16,000 cells in 2,240 um2 leave 0.033 um2 for each cell
       that is not one of its about 5,100 scan flip-flops, less than an
       inverter.
     - low
     - Accepted. Section 5.4 gives the routed top: 4,681 flip-flops of
       1,707 um2 and about 4,400 um2 of cells in all, 16% of its free
       area.
     - ``scripts/check_floorplan.py``, cell area (run 012)
   * - F10
     - ``rst_n`` is held for 1 ms, and a ``BLOCKS_0`` read is accepted 5 ns
       after the fall. The ring side's view of the core reset asserts 14 ns
       after the fall at the earliest, so the node forwards the request,
       and the core half serves it 13 to 15 ns after the fall, when the
       core logic has been in reset since 6 ns at the latest. The plan still said that the core half holds such a
       request until the reset ends, so a node built to it answers after
       1 ms and a frame queued behind waits as long, the fault of F3 for
       any request accepted in the first 3 to 5 ring cycles after the fall.
     - medium
     - A fault of the plan alone. The core half of the RTL serves every
       request and refuses it when the node's core reset register, which
       ``CONTROL`` sees, is asserted at the serving edge. Plan sections 2.2
       and 2.4 now say so, replace the hold that was the fix of F1, and
       derive the windows of interface section 6.3.
     - testbench ``reset_core``: 1,200-cycle resets with an ``OUT_BLOCKS``
       read and a ``CONTROL`` write accepted at each ring edge from 2
       before the fall to 8 after it and a frame for another node queued
       behind each. Each gets one response with the outcome of the table,
       a served read returns the value from before the reset, and the
       queued frame leaves within the latency of a served access (passes
       on RTL in both simulators; fails on a copy that holds the request,
       ``tb/README.rst``, section 6)
   * - F11
     - A gated response-data register of the core half loads its input at
       every edge while ``rst_n`` opens its gate. ``BLOCKS_0`` = 5 is served
       at the edge before the reset reaches the counters, and the next
       edge loads the register with 0, which the ring side takes 10 to
       20 ns later as a read of 0 with status 0.
     - low
     - A fault of the plan alone. The core half has no clock gate, and
       ``read_hold`` and ``refused_hold`` load only at a serving edge. Plan
       section 2.2 now opens a gate in reset only for a register with a
       synchronous reset, gates a data register by its load enable alone,
       and lets the core half's gates open on the ring reset only.
     - testbench ``reset_core``, the served reads of F10 just before the
       fall (passes on RTL; fails on a copy whose ``read_hold`` loads in
       reset, ``tb/README.rst``, section 6)
   * - F12
     - The reset value of the node's view of the core reset was not given.
       If the ring reset set it asserted, then after a ring reset alone
       with ``rst_n`` high the first frame, accepted 2 edges after the
       release while the third synchronizer flip-flop still holds 1, is a
       ``BLOCKS_0`` read that is refused where interface section 6.3
       requires it to be served.
     - low
     - A fault of the specification alone. The view is a 3-flop
       synchronizer without a reset, so a ring reset leaves it deasserted
       while ``rst_n`` is high. Plan section 2.2 and interface section 6.3
       now say so.
     - testbench ``reset_ring``: a ``BLOCKS_1`` read presented in the
       first cycle after ring resets of 8 cycles, which must be served
       (passes on RTL in both simulators; fails on a copy whose view is set
       by the ring reset, ``tb/README.rst``, section 6)

5. Review of revision 2
-----------------------

Revision 2 (``ERR_STATUS`` at ring address 0x03 and ``ID`` 0x4C5A4432)
was reviewed in the same way after it was folded into the RTL of the ring
node. The interface sections 6 and 7, the reference model's
``ErrorStatus`` and ``race_outcome``, the ring node and the testbench's
description were read and worked through with concrete cases,
and the failing ones were shown in a simulation of ``lzd_ring_node`` alone
with ``clk`` at 1 ns and ``ring_clk`` at 5 ns. S is the core edge that
serves a write and E the core edge at which a lane's error event reaches
the node's counters and ``ERR_STATUS``. The findings are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F13
     - A write of 0x3 to ``CONTROL`` is served at S, and lane 0 finishes a
       malformed block at E = S+1. Interface section 6.4 has every served
       access take effect at S, so the event comes after the clear and
       ``ERRORS_0`` should read 1. The node registers the clear
       (``g_counter[*].clear``) and zeroes the counters at S+1, so
       ``ERRORS_0`` reads 0, while an ``ERR_STATUS`` write of 1 taken at
       the same ring edge leaves bit 0 set. With E at S-1, S, S+1 and S+2
       the simulation gave ``ERRORS_0`` 0, 0, 0, 1 after 0x3, 1, 1, 0, 0
       after 0x0, and bit 0 left 0, 1, 1, 1 after the ``ERR_STATUS``
       write, so the clear of ``CONTROL[1]`` acts one edge after the
       serving edge. The testbench's description (section 9.6) reads the
       interface as leaving that edge open, which section 6.4 does not.
     - low
     - A fault of the specification, fixed there. Interface section 6.2
       states that the clear of ``CONTROL[1]`` is registered and takes
       effect at the core edge after the serving one, and section 6.4
       names it as the one exception to the serving-edge rule, with the
       outcome of an event at S, S+1 and S+2. The RTL stays as it is,
       because the registered clear keeps the ring-domain address off the
       counters' paths.
     - testbench ``malformed``, the ``CONTROL`` writes of 0x3 in phase 0
       of the race sweep: where the write of 0x0 at the same ring edge
       counted a lane's event, at S or before, ``ERRORS_N`` must read 0,
       which at a same-edge race is the event at S (passes on RTL; fails
       on a copy that counts an event at a clear taken at S,
       ``tb/README.rst``, sections 9.2 and 9.9). The event at S+1, which
       alone tells the registered clear from one at S, cannot be picked
       out at the ports and is not asserted
   * - F14
     - ``ERR_STATUS`` reads 0x3. The ring master writes 0x1 to it, and
       the node's ring reset is asserted for 8 ``ring_clk`` cycles in the
       ring cycle after the core half has served the write. The response never
       comes, and ``ERR_STATUS`` then reads 0x2, so the write was made.
       Lane 0 then finishes a malformed block, which sets bit 0 again
       (0x3, ``ERRORS_0`` = 2). Interface section 7.1 has the master take
       the request as lost after the ring reset, and a master that repeats
       it clears bit 0, so the second error is gone from ``ERR_STATUS``
       although ``ERRORS_0`` counted it. With the node's ring reset
       asserted 0 to 8 ring cycles after the write was accepted, the write
       was dropped and not made at 0 and 1, dropped and made at 2 to 5, and
       answered at 6 to 8. Section 7 says only that the node drops the
       frame it holds, not whether a core-register write in flight was
       made, although the effect of a reset of one domain alone must be
       specified.
     - medium
     - A fault of the specification, fixed there. The ``ring_rst_n`` row
       of interface section 7 states that a core-register access whose
       request has reached the core half may have been made although its
       response is dropped, and that whether it was made is free. Section
       7.1 states that the ring master does not repeat a lost
       ``ERR_STATUS`` write and reads ``ERRORS_N`` of the lanes concerned
       instead. The RTL stays as it is.
     - testbench ``reset_ring``, its last phase: an ``ERR_STATUS``
       write of 0x1 with an 8-cycle ring reset falling at each ring edge
       from its acceptance to 2 past the core latency, each after a
       malformed round of ``ends`` that sets bit 0 again. It asserts at
       most one response, 0xE after a response and 0xF or 0xE without
       one, and ``ERRORS_0`` rising by exactly 1 each round. Because the
       outcome of a dropped write is free, it prints how often each
       outcome was seen and asserts neither both outcomes nor a single
       change along the offsets (passes on RTL in both simulators; fails
       on copies that repeat the response, restore or clear the bits, or
       clear the counters at a ring reset, ``tb/README.rst``, section 9.8)
   * - F15
     - A tile of release 1.5 reads ``ID`` as 0x4C5A4432, and the revision
       table of interface section 6.2 gives revision 2 for release 1.4
       alone, made as a metal-only change, so it names no revision for
       release 1.5, which builds revision 2 from the ring node's RTL.
     - low
     - Fixed in interface section 6.2: the revision table gives releases
       1.4 and 1.5 for revision 2, and the sentence before it says that
       revision 2 was made in metal only in release 1.4 and is built from
       its RTL from release 1.5 on.
     - testbench ``ring``, which reads ``ID`` as 0x4C5A4432
   * - F16
     - ``tb/README.rst``, section 1, says that the testbench checks
       revision 1 and that ``eco/err_status.patch`` adds the checks of
       revision 2 to a patched copy. The testbench now checks revision 2
       itself (``ring`` expects ``ID`` 0x4C5A4432), and the patch no
       longer exists. The README's account of release 1.4 and section
       12.2 of the integration notes also describe the patch as what
       ``make`` applies, while ``TILE_ECO`` now selects no change.
     - low
     - Fixed. Section 1 of the testbench's description says that the
       testbench checks revision 2, with the ``ERR_STATUS`` checks of its
       section 9. The README (sections 3.1, 3.2 and 4) and the integration
       notes (section 12) say that release 1.5 builds revision 2 from the
       RTL and that the metal-only change belongs to release 1.4 alone.
     - none, documents only

No fault could be shown in the RTL of ``ERR_STATUS`` itself. The cases
worked were its reads and writes through the crossing with the frame held
in the ring domain, a clear with the event at E = S-1, S, S+1 and S+2,
writes of 0, of bits 31:4 and of all ones, the set with counting off and
with ``ERRORS_0`` held at saturation, and counter clears. For
the core reset they were a read refused at once, a write refused in the
core half, a write served just before the reset reached the core half, and
reads in the first ring cycle after the reset and 8 cycles later. The
ring reset alone, the reset of the four new flip-flops, their entry in the
tile's crossing list and their scan and clock gating were also worked.
They have a synchronous reset and no enable, so synthesis gates no clock
to them, and the scan swap takes them as it takes every flip-flop of the
top. In the simulation an ``ID`` read and a refused read took 1 ring
cycle, and ``ERR_STATUS`` and ``ERRORS_0`` reads took 6, or 7 when taken
one ring cycle after the response before them had left, as interface
section 6.4 allows. No fault could be
shown in the reference model either. ``ErrorStatus`` and ``race_outcome``
give the outcomes that the RTL gave in every case run, and
``model/check_model.py`` passes (218 checks). The model covers neither the
counter clear of ``CONTROL[1]`` nor the ring reset, so F13 and F14 rest on
the specification and the RTL alone.

The testbench runs ``malformed``, ``reset_core``, ``ring`` and
``reset_ring`` pass on the RTL of revision 2 in Verilator with their
default seeds, and at the review none of them met the cases of F13 and
F14. ``reset_ring`` and ``malformed`` then gained the phases that the
table names. The simulation of the node alone is not kept in the repository. Synthesis and
layout of revision 2 were not run for this review, so the scan and clock
gating of ``ERR_STATUS`` were judged from the RTL and the flow's scan swap.

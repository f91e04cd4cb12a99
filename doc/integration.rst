.. ============================================================================
.. integration.rst: hard-block datasheet of the tile for chip integration
.. ============================================================================

Echinacea-LZD integration notes
===============================

1. Design
---------

Echinacea-LZD is a Bitshuffle-LZ4 block decoder tile, delivered as a hard
block in ASAP7 for a core clock of 1.1 GHz. Compressed 8 KB blocks arrive
from the DMA engine on four 64-bit AXI4-Stream inputs, and the unshuffled
pixels leave on one 256-bit AXI4-Stream output towards the NoC router. A
register ring node on its own clock holds configuration and counters. The
ports, the register map and the ordering rules are specified in
doc/interface.rst, and the design in doc/plan.rst.

The block holds four lane partitions (``lzd_lane``), one transposer
partition (``lzd_transposer``) and 32 ``fakeram_256x64`` banks in the top
level. Its views are listed in section 11. Figures are named by their run in
``runs/runs.rst``.

Release 1.6 is run 022, the ``make signoff`` of commit cca3f03 in a
clean checkout. It is the 1.1 GHz grade of revision 2 of the tile (doc/plan.rst,
section 7.3), with the ``ERR_STATUS`` register at ring address 0x03 and
``ID`` 0x4C5A4432 (doc/interface.rst, section 6.2). Its function, outline,
pins and pin orders, macros, spare plan and grid layers are those of
release 1.5. Only the core clock changes, from 1000 ps to 909 ps, and the
port delays keep their absolute values, so every path inside the tile has
91 ps less. Every level was synthesized, placed and routed again at
909 ps, with every spare group of doc/plan.rst, section 5.5, in place and
no metal-only change selected (section 12). The run wrote the views and
the pin positions, then ran the whole sign-off of each level on those
layouts and the project's own checks, and the release bars ran at each
level on the same files.

The flow of release 1.6 differs from that of release 1.5 in the following
points.

* Every scan chain starts at its flip-flop nearest its ``scan_in`` pin and
  ends at the one nearest its ``scan_out`` pin, and no chain starts at a
  spare flip-flop (section 8).
* The ECO stage keeps 5 ps of hold on links from input ports, and the
  tile's setup repairs aim 25 ps above the target.
* The tile's ECO stage delays the clock pin of a partition whose registers
  lead the top's (section 4).
* The transposer's 256-bit output register has no clock gates, because its
  enable follows ``out_tready`` within the cycle.
* One more M5 VDD strap stands 0.8 um inside the row end west of lanes 0
  and 1, where release 1.5 had its worst VDD drop (section 7).

Release 1.5 (run 019, commit f707f28) remains the 1.0 GHz grade and is
built from its own commit (README, section 3). Release 1.4 (run 018,
commit b8a7b9d) made revision 2 in metal alone on the base of release 1.3
(section 12.2). Release 1.3 (run 017, commit 1634304) placed the spare
cells, release 1.2 (run 016, commit 81bf0c2) preceded it, and release 1.1
was run 013 (commit 9b16c81). The outline, the pins and the supply pins
are the same in releases 1.2 to 1.6, and the constraints in releases 1.2
to 1.5.

The verdicts of run 022 are given in the following table, with the worst
setup slack at SS and hold slack at FF of each level's own sign-off
(``build/signoff/LEVEL/report.json``).

==============  ============  ========  ========  ======  ====================
Level           Verdict       Setup     Hold      Passed  ``--release``
==============  ============  ========  ========  ======  ====================
lzd_lane        SIGNOFF PASS  +30.2 ps  +6.8 ps   27      PASS, 28 checks
lzd_transposer  SIGNOFF PASS  +21.9 ps  +1.6 ps   26      PASS, 27 checks
lzd_tile        SIGNOFF PASS  +17.3 ps  +9.8 ps   30      PASS, 31 checks
==============  ============  ========  ========  ======  ====================

Release 1.6 is signed off, with no open item. Every own check of the run
passed: flat timing (+18.3 ps of setup at SS and +4.7 ps of hold at FF,
``build/checks/flat_timing.txt``), the read latency in RTL and netlist
simulation, the bank table, the layout targets, the bump feed, the summed
drop, the partition feed points, the drop of every placement fed at the
top's straps, the four-state reset, the probe testbench of ``ERR_STATUS``
(in the simulator and in Verilator), the base fingerprint and the scan
shift of every level. The figures of sign-off and the budgets were written
(``make signoff-figures``). Note that the probe testbench runs the core
clock at 1000 ps (``STATUS_ARGS`` in ``tests/tests.mk``), while the
testbench of record, which sign-off runs, checks ``ERR_STATUS`` at 909 ps.

Run 022's routed DEFs hold the base fingerprints recorded from run 020
(commit aa1dbb1, the same RTL, constraints and flow), and every figure of
its sign-off equals run 020's. The figures of the sections below that
name run 020 therefore hold for release 1.6.

2. Outline and keep-outs
------------------------

The outline is an L, a bounding box of 380.16 um by 372.60 um with its
northeast quarter of 190.08 um by 186.30 um removed for the DMA engine. The
L covers 106,236 um2. Its corners are given in the following table, from
the origin at the southwest corner of the bounding box, in the order of the
DEF ``DIEAREA``.

======  ============  ============
Corner  x (um)        y (um)
======  ============  ============
1       0.00          0.00
2       0.00          372.60
3       190.08        372.60
4       190.08        186.30
5       380.16        186.30
6       380.16        0.00
======  ============  ============

The outline, the notch and the pin order have not changed since commit
c091d89, and the routed DEF of run 020 has the corners above, but the
floorplan inside has changed. Bank pairs 10 and 11 now stand between the
transposer and lane 1, and the transposer stands on a strip of rows along
the south edge that holds the port buffers of the output stream
(doc/plan.rst, section 5). Lanes 0 and 1 moved about 4 um south with that
change, and the pins of ``in0`` and ``in1``, whose spans follow the lanes,
moved with them.

The LEF abstract (``views/lzd_tile.lef``) has the bounding box as its
``SIZE``, since LEF has no other outline. The kit's technology LEF has no
OVERLAP layer, so the L is drawn by obstructions. Every layer from the wells
to M8 is obstructed over the L and nowhere in the notch, so the notch is
free on every layer for the DMA engine and its wires. The chip's placer must
still be told that the notch lies outside the block, for example by a
placement of the DMA engine that overlaps the bounding box by design or by
a region that covers the L alone. The obstructions open in front of each
signal pin on its own layer, from the pin to the edge, one spacing wider
than the pin on each side.

3. Pins
-------

Every signal pin lies on one edge of the L, on M4 on the edges that face
west and east and on M5 on those that face south and north. Edges are named
by the direction that they face, so the notch's inner edges face east
(lanes 0 and 1) and north (lanes 2 and 3). The lane inputs are on the
notch's edges, the output stream on the south edge, and the ring, clock,
reset and scan ports on the west edge of the north arm. The pin order is
kept in ``flow/lzd_tile.pins`` and the spans in ``flow/lzd_tile.tcl``, and
the floorplan check (``scripts/check_floorplan.py``) holds the layout to
both. The tables below are those that ``make handoff`` wrote in run 020
(``pins.rst``), and every position in them is the same as in the tables
written from the routed tiles of runs 016 and 019.

.. begin pin tables

.. The pin tables are written by scripts/pin_table.py (make pin-table) from
.. the routed tile. Change the pin order file or the script, not the tables.

The tables were written from the routed tile of run 020 (commit aa1dbb1). Each
edge gives its pin groups in the order of the pin order file, and each row one
port or a run of bits of a bus in the order written. The order counts the pins
of a group from the first end of its span, and the positions are the pin
centres along the edge, of the first and the last pin of the row.

3.1 West-facing outer edge at x = 0.00 um
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 133 pins of this edge are 0.240 um deep and 0.024 um wide, and their outer
sides lie on the edge. They are listed below, with positions in y.

=====  =======================  =====  ========  ==================
Group  Port                     Layer  Order     Position (um)
=====  =======================  =====  ========  ==================
ring   ``ring_in_valid``        M4     1         368.604
ring   ``ring_in_ready``        M4     2         367.308
ring   ``ring_in_data[45:0]``   M4     3 to 48   366.012 to 308.076
ring   ``ring_out_valid``       M4     49        306.828
ring   ``ring_out_ready``       M4     50        305.532
ring   ``ring_out_data[45:0]``  M4     51 to 96  304.236 to 246.300
entry  ``ring_clk``             M4     1         226.284
entry  ``ring_rst_n``           M4     2         225.324
entry  ``clk``                  M4     3         224.316
entry  ``rst_n``                M4     4         223.308
entry  ``scan_en``              M4     5         222.300
entry  ``scan_in[15:0]``        M4     6 to 21   221.292 to 206.316
entry  ``scan_out[15:0]``       M4     22 to 37  205.308 to 190.284
=====  =======================  =====  ========  ==================

3.2 South-facing outer edge at y = 0.00 um
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 264 pins of this edge are 0.240 um deep and 0.024 um wide, and their outer
sides lie on the edge. They are listed below, with positions in x.

=====  ====================  =====  ========  ==================
Group  Port                  Layer  Order     Position (um)
=====  ====================  =====  ========  ==================
out    ``out_tvalid``        M5     1         110.460
out    ``out_tready``        M5     2         110.748
out    ``out_tlast``         M5     3         111.036
out    ``out_tuser[4:0]``    M5     4 to 8    111.372 to 112.524
out    ``out_tdata[0:255]``  M5     9 to 264  112.812 to 186.636
=====  ====================  =====  ========  ==================

3.3 East-facing notch edge at x = 190.08 um
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 154 pins of this edge are 0.240 um deep and 0.024 um wide, and their outer
sides lie 0.048 um inside it. They are listed below, with positions in y.

=====  ===================  =====  ========  ==================
Group  Port                 Layer  Order     Position (um)
=====  ===================  =====  ========  ==================
in0    ``in0_tvalid``       M4     1         269.052
in0    ``in0_tready``       M4     2         269.244
in0    ``in0_tlast``        M4     3         269.484
in0    ``in0_tuser[1:0]``   M4     4 to 5    269.676 to 269.868
in0    ``in0_tkeep[7:0]``   M4     6 to 13   270.108 to 271.548
in0    ``in0_tdata[63:0]``  M4     14 to 77  271.788 to 285.036
in1    ``in1_tvalid``       M4     1         190.284
in1    ``in1_tready``       M4     2         190.524
in1    ``in1_tlast``        M4     3         190.716
in1    ``in1_tuser[1:0]``   M4     4 to 5    190.908 to 191.148
in1    ``in1_tkeep[7:0]``   M4     6 to 13   191.340 to 192.828
in1    ``in1_tdata[63:0]``  M4     14 to 77  193.020 to 206.316
=====  ===================  =====  ========  ==================

3.4 North-facing notch edge at y = 186.30 um
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 154 pins of this edge are 0.240 um deep and 0.024 um wide, and their outer
sides lie 0.048 um inside it. They are listed below, with positions in x.

=====  ===================  =====  ========  ==================
Group  Port                 Layer  Order     Position (um)
=====  ===================  =====  ========  ==================
in2    ``in2_tvalid``       M5     1         369.660
in2    ``in2_tready``       M5     2         369.468
in2    ``in2_tlast``        M5     3         369.276
in2    ``in2_tuser[1:0]``   M5     4 to 5    369.084 to 368.844
in2    ``in2_tkeep[7:0]``   M5     6 to 13   368.652 to 367.308
in2    ``in2_tdata[63:0]``  M5     14 to 77  367.068 to 354.636
in3    ``in3_tvalid``       M5     1         371.148
in3    ``in3_tready``       M5     2         371.244
in3    ``in3_tlast``        M5     3         371.388
in3    ``in3_tuser[1:0]``   M5     4 to 5    371.484 to 371.580
in3    ``in3_tkeep[7:0]``   M5     6 to 13   371.724 to 372.492
in3    ``in3_tdata[63:0]``  M5     14 to 77  372.588 to 379.644
=====  ===================  =====  ========  ==================

.. end pin tables

4. Clocks
---------

The tile has two clocks, which are asynchronous to each other. Their
figures are given in the following table. In the shift mode both run at
100 MHz. Every period carries 30 ps of setup and 8 ps of hold uncertainty,
and every cell and net a derate of 5% early and late.

============  ===================  =================  ============================
Clock         Functional mode      Shift mode         Contents
============  ===================  =================  ============================
``clk``       909 ps (1.1 GHz)     10000 ps           lanes, block buffer,
                                                      transposer, counters
``ring_clk``  5000 ps (200 MHz)    10000 ps           ring node and its half of
                                                      the crossing
============  ===================  =================  ============================

``ring_clk`` has no phase relation to ``clk``. Requests and acknowledges
cross between them through 3-flop synchronizers, so the chip can take
``ring_clk`` from any source. The clock trees are built inside the tile.

Every figure of this section and of section 6, except the partitions'
clock offsets from the ECO stage, is measured on the views that are
handed off. ``make handoff`` writes the figures of the views into
``build/handoff/figures/`` (``clocks.txt``, ``ports.txt``,
``constraints.txt`` and ``models.txt``, by ``scripts/handoff_figures.py``,
and the pin tables of section 3 as ``pins.rst``). The own checks of ``make
signoff`` add those of the tile's sign-off run (``signoff.txt``) and the
partition budgets of doc/budgets.rst (``budgets.rst``), by ``make
signoff-figures``. Each file names its run (``HANDOFF_RUN``) and the
commit, and each ``.txt`` file also lists the files that it read with
their hashes. The tables here are copied from the files of release 1.6,
run 020, written on the views of commit aa1dbb1.

The insertion delays from the clock ports to the top's registers in run
020 are listed in the following table. They are timed on the hand-off
netlist, its SPEF and the functional hand-off SDC of each corner
(``flow/handoff_clocks.tcl``, ``clocks.txt``). Each register's delay is
taken midway between its early and late arrival, and the table gives the
least, the mean and the greatest over 4,641 registers of ``clk`` and 92 of
``ring_clk``.

============  ======================  ======================  ======================
Clock         SS (ps)                 TT (ps)                 FF (ps)
============  ======================  ======================  ======================
``clk``       364.5, 377.1, 399.1     271.3, 284.2, 301.4     220.6, 233.7, 250.5
``ring_clk``  102.2, 106.8, 111.2     75.3, 77.7, 79.9        59.4, 62.0, 63.6
============  ======================  ======================  ======================

The mean ``clk`` delay at SS was 633.4 ps in run 013 (release 1.1),
412.9 ps in run 016 (release 1.2), 476.2 ps on the views of release 1.4
(run 018), whose trees were those of release 1.3, and 396.1 ps in run 019
(release 1.5). Release 1.6 built every tree again at 909 ps, and its mean
is 377.1 ps, 19 ps less than release 1.5's. A chip that balanced its clock
against an earlier release must therefore balance it again.

The tile's ECO stage aligns the partitions' registers with the top's on
the extracted routes. It takes each partition's register clock at SS as
the arrival at its clock pin plus the mean insertion of its own tree, and
puts a clock buffer in front of the pin of a partition whose registers
lead the top's mean by more than 5 ps. In run 020 lanes 2 and 3 led by
about 10 ps and were delayed, and the figures of the stage are given in
the following table against the top's mean of 377.0 ps
(``build/pnr/lzd_tile/5_eco.partition_clocks.rpt``).

================  ========  ===========  ==========  ============
Partition         Own tree  Pin, routed  Pin, final  Offset, final
================  ========  ===========  ==========  ============
``u_lane0``       170.2 ps  209.9 ps     209.9 ps    +3.1 ps
``u_lane1``       170.2 ps  209.0 ps     209.0 ps    +2.1 ps
``u_lane2``       170.2 ps  196.5 ps     224.2 ps    +17.3 ps
``u_lane3``       170.2 ps  196.8 ps     221.3 ps    +14.5 ps
``u_transposer``  186.5 ps  201.6 ps     201.6 ps    +11.1 ps
================  ========  ===========  ==========  ============

The clock check of the tile's sign-off in run 020 gives the figures of the
following table for the functional mode (``signoff.txt``, from the
tile's sign-off report and timing tables). The mean arrival is taken over
the top's register clock pins, each midway between its early and late
arrival. The port offset is the largest distance of a port register's
clock from that mean at any corner, which sign-off holds to 50 ps for
``clk`` and 250 ps for ``ring_clk``.

============  ==============  ==============  ==============  ===========
Clock         Mean SS (ps)    Mean TT (ps)    Mean FF (ps)    Port offset
============  ==============  ==============  ==============  ===========
``clk``       379.2           286.2           235.7           8.0 ps
``ring_clk``  106.6           77.6            62.0            4.3 ps
============  ==============  ==============  ==============  ===========

The same check reads a clock skew of 33.4 ps and a worst slew of 36.7 ps
at TT over the 4,733 register clock pins, against its limit of 60 ps.

The timing models carry the trees as clock tree path arcs of the clock
pins. In the SS model of run 020 the ``clk`` pin presents 6.93 fF and the
``ring_clk`` pin 4.81 fF (``clocks.txt`` gives every corner).

5. Resets
---------

Both resets are active low and asynchronous at the ports. Each is
synchronized by three flip-flops in its own domain and then applied
synchronously, so it needs its clock running. What each reset clears is
given in the following table.

==============  ===========================================================
Reset           Effect
==============  ===========================================================
``rst_n``       lanes, block buffer control, transposer, counters,
                ``CONTROL`` and ``ERR_STATUS``. Slots become free, the
                output order restarts at lane 0 and an output packet in
                progress is abandoned. Ring frames keep passing.
``ring_rst_n``  the ring node drops the frame that it holds and ``SCRATCH``
                returns to 0. Decoding goes on.
==============  ===========================================================

Bank and history contents are never reset. ``rst_n`` must stay low for at
least 8 ``clk`` cycles and ``ring_rst_n`` for at least 8 ``ring_clk``
cycles, with the clocks running. The two resets are independent. Either
can be asserted alone, and together they can be asserted and released in
any order. ``inN_tready`` and ``out_tvalid`` are low from at most 8 ``clk``
cycles after ``rst_n`` falls until at least 4 cycles after it rises, and
``ring_in_ready`` and ``ring_out_valid`` likewise in ``ring_clk`` cycles
around ``ring_rst_n``. A port can take a transfer in the first cycle in
which its ready or valid rises again. The derivation of these figures is
given in doc/plan.rst, section 2.4.

The chip's side of each interface must meet the following requirements.

* ``rst_n`` also resets the DMA engine's four stream masters, which restart
  on lane 0 at a packet boundary.
* ``rst_n`` also resets the NoC router's receiving port, which discards an
  open packet.
* The ring master sends no frame to the tile while ``ring_rst_n`` is low,
  and it takes a request whose response does not return as lost only after
  a ring reset.

The reset wires need no timing against a clock. The tile bounds each one
from its pin to the first stage of its synchronizer to 909 ps, one core
cycle, in both modes.

The four-state reset simulation of run 020 (``build/tests/reset_x/``)
released ``rst_n`` alone, ``ring_rst_n`` alone and both together, on the
RTL and on the routed netlists of every level, and found no control
output unknown after any of them.

6. Port timing
--------------

Port delays count from the arrival of the port's clock at a reference
register of the tile, the one nearest the mean, which lags the clock port
by about the mean insertion delay of section 4. The delays are given in the
following table for the functional mode. The minimum delay of every port is
0, so an input may change at that clock edge and an output needs no hold
time at the chip. In the shift mode every port has 3000 ps against the
clock of its domain.

=======================================  ========  =====  ==========  ===================
Ports                                    Clock     Dir    Delay (ps)  Chip side
=======================================  ========  =====  ==========  ===================
``inN_tdata``, ``tkeep``, ``tuser``,     clk       in     350         DMA engine, adjacent
``tlast``, ``tvalid``
``inN_tready``                           clk       out    350         DMA engine
``out_tdata``, ``tuser``, ``tlast``,     clk       out    500         NoC router, across
``tvalid``                                                            a channel
``out_tready``                           clk       in     500         NoC router
``ring_in_*``, ``ring_out_*``            ring_clk  both   2200        ring neighbours
``scan_in``, ``scan_out`` 0 to 14        clk       both   300         test access
``scan_in[15]``, ``scan_out[15]``        ring_clk  both   300         test access
=======================================  ========  =====  ==========  ===================

Every input is taken as driven by a ``BUFx4_ASAP7_75t_R``, and every
output as loaded with 5 fF, the output stream with 10 fF. Every switching
port has one buffer beside its pin, so in the SS model of run 020 the
inputs present only 0.60 fF (``ring_in_data`` and ``scan_in``) to 0.91 fF
(lane 3's inputs). ``ports.txt`` gives the range of each interface.

The worst slack at each interface in run 020 is given in the following
table, for setup at SS and hold at FF, from two analyses of the routed tile
with its parasitics. The model sessions, which write the timing models,
time every path of every port (``ports.txt``, from ``make handoff``).
Sign-off reports the worst path at each endpoint (``signoff.txt``, from
``make signoff-figures``), so its figure for an input interface can hide a
port path behind a worse path from a register at the same endpoint. The
two analyses pick different reference registers (for ``clk`` at SS,
sign-off's is clocked at 379.2 ps midway, the models' at 330.4 ps early
and 384.5 ps late), which moves the output slacks most.

=============================  ==========  ==========  ==========  ==========
Ports                          Setup SS,   Setup SS,   Hold FF,    Hold FF,
                               models      sign-off    models      sign-off
=============================  ==========  ==========  ==========  ==========
lane inputs                    +64.4 ps    +41.3 ps    +12.7 ps    +15.7 ps
``inN_tready``                 +200.1 ps   +252.7 ps   +46.3 ps    +70.0 ps
output stream                  +54.9 ps    +94.6 ps    +66.2 ps    +84.9 ps
``out_tready``                 +29.2 ps    +17.3 ps    +9.2 ps     +12.4 ps
ring inputs                    +2111.9 ps  +2110.5 ps  +7.5 ps     +10.1 ps
ring outputs                   +2491.7 ps  +2507.0 ps  +50.1 ps    +54.7 ps
``scan_in``                    +116.6 ps   +95.4 ps    +18.9 ps    +20.1 ps
``scan_out`` 0 to 11           +69.3 ps    +117.0 ps   +90.2 ps    +109.9 ps
=============================  ==========  ==========  ==========  ==========

6.1 Constraints
~~~~~~~~~~~~~~~

The sign-off constraints of the tile (``constraints/lzd_tile.func.sdc``
and ``lzd_tile.shift.sdc``) find the reference register by a procedure of
the sign-off tool, which the chip's timing tool does not have. The hand-off
therefore holds one SDC for each mode and corner
(``sdc/lzd_tile_CORNER.MODE.sdc``), written by ``make handoff`` from the
sign-off SDC on the routed tile, its SPEF and the partitions' timing views.
Every value in it is resolved: the clocks and their uncertainty, the
reference pin of every port delay, the delays, loads, drivers, derates,
case analysis and exceptions. It reads no variable and calls no procedure.
Times are in ps and capacitances in fF, as its ``set_units`` line states.

The reference register is the one whose clock arrival lies nearest the mean
at that corner in that mode, so it moves between corners and modes, and
each pair has its own file. The registers whose clock pins (``CLK``) the
files of run 020 name are given in the following table
(``constraints.txt``). A spare flip-flop can be the reference, since the
spares are clocked and scanned.

=====  ======  =============================================  ===================================================
Mode   Corner  ``clk``                                        ``ring_clk``
=====  ======  =============================================  ===================================================
func   SS      ``g_pair[6].u_pair.bank_data[24]$_DFFE_PP_``   ``u_ring_node.scratch[30]$_DFFE_PP_``
func   TT      ``u_read_net.rd_data[441]$_DFFE_PP_``          ``u_ring_node.frame[23]$_DFFE_PP_``
func   FF      ``g_pair[4].u_pair.pair_data[41]$_DFFE_PP_``   ``u_ring_node.frame[36]$_DFFE_PP_``
shift  SS      ``u_slot_ctrl.state[5]$_DFFE_PP_``             ``u_ring_node.sending$_DFF_P_``
shift  TT      ``u_ring_node.events[4]$_DFF_P_``              ``u_ring_node.sending$_DFF_P_``
shift  FF      ``spare_05_sdfhx1_0``                          ``u_ring_node.waiting$_DFF_P_``
=====  ======  =============================================  ===================================================

Sign-off extracts the parasitics afresh, and on its own extraction it chose
other registers in run 020 (for ``clk`` at SS in both modes,
``u_read_net.rd_data[472]$_DFFE_PP_``, as ``signoff.txt`` lists
for every mode and corner). The hand-off files follow the SPEF that is
handed off with them.

``make handoff`` checks every file. The tile is timed at the file's corner
twice, each time in a session of its own in the timing engine that
sign-off runs: by the sign-off SDC on the routed tile, and by the hand-off
SDC alone on the hand-off netlist and SPEF, with no procedure of the
sign-off tool loaded. Both read the partitions by their timing views, as
sign-off times the tile. The worst setup and hold slack of every endpoint
must print the same to 0.001 ps, every object that the file names must
match exactly one, and the file may hold no Tcl command other than SDC.
The verdict is written to ``work/sdc_check_MODE_CORNER.txt``, and the
worst slack of each endpoint group (ports and register groups) to the
``.tsv`` beside it. The figures of the hand-off of run 020 are given in the
following table (``constraints.txt``). No endpoint differed, and the
largest difference at any corner and mode is 0.000 ps.

=====  ======  =========  ==============  =============
Mode   Corner  Endpoints  Setup (ps)      Hold (ps)
=====  ======  =========  ==============  =============
func   SS      28,098     +20.160         +30.304
func   TT      28,098     +133.633        +19.284
func   FF      28,098     +189.450        +10.249
shift  SS      5,560      +589.030        +45.978
shift  TT      5,560      +691.225        +24.950
shift  FF      5,560      +745.479        +11.527
=====  ======  =========  ==============  =============

These figures rest on the hand-off SPEF, so they differ slightly from those
of sign-off's own extraction (setup +17.3 ps at SS, hold +9.8 ps at FF).
The files also read without a warning in a flat analysis of the hand-off
netlist with the SPEF of every level, because they name only ports,
clocks, library cells and clock pins of the top's own registers. ``make
handoff`` runs such an analysis of the hand-off in the functional mode at
SS and FF (``scripts/flat_timing.tcl`` with the hand-off SDC of the
corner, reports ``work/flat_func_CORNER.txt``). In run 020 it gave
+10.7 ps of setup slack at SS and +5.7 ps of hold slack at FF
(``constraints.txt``). Both lie inside a partition, the setup path in
lane 1 and the hold path in the transposer, and the tile's own paths read
+100.1 ps and +9.2 ps (``flat_func_SS.txt``, ``flat_func_FF.txt``).

6.2 Timing models
~~~~~~~~~~~~~~~~~

The timing models (``views/lzd_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``)
count from the clock ports, so a budget at the chip must add the reference
register's clock arrival to the delays above. That arrival in the model
sessions of run 020 is given in the following table, early and late
(``constraints.txt``, which also names the registers).

============  ======================  ======================  ======================
Clock         SS (ps)                 TT (ps)                 FF (ps)
============  ======================  ======================  ======================
``clk``       330.4 to 384.5          252.8 to 291.6          209.1 to 241.5
``ring_clk``  84.3 to 100.2           63.0 to 74.3            51.4 to 59.9
============  ======================  ======================  ======================

Each model is checked in the static timing tool against the tile's own port
timing, with the tile's constraints and the reference arrival added, over
1,392 port checks at each corner. A model cannot carry the tile's credit
for clock reconvergence pessimism, so the check holds it to the tile's
slack without that credit. It may read at most 2 ps above that slack and
at most 10 ps below it. In run 020 no model slack reads more than 0.4 ps
above the tile's (at TT), and none is more than 2.6 ps below it at SS,
1.8 ps at TT or 1.4 ps at FF (``models.txt``). The credit itself, up to
21.1 ps at SS, 16.1 ps at TT and 14.0 ps at FF, is lost at the chip, so
the models are pessimistic by it. The abstract and the tile's netlist
passed their own checks against the routed tile in the same run.

The check writes, for each interface and check, the largest amount by
which the model reads below the tile and the port that sets it, into
``work/model_check_CORNER.txt`` and ``model_check_groups_CORNER.tsv``.
``models.txt`` holds the two tables below, and ``make model-margin-table
MODEL_RUN=NNN`` writes them again here from the hand-off in
``HANDOFF_DIR``.

.. begin model margin tables

.. The tables are written by scripts/model_margin_table.py (make model-margin-
.. table) from the model checks of a hand-off. Change the check or the script,
.. not the tables.

The largest amount by which a model reads below the tile's slack without the
credit, which is the figure that the check bounds, is given in ps for each
interface in the following table.

====================  ========  =======  ========  =======  ========  =======  ===
Ports                 SS setup  SS hold  TT setup  TT hold  FF setup  FF hold  Run
====================  ========  =======  ========  =======  ========  =======  ===
lane inputs           0.0       0.0      0.0       0.0      0.0       0.0      020
``inN_tready``        0.7       0.3      0.6       0.3      0.4       0.2      020
output stream         0.7       0.4      0.6       0.5      0.4       0.4      020
``out_tready``        0.0       0.0      0.0       0.0      0.0       0.0      020
ring inputs           2.2       0.1      1.2       0.1      0.8       0.0      020
ring outputs          0.4       2.6      0.2       1.8      0.3       1.4      020
``scan_in``           0.0       0.0      0.0       0.0      0.0       0.0      020
``scan_out`` 0 to 11  1.3       0.4      0.8       0.2      0.7       0.1      020
====================  ========  =======  ========  =======  ========  =======  ===

The largest amount by which a model reads below the tile's own slack, credit
included, which timing the tile's netlist and parasitics recovers, is given in
ps in the following table.

====================  ========  =======  ========  =======  ========  =======  ===
Ports                 SS setup  SS hold  TT setup  TT hold  FF setup  FF hold  Run
====================  ========  =======  ========  =======  ========  =======  ===
lane inputs           0.0       0.0      0.0       0.0      0.0       0.0      020
``inN_tready``        21.7      21.4     16.7      16.3     14.5      14.2     020
output stream         17.9      17.7     9.6       9.5      11.9      11.8     020
``out_tready``        0.0       0.0      0.0       0.0      0.0       0.0      020
ring inputs           2.2       0.1      1.2       0.1      0.8       0.0      020
ring outputs          5.7       7.9      4.2       5.8      8.7       9.8      020
``scan_in``           0.0       0.0      0.0       0.0      0.0       0.0      020
``scan_out`` 0 to 11  21.5      21.5     16.7      16.2     14.3      14.1     020
====================  ========  =======  ========  =======  ========  =======  ===

.. end model margin tables

Without the credit the models lie within 2.6 ps of the tile in run 020.
The largest figures are at the ring ports, where ``ring_out_data[32]``
reads 2.6 ps slow for hold at SS, 1.8 ps at TT and 1.4 ps at FF, and the
ring inputs read up to 2.2 ps slow for setup at SS (``ring_in_valid``).
With the credit, every port that a register of the tile launches
(``inN_tready``, the output stream, the ring outputs and ``scan_out``)
reads up to 21.7 ps slow at SS, 16.7 ps at TT and 14.5 ps at FF, the most
at ``in1_tready`` at SS and FF and at ``scan_out[0]`` at TT. The chip
recovers that margin by timing those ports from the tile's netlist and
SPEF instead of the model. The inputs carry no
credit in the tile's own analysis, so for them the two tables agree.

The models describe the functional mode. Scan outputs 0 to 11 come
straight from the partitions' last scan flip-flops and have arcs. Each of
the top's own scan outputs (12 to 15) passes a gate that ``scan_en`` holds
closed in that mode, so those four have no arc in the models of run 020
(``models.txt``).

The budgets of the partitions inside the tile are given in
doc/budgets.rst.

7. Power
--------

The tile has one supply, VDD at 0.63 V at SS, with VSS. Its supply pins are
the tile's own M9 straps, 1.6 um wide and vertical, at the chip's bump pitch
of 50 um per rail. They are given in the following table, from the LEF
abstract of run 020, which is the same, byte for byte, as the committed
``views/lzd_tile.lef`` and as that of run 019, and whose supply pins are
those of run 018. The four VDD and three VSS straps west of x = 187 um run
the full height of
372.60 um. The VSS strap at 187.78 um, 0.70 um west of the notch, ends at
y = 186.455 um, and the four straps east of the notch end 1.0 um below it,
at y = 185.30 um.

=====  ======================================================  ======
Net    Strap left edges (um)                                   Straps
=====  ======================================================  ======
VDD    12.78, 62.78, 112.78, 162.78, 212.78, 262.78, 312.78,   8
       362.78
VSS    37.78, 87.78, 137.78, 187.78, 237.78, 287.78, 337.78    7
=====  ======================================================  ======

The chip's bumps must land on these straps, one bump of each rail every
50 um along each of its straps. The tile's figure assumes that the bumps of
both rails stand on common rows at y = 11.30 + 50 n um from the tile's south
edge (n = 0 to 7, and 0 to 3 on the straps that end below the notch), and
that each pad covers at least 16 um of its strap. The M8 straps below them
are 2.0 um wide and horizontal and repeat every 12.5 um for each rail. The
specification's static drop of 3% per rail is split between the levels,
since their drops add. A partition gets 0.75% (4.7 mV) and the top 2.25%
(14.2 mV).

Inside the tile, release 1.6 adds one M5 VDD strap, 0.216 um wide, at
x = 62.48 um over the tile's height, 0.8 um inside the row end west of
lanes 0 and 1 (``grid_feeds`` in ``flow/lzd_tile.tcl``). The rows between
pair 7 and lane 1 ended 5.5 um beyond their only VDD strap there, and
their rail end under the clock buffers beside lane 1's clock pin gave the
worst VDD drop of release 1.5 (13.9 mV, 2.21%, at x = 62.7 um and
y = 190.4 um). The new strap feeds those rails from both sides, and the
supply pins of the tile do not change.

The drops measured in run 020 are given in the following table. The top is
fed at the bumps above. A partition's own sign-off feeds it over its whole
M6 supply pins, but in the tile those pins are fed only where the top's M7
straps cross them, so ``make signoff`` also runs the partition's ir check
at each of its five placements, fed at those vias alone
(``build/feed/signoff/PLACEMENT/report.json``). The feed points are
committed in ``signoff/feed/`` and were held to the routed tile in the
same run. Lanes 0 and 1 read the same, and so do lanes 2 and 3.

==============  =============  ========  ========  ========  ====
Level           Feed           VDD       VSS       Limit     Run
==============  =============  ========  ========  ========  ====
lane            own M6 pins    0.50%     0.25%     0.75%     020
transposer      own M6 pins    0.30%     0.36%     0.75%     020
tile top        bumps          1.74%     2.11%     2.25%     020
lanes 0 and 1   top's M7 vias  0.59%     0.73%     0.75%     020
lanes 2 and 3   top's M7 vias  0.66%     0.38%     0.75%     020
transposer      top's M7 vias  0.34%     0.46%     0.75%     020
==============  =============  ========  ========  ========  ====

The drop from a bump to a cell or macro pin inside a partition is the
top's drop plus that of the partition fed at the top's vias. The sums of
the top and the worst placement of each partition are given in the
following table for each rail (``build/feed/ir_feed_sum.txt``), with
those of release 1.5.

=====  ==================  ==========  =====  ====
Rail   Worst lane          Transposer  Limit  Run
=====  ==================  ==========  =====  ====
VDD    2.40% (lanes 2, 3)  2.08%       3%     020
VSS    2.84% (lanes 0, 1)  2.56%       3%     020
VDD    2.81% (lanes 2, 3)  2.52%       3%     019
VSS    2.49% (lanes 0, 1)  2.05%       3%     019
=====  ==================  ==========  =====  ====

The largest sum is 17.9 mV on VSS, over lanes 0 and 1. There the lane's
worst point is a history macro (4.62 mV), and the top's worst VSS drop is
13.3 mV, at a clock buffer at x = 55.9 um and y = 188.5 um, the west end
of the same rows between pair 7 and lane 1. The top's VSS drop rose from
1.77% in run 019 to 2.11%, 0.14% below its share of 2.25%, and its VDD
drop fell from 2.21% to 1.74% (11.0 mV, at a clock buffer at x = 33.8 um
and y = 214.7 um). Fed over its whole M6 pins, the worst partition's worst
rail and the top's worst rail add to 2.60% (the lane's 0.50% on VDD and
the top's 2.11% on VSS, ``build/checks/ir_sum.txt``), a bound for both
rails.

The tile's figure includes the drop along its M9 straps between the bumps,
under the bump positions above, and the placement runs include the drop
along each partition's M6 straps between the top's M7 straps. The chip may
therefore take the drop from each bump pad to any cell or macro pin of the
tile as at most 2.40% on VDD and 2.84% on VSS, and must add only the drop
in its own bumps, package and supply. With the rows 25 um higher the top
read 1.89% and 2.09% on the layout of run 012, worst at the strap ends
below the notch. No other bump positions were run on releases 1.5 and
1.6.

The power of the testbench's detector workload at SS, 1.1 GHz, over its
17,155 ns in run 020 is given in the following table, with the leakage at
SS beside it. The testbench runs ``clk`` at 910 ps, which the sign-off
power check accepts for the 909 ps of the functional mode. The tile's sign-off counts each partition with the figure
of its own run and the banks with their stated 1.5 mW and what their
Liberty adds for each clock edge. The top level's row is the tile's
figure less the five partitions. The banks' row is the macro power of the
tile's report less the five partitions, and the row of the top's standard
cells is the tile's figure less that macro power. The leakage of each
level is the ``leakage_power_mw`` figure of its own report, split between
the banks and the top's cells by sign-off's instance table
(``power/instances.tsv``). The tile's own leakage figure excludes the
partitions, so the whole tile's leakage is given as the top's figure plus
four lanes and the transposer.

=====================================  ==========  ============  ====
Part                                   Power (mW)  Leakage (mW)  Run
=====================================  ==========  ============  ====
top level with 32 banks                81.6        4.22          020
banks of the top level                 73.0        4.12          020
standard cells of the top level        8.6         0.10          020
lane, each of four                     16.8        1.09          020
transposer                             5.4         0.13          020
tile                                   154.2       8.70          020
=====================================  ==========  ============  ====

At 1.0 GHz the tile took 147.3 mW in run 016, 147.8 mW in runs 017 and
018 and 147.4 mW in run 019. At 1.1 GHz it takes 154.2 mW, 4.6% more than
release 1.5. The spares add little, since their inputs are tied and only
their flip-flops are clocked. Of the 8.70 mW of leakage, 8.25 mW is that
of the banks and history macros by their typical views (the instance
tables of the tile and the lane), so the leakage, like the power, is an
estimate (section 10).

8. Scan
-------

The tile has 16 scan chains, which shift at 100 MHz in the shift mode. The
chains are given in the following table, from the chain reports of the
routed levels of run 020 (``build/pnr/LEVEL/scan_chains.txt``). Each chain
starts at its flip-flop nearest its ``scan_in`` pin and ends at the one
nearest its ``scan_out`` pin, and no chain starts at a spare flip-flop. Every
level's chains hold its spare flip-flops (2 a group), 12 in each lane, 16 in
the transposer and 44 in the top's core chains, and the four ``ERR_STATUS``
flip-flops of the ring node stand in chain 14. The scan shift simulation of
run 020 on the routed netlists (``build/tests/scan/LEVEL/chains.txt``) takes
each chain's length and inversion from those reports, and found a 256-bit
pattern at every ``scan_out`` exactly that many edges after it entered, with
that inversion, at each level and in the tile. Every scan flip-flop is an
``SDFHx1``, whose only output inverts, so a chain with an odd count of
inversions delivers its data inverted at ``scan_out``.

========  ============  ===========  ========  ===========
Chains    Clock         Registers    Flops     Inverting
========  ============  ===========  ========  ===========
2N        ``clk``       lane N       1842      no
2N+1      ``clk``       lane N       1843      yes
8 to 10   ``clk``       transposer   1920      no
11        ``clk``       transposer   1921      yes
12 to 14  ``clk``       top, core    1547      yes
15        ``ring_clk``  ring node    92        no
========  ============  ===========  ========  ===========

A full load of the longest chain takes 1921 shift cycles, 19.2 us at
100 MHz. ``scan_en`` drives every scan flip-flop's enable and the test
enable of every clock gate, so the gates pass the clock while it is high.
The constraints hold ``scan_en`` constant in each mode, at 0 in the
functional mode and at 1 in the shift mode, so no path from it is timed and
the delay of its buffer tree has not been measured. The chip must
therefore change ``scan_en`` only while both clocks are stopped, or a full
shift period of 10 ns before the next edge of either clock. Sign-off's
electrical check does read the tree's slew. In run 020 no pin of the tile
is over its limit of 320 ps, and the worst slew of any pin at SS is
276.2 ps (``g_pair[2].u_pair.bank_row[10]$_DFFE_PP_/SE``), which bounds
that of the tree.

9. Routing left to the chip
---------------------------

The tile routes its signals on M2 to M7 and its supply grid on M1, M2 and
M5 to M9. In run 020 the sign-off reports give signal wire on M2 to M7 in
the top and on M2 to M6 in the partitions, and none on M1, M8 or M9 at any
level. The specification keeps M8 and M9 for power, so the chip routes
no signal over the L. M8 is closed over the L. M9 is open between the
tile's straps, and the chip's M9 grid must either continue the straps or
keep the layer's spacing from them. Every signal reaches the tile from
outside its edge, on the pin's layer.

10. Figures that are estimates
------------------------------

The bank and history macros have typical views only. Their power in sign-off
is the specification's stated figure (1.5 mW a bank, 1.0 mW a history macro)
with what their Liberty adds for each clock edge. Every figure of run 020
that rests on them is therefore an estimate: the slack of every path into or
out of a macro (each bank's read-path slack in doc/bank_table.rst, and the
history paths inside the lanes), the power and leakage of section 7, and the
drops of section 7 at every level, which follow from that power. Sign-off
derates the macros by 10% to cover the missing corners. The pin positions of
section 3, the clock insertion delays of section 4 and the port timing and
models of section 6 rest on no macro view, since no port path and no
register clock passes through a macro.

11. Views and files
-------------------

``make handoff`` writes the hand-off into ``build/handoff`` from the routed
levels, and ``make handoff-views`` also copies the LEF abstract and the
timing models into ``views/``, where they are committed. Every whole
sign-off of the tile compares the committed views with the ones just built.
The timing models in ``views/`` were written from release 1.6's layout at
commit aa1dbb1. The abstract was last committed at commit 7cc727d, since
the abstracts written from later layouts are the same. The abstract and the
three models of the hand-off of run 020 are the same as those in
``views/``, byte for byte (``clocks.txt``). The files are given in the
following table.

==========================================  =====================================================
File                                        Contents
==========================================  =====================================================
``lzd_tile.gds``                            merged layout with both partitions, the banks as
                                            empty cells, since the kit gives them no layout
``lzd_tile.lef``                            LEF abstract, also ``views/lzd_tile.lef``
``lzd_tile_SS.lib``, ``_TT.lib``,           timing models of the functional mode, each written
``_FF.lib``                                 in a session of its own, also in ``views/``
``lzd_tile.v``                              routed netlist with one module for each partition
``spef/LEVEL_CORNER.spef``                  parasitics of the tile and of each partition at SS,
                                            TT and FF
``sdc/lzd_tile_CORNER.MODE.sdc``            constraints of each mode at SS, TT and FF, every
                                            value resolved (section 6.1)
==========================================  =====================================================

The kit's extraction rules hold a single process corner, so each level's
one extraction serves SS, TT and FF, and the corners differ in their
Liberty views alone. The constraints need nothing beyond the chip's own
timing tool, since they name the reference registers that sign-off's
procedure picks at each corner.
``make pin-table`` rewrites the tables of section 3 from the routed tile.

12. Spare cells and metal-only changes
--------------------------------------

Every level carries spare cells in its base layers (doc/plan.rst, section
5.5): 6 groups in each lane, 8 in the transposer and 22 in the top, 8 of
them by the ring node and 4 by the slot control. A group holds two scan
flip-flops on the functional clock and in the scan chains, 14 gates, a
buffer, a delay cell and a tie cell, which ties every input of the group
low. Every output is open. A late change of function can then be made in the
metal layers alone, on a base whose masks are reused.

Release 1.6 selects no change (``TILE_ECO`` is empty), so the tile's
final layout is its routed base (``6_final``) and every spare is free.
The routed DEFs of run 020 hold every group of the plan in full, 114
spares in each lane, 152 in the transposer and 418 in the top, and no
spare pin other than its clock, scan enable and scan links reaches a net
outside its group. The spares of the top are given in the following
table, by region.

============  =========  ============  ======
Cell          Ring node  Slot control  Spread
============  =========  ============  ======
SDFHx1        16         8             20
INVx1         16         8             20
NAND2xp5      16         8             20
NOR2xp33      24         12            30
NAND3xp33     8          4             10
NOR3xp33      8          4             10
AOI21xp5      8          4             10
OAI21xp5      8          4             10
AOI22xp5      8          4             10
AO22x1        16         8             20
BUFx2         8          4             10
HB1xp67       8          4             10
TIELOx1       8          4             10
============  =========  ============  ======

A change is added as a patch and a script in ``eco/`` with its own
sign-off targets, and ``make TILE_ECO=NAME signoff`` builds the base,
checks it against the fingerprints and applies the change. The change
stage fails on any wire or via outside M2 to M7 and V1 to V6. The masks
that a change needs, from V1 and M2 for nets within their rows up to the
layers that its longest nets take, are derived in doc/plan.rst, section
5.6.

12.1 Base fingerprint
~~~~~~~~~~~~~~~~~~~~~

``signoff/base/LEVEL.base.txt`` records the base layers of release 1.6
at each level: the SHA-256 of every component's name, master, place and
orientation, fill and tap cells included, and for each partition the
SHA-256 of its GDS, LEF and three timing models. ``make check-base``
compares a build with them and runs in every ``make signoff``. A change
starts only from a base that passes. In run 020 every level's routed DEF,
and each partition's GDS and views, matched the records (95,018
components in the lane, 178,887 in the transposer and 837,777 in the
top, fill and taps included).

12.2 Release 1.4: ERR_STATUS in metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This subsection describes release 1.4 (run 018, commit b8a7b9d) and is
kept as the record of the one metal-only change made so far. Releases 1.5
and 1.6 carry the same function in their RTL, and the patch and the script
of this change were retired with release 1.5, since they fit only release
1.3's base.

Release 1.4 made revision 2 of the tile (``ERR_STATUS`` at ring address
0x03 and ``ID`` 0x4C5A4432, doc/interface.rst, section 6.2) in metal alone
on the routed base of release 1.3. The frozen RTL and scripts built that
base, a patch changed a copy of the sources, and a script rewired spares
on the tile's routed database, with no cell added, removed, moved or
resized. The partitions were not touched.

The change used 51 spares of the eight groups by the ring node. Four
flip-flops held ``ERR_STATUS[3:0]``, and 15 NOR2, 12 AO22, 5 NAND3,
5 NOR3, 4 AOI21, 3 INV and 3 NAND2 made the decode, next state and read
path. The wiring that changed is given in the following table. Only the
103 nets whose pins changed were routed again, and nets that only gained
loads kept their wires.

=====  ====  ===========  ==========
Layer  Nets  Before (um)  After (um)
=====  ====  ===========  ==========
M2     102   83.8         152.9
M3     98    304.9        480.1
M4     68    103.8        592.2
M5     46    458.3        685.7
M6     9     19.2         153.7
M7     4     39.2         81.5
=====  ====  ===========  ==========

The vias changed on V1 to V6. No M1 shape changed. The router drew no
M1 wire and reached every pin by a V1 via that lands inside the cell's M1
pin, and the flattened M1 layers of the two GDS files are the same. The
masks of release 1.4 that differ from release 1.3 are therefore M2 to M7
and V1 to V6. The worst changed paths in the flow's report on extracted
routes had +141.6 ps of setup at SS and +31.4 ps of hold at FF. No
flip-flop left or joined a scan chain.

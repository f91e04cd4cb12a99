.. ============================================================================
.. integration.rst: hard-block datasheet of the tile for chip integration
.. ============================================================================

Echinacea-LZD integration notes
===============================

1. Design
---------

Echinacea-LZD is a Bitshuffle-LZ4 block decoder tile, delivered as a hard
block in ASAP7 for a core clock of 1.0 GHz. Compressed 8 KB blocks arrive
from the DMA engine on four 64-bit AXI4-Stream inputs, and the unshuffled
pixels leave on one 256-bit AXI4-Stream output towards the NoC router. A
register ring node on its own clock holds configuration and counters. The
ports, the register map and the ordering rules are specified in
doc/interface.rst, and the design in doc/plan.rst.

The block holds four lane partitions (``lzd_lane``), one transposer
partition (``lzd_transposer``) and 32 ``fakeram_256x64`` banks in the top
level. Its views are listed in section 11. Figures are named by their run in
``runs/runs.rst``. Sign-off figures are those of run 006. The views, the pin
positions and the clock latencies come from the layouts rebuilt after run
006 at commit c091d89, which have had no whole sign-off run.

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
both.

.. begin pin tables

.. The pin tables are written by scripts/pin_table.py (make pin-table) from
.. the routed tile. Change the pin order file or the script, not the tables.

The tables were written from the layouts rebuilt after run 006 at commit
c091d89. Each edge gives its pin groups in the order of the pin order file,
and each row one port or a run of bits of a bus in the order written. The
order counts the pins of a group from the first end of its span, and the
positions are the pin centres along the edge, of the first and the last pin of
the row.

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
in0    ``in0_tvalid``       M4     1         273.036
in0    ``in0_tready``       M4     2         273.228
in0    ``in0_tlast``        M4     3         273.468
in0    ``in0_tuser[1:0]``   M4     4 to 5    273.660 to 273.900
in0    ``in0_tkeep[7:0]``   M4     6 to 13   274.092 to 275.580
in0    ``in0_tdata[63:0]``  M4     14 to 77  275.772 to 289.020
in1    ``in1_tvalid``       M4     1         194.316
in1    ``in1_tready``       M4     2         194.508
in1    ``in1_tlast``        M4     3         194.700
in1    ``in1_tuser[1:0]``   M4     4 to 5    194.940 to 195.132
in1    ``in1_tkeep[7:0]``   M4     6 to 13   195.372 to 196.812
in1    ``in1_tdata[63:0]``  M4     14 to 77  197.052 to 210.300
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
``clk``       1000 ps (1.0 GHz)    10000 ps           lanes, block buffer,
                                                      transposer, counters
``ring_clk``  5000 ps (200 MHz)    10000 ps           ring node and its half of
                                                      the crossing
============  ===================  =================  ============================

``ring_clk`` has no phase relation to ``clk``. Requests and acknowledges
cross between them through 3-flop synchronizers, so the chip can take
``ring_clk`` from any source. The clock trees are built inside the tile.
Their insertion delays from the clock ports to the top's registers, as the
flow's final report gives them for the layouts of commit c091d89, are given
in the following table. Each register's delay is taken midway between its
early and late arrival, and the table gives the least, the mean and the
greatest.

============  ======================  ======================  ======================
Clock         SS (ps)                 TT (ps)                 FF (ps)
============  ======================  ======================  ======================
``clk``       491.2, 515.8, 533.9     355.0, 371.3, 385.1     275.4, 287.8, 300.0
``ring_clk``  172.7, 183.8, 187.1     119.0, 125.9, 128.8     88.9, 93.4, 96.0
============  ======================  ======================  ======================

The timing models carry the trees as clock tree path arcs of the clock
pins. The ``clk`` pin presents 1.26 fF at SS.

5. Resets
---------

Both resets are active low and asynchronous at the ports. Each is
synchronized by three flip-flops in its own domain and then applied
synchronously, so it needs its clock running. What each reset clears is
given in the following table.

==============  ===========================================================
Reset           Effect
==============  ===========================================================
``rst_n``       lanes, block buffer control, transposer, counters and
                ``CONTROL``. Slots become free, the output order restarts
                at lane 0 and an output packet in progress is abandoned.
                Ring frames keep passing.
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
from its pin to the first stage of its synchronizer to 1000 ps.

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
output as loaded with 5 fF, the output stream with 10 fF. The inputs
present 0.60 fF to 10.75 fF at SS, the most on lane 3's inputs, whose wires
run down the east strip to the lane.

The worst slack at each interface in the tile's own analysis of the layouts
of commit c091d89 is given in the following table, for setup at SS and hold
at FF.

=============================  ============  ==========
Ports                          Setup, SS     Hold, FF
=============================  ============  ==========
lane inputs                    +94.4 ps      +17.5 ps
``inN_tready``                 +249.3 ps     +54.3 ps
output stream                  +153.0 ps     +40.7 ps
``out_tready``                 +61.0 ps      +24.9 ps
ring inputs                    +2147.8 ps    +8.0 ps
ring outputs                   +2479.3 ps    +47.9 ps
``scan_in``                    +164.0 ps     +23.2 ps
=============================  ============  ==========

The timing models (``views/lzd_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``)
count from the clock ports, so a budget at the chip must add the reference
register's clock arrival to the delays above. That arrival is given in the
following table, early and late, for the layouts of commit c091d89.

============  ======================  ======================  ======================
Clock         SS (ps)                 TT (ps)                 FF (ps)
============  ======================  ======================  ======================
``clk``       471.2 to 544.6          340.4 to 391.9          264.0 to 304.3
``ring_clk``  139.2 to 166.5          98.5 to 117.1           75.5 to 88.9
============  ======================  ======================  ======================

Each model is checked in the static timing tool against the tile's own port
timing, with the tile's constraints and the reference arrival added. Every
port agrees within 1 ps once the tile's credit for clock reconvergence
pessimism is left out. That credit, up to 29.9 ps at SS, is lost at the
chip, so the models are pessimistic by it.
The models describe the functional mode, in which ``scan_en`` holds every
scan output's gate closed, so the scan outputs have no arc.

The budgets of the partitions inside the tile are given in
doc/budgets.rst.

7. Power
--------

The tile has one supply, VDD at 0.63 V at SS, with VSS. Its supply pins are
the tile's own M9 straps, 1.6 um wide and vertical, at the chip's bump pitch
of 50 um per rail. They are given in the following table. The four VDD and
three VSS straps west of x = 187 um run the full height of 372.60 um, and
the others end 1.0 um below the notch, at y = 185.30 um.

=====  ======================================================  ======
Net    Strap left edges (um)                                   Straps
=====  ======================================================  ======
VDD    12.78, 62.78, 112.78, 162.78, 212.78, 262.78, 312.78,   8
       362.78
VSS    37.78, 87.78, 137.78, 187.78, 237.78, 287.78, 337.78    7
=====  ======================================================  ======

The chip's bumps must land on these straps, one bump of each rail in every
50 um. The specification's static drop of 3% per rail is shared between the
levels, since their drops add. A partition gets 0.75% (4.7 mV) and the top
2.25% (14.2 mV). The drops measured by sign-off are given in the following
table, with each level's supply pins taken as ideal sources.

==============  =============  ==========  ===========
Level           Worst drop     Limit       Run
==============  =============  ==========  ===========
lane            0.29%          0.75%       006
transposer      0.25%          0.75%       006
tile top        2.01%          2.25%       006
lane and top    2.30%          3%          006
==============  =============  ==========  ===========

The power of the testbench's detector workload at SS, 1.0 GHz, is given
in the following table. The tile's own figure counts the banks at their
stated 1.5 mW each and the partitions not at all, since their timing views
carry no power, so the total is the sum of the levels' runs.

=====================================  ==========  ====
Part                                   Power (mW)  Run
=====================================  ==========  ====
top level with 32 banks                80.3        006
lane, each of four                     16.2        006
transposer                             4.5         006
tile                                   149.7
=====================================  ==========  ====

8. Scan
-------

The tile has 16 scan chains, which shift at 100 MHz in the shift mode. The
chains are given in the following table. Their lengths are those of the
chain reports of the layouts of commit c091d89, which equal those of the
scan shift simulation through every chain of run 006. Every scan flip-flop
is an ``SDFHx1``, whose only output inverts, so a chain with an odd count
of inversions delivers its data inverted at ``scan_out``.

=======  ============  ===========  ========  ===========
Chains   Clock         Registers    Flops     Inverting
=======  ============  ===========  ========  ===========
2N       ``clk``       lane N       1836      no
2N+1     ``clk``       lane N       1837      yes
8 to 10  ``clk``       transposer   1916      no
11       ``clk``       transposer   1917      yes
12       ``clk``       top, core    1530      no
13, 14   ``clk``       top, core    1531      yes
15       ``ring_clk``  ring node    89        yes
=======  ============  ===========  ========  ===========

A full load of the longest chain takes 1917 shift cycles, 19.2 us at
100 MHz. ``scan_en`` drives every scan flip-flop's enable and the test
enable of every clock gate, so the gates pass the clock while it is high.
The constraints hold ``scan_en`` constant in each mode, at 0 in the
functional mode and at 1 in the shift mode, so no path from it is timed and
the delay of its buffer tree has not been measured. The chip must therefore
change ``scan_en`` only while both clocks are stopped, or a full shift
period of 10 ns before the next edge of either clock.

9. Routing left to the chip
---------------------------

The tile routes its signals on M2 to M7 and its supply grid on M1, M2 and
M5 to M9. The specification keeps M8 and M9 for power, so the chip routes
no signal over the L. M8 is closed over the L. M9 is open between the
tile's straps, and the chip's M9 grid must either continue the straps or
keep the layer's spacing from them. Every signal reaches the tile from
outside its edge, on the pin's layer.

10. Figures that are estimates
------------------------------

The bank and history macros have typical views only, and their power is
the specification's stated figure (1.5 mW a bank, 1.0 mW a history macro).
Every figure that rests on them is therefore an estimate: timing through a
bank (each bank's read-path slack in doc/bank_table.rst), the power of
section 7 and the drops that follow from it. Sign-off derates the macros
by 10% to cover the missing corners. The port timing of section 6 does not
pass through a macro.

11. Views and files
-------------------

``make handoff`` writes the hand-off into ``build/handoff`` from the routed
levels, and ``make handoff-views`` also copies the LEF abstract and the
timing models into ``views/``, where they are committed. Every whole
sign-off of the tile compares the committed views with the ones just built.
The files are given in the following table.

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
``sdc/lzd_tile.func.sdc``, ``.shift.sdc``   constraints of both modes
==========================================  =====================================================

The kit's extraction rules hold a single process corner, so each level's
one extraction serves SS, TT and FF, and the corners differ in their
Liberty views alone. The constraints source the sign-off helper for
``at_mean_arrival``, which picks the reference register of the port delays.
``make pin-table`` rewrites the tables of section 3 from the routed tile.

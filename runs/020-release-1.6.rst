.. ============================================================================
.. 020-release-1.6.rst: the 1.1 GHz grade of revision 2
.. ============================================================================

Run 020: release 1.6, the 1.1 GHz grade
=======================================

Release 1.6 is to be revision 2 at a core clock of 909 ps, on release
1.5's outline, pins, pin orders, macros, spare plan, grid layers and port
budgets in absolute time. Release 1.5's routed levels were first timed at
909 ps with no new layout (section 1). The closure then took ten trials
in a working build (section 2), and the run of record is one ``make -j 3
signoff`` in a clean clone of commit aa1dbb1 with an empty build folder
and the lock beside it (section 4). It met timing at every level and
flat and passed every own check, and is not signed off, because the
bench of record fails its race sweep of ``ERR_STATUS`` at 909 ps
(section 3.4).

1. Release 1.5 at 909 ps
------------------------

Release 1.5's files of run 019 (commit f707f28) were timed by sign-off's
timing group (``signoff run --only timing``) and by own sessions of the
same reading, with ``create_clock -period 909`` in the three functional
SDCs and 0.909 ns in the design files. The failing classes at SS are
given in the following table. No end failed hold at FF (lane +4.7,
transposer +8.8, tile +3.5 ps).

===========  ===================================  =======  ======  ==================================================
Level        Class                                Failing  Worst   Cause at the worst path
===========  ===================================  =======  ======  ==================================================
lane         error paths (``u_parser`` to         17       -59.7   27 cells, 18 SLVT, 37 um: the block rules of
             ``u_err``)                                            ``lzd_lane_err`` add before they compare
lane         loop and replication                 62       -56.8   18 cells, 17 RVT, 39 um
             (``lzd_lane_copy``)
lane         parser, its gate enables, input pop  148      -53.2   25 cells, 19 LVT, a carry chain of three FAx1
lane         input stream (``in_tvalid``)         2        -38.6   480 ps budget, 9 RVT cells (369 ps), capture
                                                                   47 ps ahead of the mean
lane         scan ports (``scan_in`` to SI)       2        -38.6   700 ps budget and a hold buffer of 115 ps
transposer   ``out_tready``                       47       -42.7   600 ps budget, 9 cells (271 ps) to 33 clock-gate
                                                                   enables and 14 flops
transposer   scan ports                           4        -27.1   700 ps budget and two hold buffers of 99.5 ps
transposer   output buffer (``lzd_tp_out``)       4        -2.8    one select to 1,024 bits through four buffers
tile         partition clock pins                 5        -70.2   the views' minimum period, 979.2 ps (lane) and
             (``min_period``)                                      925.2 ps (transposer), closed at 1.0 GHz
tile         lane 3 input stream                  1        -34.7   a BUFx2 port buffer drives 86 um unbuffered
                                                                   into the lane view's 245.5 ps of setup
===========  ===================================  =======  ======  ==================================================

The classes that did not fail kept these worst slacks in ps: at the lane
the write window +25.1, the history macros' outputs +77.7 and inputs
+169.6, the write and slot outputs +245.8; at the transposer the output
stream +17.1, the scheduler +42.5, rotate and unshuffle +103.8, read data
in +366.2; at the tile ``out_tready`` +4.5, the crossbar writes +28.5 (283
um through five inverters), the scan ports +30.9 (``scan_out[8]`` +55.8
behind the transposer's ``scan_out[0]`` arc, 557.1 ps at 909 ps), the
output stream +47.4, the lane writes +77.2, the ring +94.0, and the bank
read path +117.1 from request to distribution, +153.0 through cluster,
SRAM and pair registers and +215.2 from the return register. The flat run
(``make flat-timing``) gave -59.8 ps of setup, inside the lanes, and
+3.3 ps of hold. Its boundaries were the lane inputs (-32.0 at lane 3),
the output stream (+7.2) and ``out_tready`` (+9.0 setup, +3.3 hold), and
the farthest bank (pair 6, bank 22) kept +135.2 ps from the distribution
register to its cluster register, so the read path keeps its six cycles.

The lanes' logic classes are depth, not wire, and their launch and
capture clocks differ by the 5% derates on a tree of about 255 ps. The
lane and transposer ports are budgets that were derived for a 1000 ps
cycle and now leave 91 ps less inside. The plan was therefore: layout at
909 ps with the repairs free to take SLVT on the logic classes, the
partition budgets derived again from the tile as routed, and the port
paths fixed at their place.

2. Closure
----------

The trials ran in the working build on the commits named, each from the
stage that its change reached. A trial marked local ran on a state that
was changed again before it was committed (scan budgets of 690 ps, which
commit 623224a made 640 ps, and the two changes that were not taken). Their results are given in the following
table, setup at SS and hold at FF in ps, from sign-off's timing group
where it says so and from the flow's own reports otherwise.

=====  ========  ==========================================  ==============================================
Trial  Commit    Change                                      Result
=====  ========  ==========================================  ==============================================
a      f707f28   none, period 909 ps                         lane -59.7, transposer -42.7, tile -34.7
                                                             (sign-off)
b      fa83b39   new layout at 909 ps                        the lane's ECO stage stopped: RSZ-3017, a hold
                                                             buffer asked before a spare flop's SI
c      4db74e1   chains start and end at their ports         flow: lane +4.4, transposer -28.9 at
                                                             ``out_tready``, tile +5.1
d      (local)   ``out_tready`` 560 ps, scan 690 ps          sign-off: lane +18.0 and hold +0.75 at a
                                                             ``scan_in`` link, transposer -2.2 at a
                                                             ``scan_in`` link, tile +0.017
e      b800ed9   scan 640 ps, port links keep 5 ps of        sign-off: lane +30.2 and +6.8, transposer
                 hold, tile repairs 25 ps high               +17.7 and +10.4, tile +1.1 at ``out_tready``
f      (local)   ``out_tready`` 580 ps                       flow: transposer -9.3 at 19 clock-gate enables
g      742230e   partition clocks at the tree stage,         tile -3.2: a hold buffer of 25 ps behind the
                 BUFx6f at ``out_tready``, VDD strap         BUFx6f
h      82c62ee   partition clocks on extracted routes,       tile +4.0, ``in3_tvalid`` +18.7 (sign-off)
                 BUFx2 again
i      (local)   via resistance set before extraction        flow figures equal to trial h, not taken
j      1877537   output register without gates,              transposer +21.9 (``out_tready`` +28.7), tile
                 ``out_tready`` 580 ps                       +17.3 and +9.8, flat +18.3 and +4.7 (sign-off)
=====  ========  ==========================================  ==============================================

2.1 Chain ends
~~~~~~~~~~~~~~

Trial b stopped in the lane's ECO stage::

  [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before
  load for load pin 'spare_02_sdfhx1_0/SI': spare_02_sdfhx1_0 is under dont_touch

The stitch began each chain at the first flop of the southmost strip,
which in the lane was a spare flop at (99.4, 1.4) um, 137 um from the
scan pins on the west edge. At 909 ps the port link wanted both setup
repair (four inverters) and a hold buffer before that flop. Each chain
now starts at its flop nearest ``scan_in`` that is not a spare and ends at
its flop nearest ``scan_out`` that is no first synchronizer stage
(``flow/scan_stitch.tcl``).

2.2 Scan budgets and port links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``scan_in`` link must meet setup at SS within the cycle less its
budget, after the hold buffers that its minimum of -10 ps needs at FF,
and hold buffers are about 2.5 times slower at SS. With 690 ps the lane's
first flop (``u_wport.wr_row[3]``, clocked 20 ps after the lane's mean at
FF) met setup by +18.0 ps and hold by +0.75 ps, where the flow had read
+4.0 ps. The tile reaches lane 2's scan pins, its longest scan route, in
618 ps from its reference register at SS, its own 300 ps included, so the
lane and transposer budgets became 640 ps (constraints/README.rst,
section 4). A port link is timed from a reference register's clock with
no credit for the common clock path, and the flow and sign-off differed
by 3.3 ps on it, so the ECO stage keeps 5 ps of hold on links from input
ports and 2 ps elsewhere (``flow/eco.tcl``).

2.3 ``out_tready``
~~~~~~~~~~~~~~~~~~

The tile's ``out_tready`` pin lies 4.9 um below the transposer's, so the
top adds only its port buffer, 30 ps, and the budget of 600 ps, derived
for a 50 um segment, came down to 560 ps (trial d). The tile then met the
port by +0.017 to +4.0 ps in trials d to h. The tile times the port from
its reference register's late arrival and the transposer's clock pin at
its early one, so the 5% derates on the top's tree take about 45 ps,
where the budgets allow 30 ps of skew:

::

  0.5000  0.9811 ^ input external delay          (reference at 481.1 ps, late)
  0.0290  1.0114 ^ port_buffer566/Y (BUFx2_ASAP7_75t_R)
          1.1462 ^ u_transposer/clk (lzd_transposer)  (237.2 ps, early)
 -0.1046  1.0116   library setup time
          0.0000   slack (MET)

A budget of 580 ps failed inside the transposer (trial f), at the clock
gates of the output register, whose enable follows ``out_tready``. A
gate's enable is checked at the gate's own clock pin, 72 ps ahead of the
registers here, with 64 ps of setup::

  580.0  787.1 ^ input external delay
          958.9 ^ clockgate$_30/ENA (ICGx2_ASAP7_75t_R)
         1013.6 ^ clockgate$_30/CLK (ICGx2_ASAP7_75t_R)
  -64.0   949.6   library setup time
           -9.3   slack (VIOLATED)

The synthesis script now leaves the 256 bits of ``u_out.out_tdata``
ungated (``tools/synth.tcl``, 32 gates fewer), and with 580 ps the
transposer meets ``out_tready`` by +28.7 ps and the tile by +17.3 ps
(trial j). The RTL is unchanged.

2.4 Partition clocks
~~~~~~~~~~~~~~~~~~~~

A partition's registers are clocked at its pin's arrival plus its own
tree's mean latency. The ECO stage measures that on the extracted routes
against the top's mean and puts a clock buffer in front of a partition
whose registers lead by more than 5 ps (``5_eco.partition_clocks.rpt``).
In the run of record the stage read lanes 2 and 3
10.3 ps and 10.0 ps ahead of the top's mean of 377.0 ps at SS and put one
BUFx4 in front of each, after which they stood 17.3 ps and 14.5 ps behind
it. Lanes 0 and 1 stood 3.1 ps and 2.1 ps behind, and the transposer
11.1 ps behind. The same step at the tree
stage (trial g) judged the partitions on placement estimates and put a
buffer before every lane. On trial h's extracted routes the lanes stood
within 7 ps of the top's mean and the transposer 35 ps behind it, so the
step was moved to the ECO stage. Sign-off had read the transposer's
registers 12 ps ahead of the top's mean in trial d.

2.5 Tried and not taken
~~~~~~~~~~~~~~~~~~~~~~~

- A BUFx6f as the tile's ``out_tready`` buffer took 5 ps off the setup
  path and drew a hold buffer of 25 ps behind it (trial g).
- Setting the platform's via resistances on the cut layers before each
  extraction (trial i) left every flow figure as it was, since the
  platform's ``setRC.tcl``, which the flow sources, sets them already.
- The lane error path's RTL change that the class table suggests was not
  needed: the repairs closed the lane at 909 ps with 1.2% SLVT.

3. Findings of release 1.5's review
-----------------------------------

3.1 Tile drop and tree
~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's worst VDD point (13.9 mV, 2.21%) was a rail end in the rows
between pair 7 and lane 1, from 55.30 um to 63.29 um. The only M5 VDD
strap there stands at 57.78 um (the next, at 68.58 um, falls in lane 1's
halo), so each rail's last 5.5 um were fed from the west alone, and 5.7 mV
of the drop lay along the rail. Four clock cells and four macro clock
taps drew 52.6 uW within 1.7 um by 1.1 um at that end: the driver of lane
1's clock pin stands beside the pin, the single-load buffers of two tree
branches that cannot stand on the banks between pair 8's and pair 9's
columns take the nearest free rows, and the taps of those two pairs go to
the nearest pins of those nets. ``flow/pdn.tcl`` now takes single straps
(``grid_feeds``), and the tile adds one M5 VDD strap 0.8 um inside that
row end, so that no point of these rails lies more than 2.4 um from a
feed. On release 1.5's netlist and run 019's instance powers, the drop
solver read 2.06% without it and 1.41% with it on two layouts of the same
flow (estimates, since cells new to those layouts had no power). At 909
ps, sign-off's ir check read 1.89% on a working build without the strap
(commit 255a1b3) and 1.52% with it (11f77b4), and the worst point left the
corner. The run of record reads 1.74%.

The top's tree grew from 258 cells (release 1.4) to 295 (release 1.5) in
its last levels: 35 leaves and 20 branch cells more, with the register
clock gates spread over 99 drivers instead of 66. The tree stage was run
again on each release's placement with either release's partition views.
Release 1.4's placement with release 1.5's script gave 258 cells, release
1.5's with release 1.4's views 241, and with release 1.5's views 295, so
the growth came from the partitions' new views (their clock pins and port
timing, after their spare flops moved beside registers of the clock root)
and none from the top's netlist, spares or script. The builder's count
moves by tens of cells with such inputs: in the trials of section 2 the
tile's tree had 240 to 391 cells, and 391 in the run of record.

3.2 Hold
~~~~~~~~

Release 1.5's worst hold paths were a scan link from a spare flop beside a
clock-root register into the lane's input buffer (+4.7 ps), which no
longer exists since chains neither start at spares nor follow the old
order, and ``out_tready`` into the transposer at the tile (+3.5 ps),
which now has +12.4 ps at FF. The worst hold paths of the run of record
and their causes are given in section 4.

3.3 Wording and exit code
~~~~~~~~~~~~~~~~~~~~~~~~~

doc/design_review.rst no longer says who reviewed. The driver of the run
of record appends make's exit status to its log (section 4).

3.4 The bench's race sweep at 909 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench of record fails ``test=malformed`` at 909 ps on the RTL, on
both netlists and in the coverage and mutant baselines, at every level,
and every other test passes. The failing check is the scoreboard of the
``ERR_STATUS`` race sweep (tb/README.rst, section 9.2)::

  NOTE  test malformed, seed 616847, clk 0.909 ns, ring_clk 5.000 ns from 2.612 ns
  ERROR 148205.112 ns: lane 0 phase 2: a clear at ring edge 189 lost an event that came after it
  NOTE  lane 0 phase 2 from ring edge 186: S. S. S- c- c+

A clear trial and a ``CONTROL`` trial at the same ring edge are taken to
be served at the same core edge S. The ring node serves both at the edge
where ``access`` is high, clears a bit at S unless its event is set at S,
and stops counting after S (``rtl/top/lzd_ring_node.sv``), so an event
before S is cleared and counted, one at S is kept and counted, and one
after S is kept and not counted. A bit cleared and not counted at one
edge therefore means that the two trials were served at different core
edges. The bench starts each trial on a cycle of a 40-cycle ``clk`` grid,
which it takes to be 8 ring cycles, and that holds only at a 1.0 ns
``clk``. The simulator also draws 909 ps as two half periods of 455 ps.
The bench binary of the run (built by sign-off from the RTL of release
1.5, which release 1.6 keeps) gave the following results for
``test=malformed`` with other clock pairs.

=============  ================  ==========
``clk``        ``ring_clk``      Result
=============  ================  ==========
1.0 ns         5.0 ns            pass
1.0 ns         5.5 ns            fail, 2 errors
0.909 ns       5.0 ns            fail, 1 error
0.909 ns       4.545 ns          fail, 7 errors
=============  ================  ==========

Release 1.5's own design thus fails the sweep with a ring clock of
5.5 ns, so the miss follows the clock pair and not the grade's layout. The
bench is locked, so the four items stand in ``tb/pending`` and
``signoff/pending`` is removed, since sign-off keeps one list.

The grade's check of the race is ``make check-grade-race``
(``tests/grade.mk``), which runs the bench of record and its probe
(``tb/lzd_status_tb.sv``) unchanged at 909 ps with a ring clock of
4.55 ns, on which 40 ``clk`` cycles are 8 ring cycles again. The ring
clock is asynchronous, so its period only sets the phases that the sweep
meets. Sign-off's seed must pass there. The bench's ``+seed`` also moves
the ring's start phase, and seeds 1 and 2 miss the sweep's same-edge
cover at 1.0 ns and 5.0 ns as well (tb/README.rst, section 9.6), so every
seed's errors at 909 ps must equal its errors at 1.0 ns and 5.0 ns. The
target also runs the spec's 5.0 ns ring at 909 ps, and fails if the sweep
passes there. It ran after run 020, on the same RTL and bench, with the
results of the following table.

=====================  ==================  ==================  ===============================
Run                    909 ps, 4.55 ns     1.0 ns, 5.0 ns      Errors
=====================  ==================  ==================  ===============================
sign-off's seed        pass                pass (run 019)      none
seed 1                 fail                fail                no clear met the event at its
                                                               own edge (lane 0), at both
seed 2                 fail                fail                the same, at both
seed 3                 pass                pass                none
seed 4                 pass                pass                none
spec's ring at 909 ps  fail (5.0 ns ring)                      a clear at ring edge 189 lost
                                                               an event that came after it
=====================  ==================  ==================  ===============================

With sign-off's seed the sweep met the same-edge race once in every lane
and the probe counted 4 such edges at ``ERR_STATUS``. The target was also
run with its grade clocks set to the 5.0 ns ring, where it failed as it
must.

4. Run of record
----------------

Run 020 is ``make -j 3 signoff HANDOFF_RUN=020`` in a clean clone of
commit aa1dbb1 with an empty build folder and the lock beside it, from
15:51 to 17:08 UTC (77 minutes), with make's exit status in its log::

  make: *** [Makefile:91: signoff] Error 1
  make signoff exit status: 2

The layouts are those of trial j, byte for byte (the three DEFs of the
working build). The sign-off verdicts are given in the following table.
Every check passed but those named, which all run the bench's
``test=malformed`` (section 3.4), and the tile's levels check, which
reads the partitions' verdicts. ``tb/pending`` was committed after the
run, so the run shows them as failed. ``signoff run --release`` was not
run, since the bench fails it.

==============  ============  ======  ================================================
Level           Verdict       Passed  Failed
==============  ============  ======  ================================================
lzd_lane        SIGNOFF FAIL  23      bench, gatesim, coverage, mutants
lzd_transposer  SIGNOFF FAIL  22      bench, gatesim, coverage, mutants
lzd_tile        SIGNOFF FAIL  25      bench, gatesim, coverage, mutants, levels
==============  ============  ======  ================================================

Make's status of 2 is that of the three sign-off runs. Every own check
passed: flat timing (setup +18.3 ps at SS, hold +4.7 ps at FF, shift at
both), the read latency of 6 cycles for every bank in RTL and netlist
simulation, the bank table at 909 ps, the targets (utilization 55.4% and
51.4%, channels of 10.0 um at most, SLVT 1.2%, 2.4% and 3.3%), the bump
feed, both drop sums (2.60% with the partitions fed at their pins, 2.40%
VDD and 2.84% VSS fed at the top's M7 vias), the partition feed points,
the four-state reset of both resets alone and together on RTL and netlist,
the probe testbench of ``ERR_STATUS`` (at 1.0 ns, as its arguments give),
the base fingerprints of all three levels, the scan shift of all 16
chains, and the sign-off figures and budgets. ``make handoff`` passed
inside the run (abstract, netlist, three models, six SDC checks, hand-off
figures and pin table), and the tile's rebuilt check found the committed
views equal to the run's.

The figures of run 020 are given against release 1.5's (run 019) in the
following table. Power and leakage are at SS on the detector workload,
and the tile's power counts the partitions from their own runs. Figures
through the SRAM macros are estimates, since their views are typical
only.

=================================  ====================  ====================
Figure                             Run 019 (1.5)         Run 020 (1.6)
=================================  ====================  ====================
period                             1000 ps               909 ps
setup, lane, transposer, tile      +31.3, +48.3, +56.3   +30.2, +21.9, +17.3
hold, lane, transposer, tile       +4.7, +8.8, +3.5      +6.8, +1.6, +9.8
flat setup, flat hold              +31.2, +3.3           +18.3, +4.7
cells, lane, transposer, top       16,755, 23,237,       16,628, 23,438,
                                   20,703                20,805
tile cells, all levels             110,960               110,755
cell area, lane, transposer, top   2,759.8, 4,633.9,     2,764.4, 4,673.1,
um2                                3,192.6               3,215.3
SLVT, lane, transposer, top        0.9, 0.7, 0.7%        1.2, 2.4, 3.3%
power, lane, transposer, tile mW   16.085, 4.433,        16.805, 5.409,
                                   147.380               154.212
leakage, lane, transposer, top mW  1.078, 0.073, 4.185   1.088, 0.125, 4.223
leakage, whole tile                8.57 mW               8.70 mW
clock power, lane, transposer,     1.540, 2.144, 2.664   1.671, 2.719, 3.362
top mW
drop, tile, VDD and VSS            2.21, 1.77%           1.74, 2.11%
drop, lane, transposer             0.33, 0.27%           0.50, 0.36%
top's tree, cells and mean         295, 396.1 ps         391, 379.2 ps
insertion at SS
=================================  ====================  ====================

The SLVT share of each level by flow step is given in the following
table, as the ``vt:`` lines of the stage logs count it (logic cells, at
the end of each stage).

==============  =========  =========  =====  =====  =====
Level           Synthesis  Placement  Tree   Route  ECO
==============  =========  =========  =====  =====  =====
lzd_lane        6.8%       2.03%      1.79%  1.23%  1.23%
lzd_transposer  2.0%       3.31%      1.21%  2.36%  2.36%
lzd_tile (top)  0.3%       1.83%      3.33%  3.33%  3.30%
==============  =========  =========  =====  =====  =====

The worst hold paths at FF and their causes are these. In the lane
(+6.8 ps) it is a scan link between two words of the input buffer
(``u_infifo.store_data[7][13]`` into ``store_data[9][18]``), behind two
clock gates, repaired to the ECO stage's 2 ps in the flow's view. In the
transposer (+1.6 ps) it is ``rd_data[149]`` into ``u_rotate.data_q[149]``,
a port link whose minimum delay of 15 ps counts from a reference register
23 ps earlier than the capturing one with the derates, through a delay cell
as the port buffer. The flow read it at +5.7 ps, so the 5 ps that the ECO
stage keeps on port links fell 4.1 ps short there. In the tile (+9.8 ps)
it is a scan link from ``u_ring_node.g_counter[7].low_top`` into the
spare flop ``spare_00_sdfhx1_0``. ``out_tready`` into the transposer, the
worst of release 1.5, has +12.4 ps.

The tile's VDD drop fell to 1.74% with the strap of section 3.1, and its
worst point left the corner. The VSS drop rose from 1.77% to 2.11%, at the
west end of the same rows (``clkbuf_11_0__f_clk`` at 55.9 um, 188.5 um),
where the VSS rail runs from bank 23's halo at 55.30 um to its first strap
at 59.15 um and is fed from the east alone. It is the same kind of rail end
as the VDD one and was not fixed in this run. Sign-off adds the
specification's 1.5 mW a bank and 1.0 mW a history macro at any clock.
Scaled to 909 ps, those 80 mW become 88 mW, 5.2% of the tile's 154.2 mW.
The drop is linear in the currents, so it rises by at most 10% and by 5.2%
where the macros' share of it equals their share of the power: VDD 1.83%
(at most 1.91%) and VSS 2.22% (at most 2.32%). These figures are estimates
from that arithmetic and were not run. The bound on VSS exceeds the top's
share of 2.25%.

5. Not run or open
------------------

- The grade is not signed off. The bench of record fails
  ``test=malformed`` at 909 ps (section 3.4), so bench, gatesim, coverage
  and mutants fail at every level and the tile's levels check with them.
  The four items stand in ``tb/pending``. No mutant or coverage figure was
  measured at 909 ps. ``make check-grade-race`` ran after run 020 and in
  run 021, on RTL only, not on the netlists.
- Run 021 repeated ``make signoff`` with ``tb/pending`` in place and gave
  SIGNOFF OPEN at every level, the tile's levels check open on the
  partitions' listed items (``runs/021-open-items.rst``).
  ``signoff run --release`` was not run.
- The transposer's hold is +1.6 ps at ``rd_data[149]``, a port link that
  the flow read at +5.7 ps. The port links' 5 ps in the ECO stage rests on
  the 3.3 ps seen at the lane, and the transposer's link differs by 4.1 ps.
- The tile's VSS drop rose to 2.11% at the west end of the corner rows,
  fed from one side, and was not fixed. With lanes 0 and 1 fed at the
  top's M7 vias the VSS sum is 2.84% of 3%. With the macros' stated power
  scaled to 909 ps its bound reaches 2.32%, over the top's share.
- The tile's ``out_tready`` path has +17.3 ps of setup and ``in3_tvalid``
  +41.3 ps. The lanes 2 and 3 stand 17.3 ps and 14.5 ps behind the top's
  mean after one clock buffer each, where the step aims at no more than
  5 ps ahead, since one BUFx4 is about 28 ps.
- The top's tree had 391 cells in the run of record and 240 to 391 in the
  trials, with the same RTL. The builder's count was not bounded.
- The transposer's tree grew from 87 to 148 cells when its output register
  lost its gates, since 256 more flops hang on the tree.
- The probe testbench (``make check-status``) runs at 1.0 ns, as its
  arguments give, and so was not run at 909 ps.
- Releases 1.1 to 1.5 were not built again from their commits.

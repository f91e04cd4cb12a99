.. ============================================================================
.. 012-closing-signoff.rst: make signoff from clean checkouts
.. ============================================================================

Run 012: the closing sign-off
=============================

Each attempt below is one ``make -j 3 signoff`` in a fresh clone of the
repository with an empty build folder, on this machine, outside CI. The
target builds every level to GDS and the hand-off views, runs the whole
sign-off of the lane, the transposer and the tile in that order with
``--record``, and then the own checks. The clones have no lock folder
beside them, so sign-off's ``lock`` check reads N/A there; CI runs it.

First attempt (commit b123a61)
------------------------------

The build and all three sign-offs took 70 min 46 s. The ring node's two
new crossings were declared in commit d47c49f while the lane's run went on,
and that commit (the tile's configuration only) was pulled into the clone
before the tile's run began. The verdicts are given in the following
table.

==============  =======  ========  =======  =======  =====================
Level           Verdict  Setup ps  Hold ps  IR drop  Failed or open
==============  =======  ========  =======  =======  =====================
lzd_lane        OPEN     +19.2     +8.1     0.26%    mutants 25 of 30
lzd_transposer  PASS     +20.0     +6.8     0.47%    none
lzd_tile        FAIL     +26.2     +3.7     2.26%    crossings, ir; levels
                                                     open (the lane's row)
==============  =======  ========  =======  =======  =====================

The tile passed drc on 297 of its 1,482 windows, with neither M4 rule of
run 010, electrical (a buffer at every switching port), constrained (the
partitions' ``scan_out`` now have arcs), clocks (worst clock-pin slew
39.1 ps at TT against 60 ps) and the 22 other checks. It failed on two:

::

  fail static/u_lane*.scan_out: u_lane*.scan_out, u_transposer.scan_out,
    scan_out: matches no crossing that an earlier entry has not taken
  fail drop/VSS: 2.2559 % (at most 2.25), 14.2 mV at u_lane0 (124.752, 293.57)

The scan outputs of the partitions are timed against ``clk`` now that
their views carry arcs, so their static crossing entry had nothing left to
match and was removed. The drop was fed over the tile's 17 M9 pin shapes
of VSS, the straps themselves. Two changes of the top's grid were each
run through the tile's layout and ``--only ir``.

===============================  =========  =========  ========  ===========
Tile grid                        VDD drop   VSS drop   Setup ps  Clock slew
                                                       (flow)    (flow, TT)
===============================  =========  =========  ========  ===========
as run (M7 0.544 um, M8 1.6 um   1.97%      2.26%      +31.7     51.0 ps
every 25 um)
M7 straps 1.088 um               1.78%      1.98%      +41.8     60.1 ps
M8 straps 2.0 um every 12.5 um   1.34%      1.24%      +34.8     56.5 ps
===============================  =========  =========  ========  ===========

M8 carries power alone, so its straps were doubled (commit 841b73c); wider
M7 straps take signal tracks and brought a bank's clock pin to the 60 ps
limit. Feeding the drop from bump footprints on M9 instead of the whole
straps (three points a bump, 44 bumps of VDD) read 2.87% on VDD with the
old grid, so the straps' own feed is the optimistic one; it is sign-off's
default for a block whose supply pins are its M9 straps, and the chip's
bump and M9 drop is the chip's.

The own checks passed: flat timing in both modes at SS and FF, latency in
RTL and netlist simulation (6 cycles for every bank), targets (widest
channel 10.0 um, utilization 56.5% and 53.8%), the IR sum (0.47% +
2.26% = 2.73% of 3%), the four-state reset runs and the scan shift of 2, 4
and 16 chains. The bank table failed to start, since ``make signoff`` ran
it before the latency runs whose file it reads; the order was fixed in
commit 841b73c.

Second attempt (commit 7cc727d)
-------------------------------

The clone was made at commit 841b73c, and commit 7cc727d, which holds only
the tile's views written from that same layout in another clone, was
pulled before the sign-offs began; the two builds' final DEF and timing
models were identical byte for byte. ``make -j 3 signoff`` took 70 min
35 s and exited 0. The verdicts are given in the following table.

==============  =======  ========  =======  =======  ======  ==========================
Level           Verdict  Setup ps  Hold ps  IR drop  Cells   Failed or open
==============  =======  ========  =======  =======  ======  ==========================
lzd_lane        OPEN     +19.2     +8.1     0.26%    17,591  mutants 25 of 30 (bar 26)
lzd_transposer  PASS     +20.0     +6.8     0.47%    26,491  none
lzd_tile        OPEN     +28.3     +3.6     1.35%    31,630  levels (the lane's row)
==============  =======  ========  =======  =======  ======  ==========================

The tile passed 28 checks, among them drc (no marker beyond a stock
block's on 297 windows), ir (``drop/VSS: 1.353 % (at most 2.25), 8.52 mV at
u_lane2``), crossings, electrical, constrained, clocks (38.7 ps of
clock-pin slew at TT), mutants (28 of 30, and 17 of 20 in control logic),
gatesim, lvs, rebuilt (the committed views equal the built ones) and goals
(31.148 bytes a cycle against 28, and a die of 141,648 um2 against at most
141,648 um2). Its only open check is levels, which reads the lane's OPEN
verdict. The lane's only open check is its mutant bar, whose survivors and
reasons stand in ``signoff/pending``.

The own checks all passed, as given in the following table.

==================================  ==================================================
Check                               Result
==================================  ==================================================
flat timing, func and shift, SS     setup +24.7 ps (func, SS), hold +3.7 ps (FF), and
and FF                              hold at the partition edges +23.2 ps or more
latency, RTL and netlist            6 cycles for all 32 banks in both
bank table                          32 banks, ``doc/bank_table.rst``
targets                             widest channel 10.0 um, utilization 56.5% and
                                    53.8%, SLVT 0.6%, 1.2% and 5.5%
IR sum                              0.47% + 1.35% = 1.82% of 3%
four-state reset, RTL and netlist   core, ring and both: no control output unknown
scan shift                          2, 4 and 16 chains shift
==================================  ==================================================

Against run 006 the tile has 3,049 fewer cells (34,679 to 31,630). Most of
them are hold buffers: the top's fell from 1,543 (its rebuild after run
006) to 777, and the transposer's from 4,431 to 2,410. The tile's drop
fell from 2.01% to 1.35%.

A clean ``make ci`` at commit af39487, run beside the first attempt, took
12 min 59 s and passed.

Release bars
------------

After the second attempt, ``signoff run signoff/LEVEL.toml -j 8 --release``
ran at each level in the same clone, each with an ``--out`` of its own. In
a release run nothing may be open, so a pending row fails. The verdicts are
given in the following table.

==============  ============  ================================================
Level           Verdict       Failed
==============  ============  ================================================
lzd_lane        FAIL          mutants, 25 of 30 (bar 26), 26 checks passed,
                              14 min 9 s
lzd_transposer  PASS          none, 26 checks passed, 23 min 15 s
lzd_tile        FAIL          levels alone, which reads the lane's release
                              verdict, 29 checks passed, 30 min 22 s
==============  ============  ================================================

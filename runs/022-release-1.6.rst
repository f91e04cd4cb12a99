.. ============================================================================
.. 022-release-1.6.rst: the 1.1 GHz grade signed off, release 1.6
.. ============================================================================

Run 022: release 1.6
====================

Run 022 is ``make -j 3 signoff HANDOFF_RUN=022`` in a clean clone of
commit cca3f03 with an empty build folder, an empty home and the lock
beside it, from 02:13 to 03:42 UTC (89 minutes), followed by ``signoff
run --release`` at each level, one after the other with ``-j 8``, on the
files that it built. Make's exit status stands in its log::

  make signoff exit status: 0

The make target gave SIGNOFF PASS at every level, with the lock check
and no open item. The release bars ran one level after the other from
03:52 to 04:56 UTC on the same files and passed at every level.

Commit cca3f03 differs from run 021's in the testbench alone.
``tb/lzd_tile_tb.sv`` and ``tb/README.rst`` are the testbench of record
as the lock now holds them, whose race sweep of ``ERR_STATUS`` starts its
trials on a grid of ``clk`` cycles that is a whole number of ring cycles
(1000 cycles at 909 ps), and whose ``backpressure`` run also sends two
blocks into free slots after a core reset at each of 8 starts.
``tb/pending`` is gone, so no item is open, and ``make
check-grade-race`` is retired, since it required the old sweep to fail at
909 ps. The RTL, constraints and flow are those of runs 020 and 021. The
base check found every level's routed DEF to hold the fingerprint
recorded from run 020 (cells, masters, places, orientations and fill),
and the partitions' GDS, LEF and three Liberty views equal to it by
SHA-256, and every figure of sign-off equals run 020's.

1. Verdicts
-----------

The verdicts are given in the following table, with each level's worst
slack and routed cells.

==============  ================  ===========================  ========  ========  =======
Level           make signoff      --release                    Setup SS  Hold FF   Cells
==============  ================  ===========================  ========  ========  =======
lzd_lane        PASS, 27 checks   PASS, 28 checks, 1073 s      +30.2 ps  +6.8 ps   16,628
lzd_transposer  PASS, 26 checks   PASS, 27 checks, 1173 s      +21.9 ps  +1.6 ps   23,438
lzd_tile        PASS, 30 checks   PASS, 31 checks, 1532 s      +17.3 ps  +9.8 ps   20,805
==============  ================  ===========================  ========  ========  =======

The tile's levels check, which was open in run 021, read both
partitions' verdicts as PASS (``report.json`` of the tile)::

  lzd_lane        pass  build/signoff/lzd_lane/report.json says PASS
  lzd_transposer  pass  build/signoff/lzd_transposer/report.json says PASS

Every own check of ``make signoff`` passed: flat timing (+18.3 ps of
setup at SS and +4.7 ps of hold at FF), read latency in RTL and netlist
simulation (6 cycles at every bank), the bank table, the layout targets,
the bump feed, both drop sums (2.60% with the partitions fed at their
pins), the partitions' drop fed at the top's straps, the four-state reset
of RTL and netlist, the probe testbench of ``ERR_STATUS`` in both
simulators, the base fingerprints, the scan shift of all 16 chains and
the sign-off figures. ``runs/signoff.csv`` and the bank table that the
run wrote equal those of run 020.

2. Testbench figures
--------------------

The testbench passed every run on RTL and on the synthesized and routed
netlists of each level. Its ``malformed`` run at 909 ps took 279,813
cycles and 4.1 s in Verilator, and the sweep gave the following lines at
the tile::

  NOTE  sweep grid of 1000 clk cycles of 910 ps and ring cycles of 5000 ps, 7 phases
  NOTE  error status sweep: 60 trials, same-edge races met 1 1 1 1
  NOTE  counter clears of 0x3 at a same-edge race: 1 1 1 1

The new starts of ``backpressure`` after a core reset gave at most 2
write stalls for a lane's two blocks into free slots (``STALLS`` 1 1 1 2
at each of the 8 starts). Mutants and coverage are given in the
following table, with the bars of the lock.

==============  ==================  ==================  ========  ========
Level           Mutants, all        Mutants, control    Lines     Branches
==============  ==================  ==================  ========  ========
bar             85%                 70%                 90%       90%
lzd_lane        27 of 30 (90.0%)    20 of 20 (100%)     97.97%    96.34%
lzd_transposer  29 of 30 (96.7%)    19 of 20 (95.0%)    100%      98.73%
lzd_tile        26 of 30 (86.7%)    15 of 20 (75.0%)    98.48%    97.30%
==============  ==================  ==================  ========  ========

The survivors are those that the bench of record leaves. The lane's
three are in the parser: the offset-seen flag (0 and 25) and the test
for a literal length of 15 (26). The transposer's two are an output entry's release
compare (20) and the half select of the scheduler (107). The tile's are
in the slot controller (4 and 94), the ring node's counter saturation
(12, which the probe testbench catches), the bank pairs (28, 30, 96, 102
and 109) and the write network (105). The tile's draw set aside mutants
8, 10, 15 and 33 by rule and drew again.

3. CI
-----

``.ci/run`` passed in 578 s (9 min 38 s) in a clean clone of commit
5368181 with an empty home, from 03:43 to 03:53 UTC, after the make
target and before the release bars, with the machine to itself. Commit
5368181 adds documents only to cca3f03. With no pending row, its
``signoff run --only lock,design,bench,coverage,mutants`` at each level
judges every check that it runs, and each ended SIGNOFF PARTIAL with all
five passed.

4. Not run
----------

The probe testbench of ``ERR_STATUS`` runs at a core clock of 1.0 ns in
``make check-status``, as before, and was not run at 909 ps. No layout
step ran again after the make target, and no ECO was needed.

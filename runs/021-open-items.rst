.. ============================================================================
.. 021-open-items.rst: the 1.1 GHz grade with its open items listed
.. ============================================================================

Run 021: the 1.1 GHz grade with its open items listed
=====================================================

Run 021 is ``make -j 3 signoff HANDOFF_RUN=021`` in a clean clone of
commit 692e027 with an empty build folder and the lock beside it, from
17:37 to 18:49 UTC (71 minutes). It repeats run 020 with the four items of the
bench's ``test=malformed`` in ``tb/pending`` and with
``make check-grade-race`` among the own checks. Make's exit status stands
in its log::

  make signoff exit status: 0

The three routed DEFs are those of run 020, byte for byte, and every
figure of sign-off equals run 020's (setup +30.2, +21.9 and +17.3 ps, hold
+6.8, +1.6 and +9.8 ps, tile drop 1.74% VDD and 2.11% VSS). The verdicts
are given in the following table.

==============  ============  ======  ================================================
Level           Verdict       Passed  Open
==============  ============  ======  ================================================
lzd_lane        SIGNOFF OPEN  23      bench, gatesim, coverage, mutants
lzd_transposer  SIGNOFF OPEN  22      bench, gatesim, coverage, mutants
lzd_tile        SIGNOFF OPEN  25      bench, gatesim, coverage, mutants, levels
==============  ============  ======  ================================================

The tile's levels check reads both partitions' verdicts as open and
counts itself open, since their items are listed at their own level::

  OPEN  levels       0 of 2 items passed, 0 s
          fail lzd_lane: build/signoff/lzd_lane/report.json says OPEN [open: listed at the block's level]

Make's status is 0, since an open verdict exits 0 and every own check
passed: flat timing, read latency in RTL and netlist, bank table,
targets, bump feed, both drop sums, partition feed points, four-state
reset, the probe testbench at 1.0 ns, ``check-grade-race`` (sign-off's
seed passes at 909 ps on the 4.55 ns ring, seeds 1 to 4 give their errors
at 1.0 ns, the 5.0 ns ring fails), the base fingerprints, the scan shift
of all 16 chains and the sign-off figures. ``runs/signoff.csv`` and the
bank table it wrote equal those of run 020.

Not run: ``signoff run --release``, which fails on any open item. The
grade stays not signed off for the reason of run 020's record, section
3.4.

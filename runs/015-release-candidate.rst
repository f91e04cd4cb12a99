.. ============================================================================
.. 015-release-candidate.rst: first sign-off of the recovered layouts
.. ============================================================================

Run 015: first release candidate of 1.2
=======================================

Run 015 is one ``make -j 3 signoff`` of commit 9ff6645 in a fresh clone
with an empty build folder and the lock folder beside it. It built the
layouts of trial 014g (``runs/014-area-recovery.rst``), the same byte for
byte, and took 81 min, about 15 of them in the five partition drop runs that
``make signoff`` now holds. The lane passed, the transposer and the tile
failed, and every own check passed.

1. Result
---------

The verdicts are given in the following table, with sign-off's slack.

==============  =================================  ==========  =========
Level           Verdict                            Setup SS    Hold FF
==============  =================================  ==========  =========
lzd_lane        SIGNOFF PASS (27 checks)           +48.3 ps    +4.4 ps
lzd_transposer  SIGNOFF FAIL: electrical           +41.1 ps    +3.7 ps
lzd_tile        SIGNOFF FAIL: electrical, levels   +40.8 ps    +5.4 ps
==============  =================================  ==========  =========

The electrical check failed on slew at SS in both modes::

  lzd_transposer  fail slew/func/SS: 35 pins over; worst load_slew12311/A 0.3229 ns (at most 0.32),
                  clockgate$_2/SE 0.3227 ns (at most 0.32)
  lzd_tile        fail slew/func/SS: 9 pins over; worst rebuffer971/A 0.4003 ns (at most 0.32),
                  rebuffer6053/A 0.4003 ns (at most 0.32)

The tile's levels check read the transposer's verdict. Flat timing, both
latency runs, the bank table, the targets, the bump feed, both drop sums,
the partition feed, the four-state reset and the scan shift of all 16
chains passed. The partition drop fed at the top's M7 vias read 0.58% VDD
and 0.72% VSS for lanes 0 and 1, 0.57% and 0.39% for lanes 2 and 3, and
0.22% and 0.33% for the transposer. With the tile's 1.59% and 1.77% at the
bumps, the sums were 2.17% VDD and 2.49% VSS, against 3%. The release
bars were not run.

2. Cause
--------

Every failing pin lies on a ``scan_en`` tree: the transposer's behind
buffers of the slew repair, the tile's behind an ``INVx1`` that the
placement's repair left driving eight inverters two stages from the port.
In the functional mode ``scan_en`` is held at 0 by case analysis. The
flow's timer gives such a net the slew of a constant: it read 39.4 ps at
``load_slew12311/A`` with the flow's own parasitics, where sign-off reads
322.9 ps and the same timer reads 330.3 ps once the case analysis is
taken off. So the repairs took the trees for met, and the flow's final
electrical report was empty. Release 1.1 met the limit on the same kind of
tree (238.3 ps at worst) by margin, which the recovered layouts, with
clock gates moved among their registers after the tree of ``scan_en`` was
built, no longer had.

3. Fix
------

Commit 455e8ea takes the case analysis off ``scan_en`` for every
``repair_design`` of the flow and for the final electrical report, and
sets it again after. The ECO stage also counts slew misses on the
extracted routes with ``scan_en`` free and repairs them. On a build of
that flow (trial 014h in ``build/exp``), sign-off's electrical and slack
checks passed at every level (``--only electrical,slack``). The figures
are given in the following table against run 015.

==============  ========  ========  ==========  ==========  =========
Level           Cells     Cells     Worst slew  Setup SS    Hold FF
                run 015   014h      SS, 014h    014h        014h
==============  ========  ========  ==========  ==========  =========
lzd_lane        16,641    16,743    pass        +31.0 ps    +10.0 ps
lzd_transposer  22,738    22,844    pass        +52.3 ps    +4.7 ps
lzd_tile (top)  20,597    20,431    pass        +57.3 ps    +10.0 ps
==============  ========  ========  ==========  ==========  =========

Commit 81bf0c2 writes the tile's timing models from that layout. The
release run of this flow is run 016.

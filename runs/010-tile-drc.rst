.. ============================================================================
.. 010-tile-drc.rst: the tile's M4 markers traced to the history grid
.. ============================================================================

Run 010: the tile's M4 markers
==============================

Run 006 left the tile's drc check failing on two M4 rules that stock
blocks do not break. A drc-only run on the layouts of the commit after run
006 (``signoff run signoff/lzd_tile.toml -j 4 --only drc``, 28 minutes on
297 of the die's 1,482 windows) gave the same two rules.

::

  fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at
    (262.34, 137.96) in lzd_tile, (262.37, 137.96) ...
  fail rule/M4.W.3: 743 of 'M4 vertical width may not be an even integer
    multiple of its minimum width' at (67.83, 250.39) in lzd_tile ...

Cause
-----

Each marker was traced to its shapes in the merged GDS. Every one lies
inside a lane, at a history macro, and none is in the tile's own grid or
wiring.

* M4.W.3 marks the M4 pad of the via ``via4_5_216_96_2_1_250_58``, which
  the lane's macro grid drops where a 0.216 um M5 core strap crosses one of
  the macro's M4 supply stripes. The stripes are 96 nm high, the via's pad
  takes the whole overlap, 216 nm by 96 nm, and 96 nm is four times the
  minimum width. The lane has 1,056 of these vias.
* M4.S.2 marks the end of a single-cut via (``VIA45``) that the same grid
  drops where the core strap at x = 10.42 um crosses the ends of the
  stripes of macro 0, 48 nm inside the macro's pin edge. The pad ends 28 nm
  from the wire that the router brings to the macro's signal pin on the
  same row. The lane's whole deck on its full GDS (not only sign-off's
  windows) found 30 such markers, all on that edge.

The lane's own runs showed neither rule for two reasons. Sign-off draws a
black box as its LEF pins and does not count a marker that lies among
them, and at the lane level the history macros are black boxes. It also
checks only 36 of the lane's 96 windows. At the tile level the lane has a
GDS, so its history macros are not black boxes there, and their pads are
judged.

Fix
---

The history macros get M5 straps of their own in the lane's macro grid
(``flow/lzd_lane.tcl``, ``macro_grids``): 0.504 um wide, at a pitch of
2.7 um from 0.6 um inside each macro, joined to the stripes by rows of
single cuts (``-fixed_vias VIA45``) and to the core's M6 straps. Each pad
is then 504 nm by 96 nm, whose vertical sides are farther apart than the
rule's 481 nm reach, and no strap crosses a stripe's end. M5 wider than
480 nm breaks ``M5.W.2``, which stock grids break too and sign-off does
not judge. ``flow/pdn.tcl`` reads straps and extra via options for each
macro grid.

The deck's M3, M4 and M5 rules, run on the lane's whole GDS in deep mode,
give the following counts before and after.

============  ===========  ==========  ========================================
Rule          Before       After       Note
============  ===========  ==========  ========================================
M4.W.3        1 via cell   0           1,056 instances of the via
M4.S.2        30           0           all at macro 0's pin edge
M4.S.3        100          18          stock
M4.S.4        14           12          stock
M4.S.5        1,482        1,476       stock
M5.S.5        442          310         stock
M5.W.2        0            48          stock, the wide straps
V4.M5.AUX.2   46           8           stock
============  ===========  ==========  ========================================

The routed lane with the new grid reached +26.0 ps of setup at SS and
+9.4 ps of hold at FF in the flow's report, with no router violation. The
whole tile's drc is judged again by the closing ``make signoff``.

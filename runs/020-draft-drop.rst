.. ============================================================================
.. 020-draft-drop.rst: the tile's VDD hot spot and the top's clock tree
.. ============================================================================

Run 020: the tile's VDD drop at the north arm's inner corner (draft)
====================================================================

In release 1.5 (run 019, commit f707f28, 1.0 GHz) the tile's ir check read
2.21% on VDD against the top's share of 2.25%. The 1.1 GHz grade (909 ps,
commit fa83b39) raises the switching power by about 10%, which would take
that point over the share. The share is a locked limit, so the cause was
traced on run 019's files and fixed in the grid. The growth of the top's
clock tree from 258 cells (release 1.4) to 295 (release 1.5), whose leaf
buffer is the worst point, was traced on a rebuild of release 1.4 (commit
b8a7b9d, ``make all``), which gave 258 tree cells and a mean insertion of
476.1 ps at SS, as run 018 did.

1. Hot spot
-----------

1.1 Place
~~~~~~~~~

Sign-off of run 019 reported::

  drop/VDD  2.2087 % (at most 2.25), 13.9 mV at clkbuf_leaf_1_clk (62.694, 190.35)
  drop/VSS  1.7724 % (at most 2.25), 11.2 mV at u_lane1 (124.752, 214.754)

The point lies in the rows between pair 7 and lane 1, which run from
x = 55.30 um (bank 23 and its halo) to 63.29 um (lane 1's halo). Lane 1's
clock pin is at (65.29, 190.19) um, on its west edge beside the corner of
the north arm. The supply there is given in the following table, from
sign-off's copy of the routed tile.

====================  ======================================================
Shape                 Place and feed
====================  ======================================================
M1 and M2 rails       0.018 um each, 55.30 to 63.29 um, 27.9 ohm/um together
M5 VDD                57.78 um only. The strap at 68.58 um falls in lane 1's
                      halo and ends at y = 186.04 um
M5 VSS                59.15 um over the height of pairs 6 and 7, and 63.18 um
                      at the row end
M6 VDD                y = 187.38 and 198.18 um, stop at the M5 strap at
                      57.78 um
M7 VDD                49.68 um and 71.28 um (over lane 1)
M8 VDD, M9 VDD        y = 190.7 to 192.7 um, and the bump column at 63.58 um
====================  ======================================================

Each VDD rail in these rows is therefore fed from its west side alone, and
its last 5.5 um reach the lane's halo with no via. The solver's voltages
along the rail at y = 190.35 um fall from 621.76 mV at the strap to
616.09 mV at the row end, 5.7 mV over 5.5 um. The strap itself stands
8.2 mV down, fed over the M6 straps from the M7 strap at 49.68 um.

1.2 Cells
~~~~~~~~~

The clock cells at the row end, with their power from sign-off's list,
are given in the following table. Together they draw 52.6 uW within
1.7 um by 1.1 um.

=======================  ==========  ==============  ========  ============================
Cell                     Size        Centre, um      Power     Drives
=======================  ==========  ==============  ========  ============================
clkbuf_leaf_1_clk        BUFx12f SL  62.69, 190.49   20.1 uW   u_lane1/clk, taps 3, 30, 31
clkbuf_8_6_0_clk         BUFx12 L    61.99, 190.22   6.4 uW    clkbuf_9_7_0_clk only
clkbuf_11_20__f_clk      BUFx6f SL   62.91, 190.75   6.2 uW    clkbuf_leaf_74_clk only
clkbuf_7_4_0_clk         BUFx5 R     62.42, 190.75   2.3 uW    clkbuf_8_6_0_clk only
macro_clock_tap_28, 29   BUFx4 R     62.02, 190.49;  9.7 uW    gates of pair 8, 48 um west
                                     62.40, 191.03
macro_clock_tap_30, 31   BUFx4 R     62.88, 190.22;  7.9 uW    gates of pair 9
                                     62.99, 191.03
=======================  ==========  ==============  ========  ============================

The tree builder puts the driver of lane 1's clock pin beside the pin.
Its branches from pair 8's column to pair 9's (``clkbuf_10_9_0_clk`` at
(29.2, 172.7) to ``clkbuf_leaf_74_clk`` at (75.8, 167.3), and
``clkbuf_6_3__f_clk`` to ``clkbuf_9_7_0_clk`` at (49.5, 185.9)) cannot
stand on the banks between them, and their single-load buffers stand in
the nearest free rows, which are this corner. Each macro
clock tap then goes to the nearest pin of the tree net that
``flow/cts.tcl`` hangs it on, so that the tree sees a short stub. For the
gates of pair 8 the chosen net was ``clkbuf_6_3__f_clk``'s, whose nearest
pins are ``clkbuf_7_4_0_clk`` and the leaf buffer at the corner, and for
pair 9 it was lane 1's clock net. Four taps so stand on the same two rails as the leaf buffer.

A first-order estimate over every rail end of the tile that lies beyond
its last via stack (current of each cell times the rail's resistance to
the feed, with sign-off's powers) gives 7.5 mV at y = 190.35 um (42 uW
on the end) and 5.2 mV at y = 190.89 um (28 uW). No other rail end of the
tile reaches 3.1 mV, although 5 to 8 um ends are common. The hot spot is
the only place where a dense group of clock cells meets a rail end fed
from one side.

In release 1.4's tile the same row end held ``clkbuf_leaf_1_clk``
(BUFx12f, lane 1 and one tap elsewhere) and one BUFx3, and no tap.

2. Tree growth
--------------

The top's trees of the two releases are compared in the following table,
counted on the routed databases. Leaves drive no tree buffer, and a
single-load buffer drives one tree buffer alone.

======================================  ====================  ====================
Figure                                  Release 1.4           Release 1.5
======================================  ====================  ====================
tree cells, ``clk`` and ``ring_clk``    238 + 20 = 258        289 + 6 = 295
sinks of ``clk`` (registers)            4,642                 4,646
levels of ``clk``                       15                    14
leaves, branches, single-load           116, 85, 37           151, 105, 33
register clock gates on the tree        497 under 66 cells    494 under 99 cells
gate sizes x2, x3, x4, x5, copies       445, 25, 11, 26, 15   434, 38, 8, 24, 12
spare flip-flops on the tree            44 under 19 cells     44 under 22 cells
leaves that serve spares alone          0                     2
macro clock taps (not counted)          32 on 7 nets          32 on 10 nets
``clk`` cells, north arm, southwest     52, 131, 49           61, 157, 60
and southeast quarters
``clk`` cells at the inner corner       6                     11
mean insertion at SS                    476.1 ps              395.9 ps
======================================  ====================  ====================

The growth lies in the last levels of ``clk``: 35 more leaves and 20 more
branch cells, with the register clock gates spread over 99 drivers
instead of 66. The four ``ERR_STATUS`` flip-flops of revision 2 are four
sinks more, the spare flip-flops are the same 44, and the top keeps them
at their groups' sites in both releases. ``ring_clk`` lost 14 cells.

The clock tree stage of ``flow/cts.tcl`` was run again on copies of each
release's placed database, with the partitions' views of either release.
The rerun of release 1.5 reproduced its 295 cells exactly. The results
are given in the following table.

======================  ===================  ===================  ==========
Top's placement         Lane view            Transposer view      Tree cells
======================  ===================  ===================  ==========
release 1.4             1.4                  1.4                  258
release 1.5             1.5                  1.5                  295
release 1.5, repair     1.5                  1.5                  295
price set after the
trees
release 1.5             1.4                  1.4                  241
release 1.5             1.5                  1.4                  268
release 1.5             1.4                  1.5                  273
release 1.5             1.5, clock pin of    1.5, clock pin of    290
                        1.4                  1.4
======================  ===================  ===================  ==========

The first row used release 1.5's ``flow/cts.tcl`` on release 1.4's
placement and gave release 1.4's 258 cells, so the script's changes
between the releases (the repair price read before the trees, the
repairs of failing paths alone) make no cell. Release 1.5's own netlist and placement, revision 2 and the full
spare plan included, give 17 cells fewer than release 1.4's with the same
views. The partitions' views of release 1.5 make the whole growth, 54
cells over release 1.4's views, about 27 from each partition. Those views
changed because both partitions were built again with their spare
flip-flops beside registers of the clock root (commit 801b547), which took
the transposer's tree from 144 to 118 cells and the lane's from 62 to 57,
and with the repair price of commit e5546c6. Their clock pins moved from
11.8 to 16.0 fF (lane) and 1.2 to 2.7 fF (transposer), and the
transposer's insertion fell by about 32 ps. With the tree builder's
timing-driven choices on, as in the flow, the clock pins alone do not make
the difference (290 cells). With those choices off, release 1.5's views
gave 255 cells, release 1.4's 190, and release 1.5's with the clock pins
of release 1.4 194. The top's tree therefore follows both the partitions'
clock pins and their port timing. The builder's count moves with such
inputs by more than the 10 to 20 cells that run 019 gave, and 258 or 295
is not a figure that the design sets.

The growth did feed the hot spot. The two single-load buffers at the
corner and the four taps on its nets are release 1.5's, and the leaf
buffer drove one tap in release 1.4 and three in release 1.5.

3. Fix
------

The rail end is fed from both sides. ``flow/pdn.tcl`` takes a list
``grid_feeds`` of single straps of one net, and ``flow/lzd_tile.tcl``
gives one VDD strap on M5, 0.216 um wide, 0.8 um inside the row end west
of lanes 0 and 1 (x = 62.48 um). It runs the tile's height like the other
M5 straps, crosses the banks of pairs 9, 0, 2 and 4, and joins the M6 VDD
straps, which now reach 62.59 um. The partitions give an empty list.

The position follows from the drop. With feeds at 57.78 and 62.48 um no
point of the rail lies more than 2.4 um from a feed, and the cells at the
corner stand within 1 um of the new one. The 42 uW of the rail end at
y = 190.35 um then drop at most about 1 mV along the rail, where they
dropped 5.7 mV. The strap stands 0.48 um from the VSS strap at the row
end, which leaves that strap and the M5 tracks between them free.

The same flow was run from the floorplan on, outside the make targets,
on release 1.5's netlist and partitions at 1.0 GHz, once without and once
with the strap. Its runs differ from run 019 by a few cells from global
placement on, so both were compared with each other, and with sign-off's
solver script of run 019 (its powers and bumps) on each routed layout.
The results are given in the following table.

==================  ======================  ======================  ======================
Figure              Run 019 (sign-off)      Same flow, no strap     Same flow, strap
==================  ======================  ======================  ======================
VDD drop            2.21%, 13.9 mV          2.06%, 13.0 mV          1.41%, 8.9 mV
worst VDD point     clkbuf_leaf_1_clk       macro_clock_tap_14      u_lane3 pins
                    (62.69, 190.35)         (62.80, 190.35)         (311.32, 74.27)
VSS drop            1.77%, at u_lane1       1.77%, at u_lane1       1.77%, at u_lane1
worst at the        13.9 mV                 13.0 mV                 7.4 mV, at the west
corner's rows                                                       end (55.89, 189.81)
tree cells          295                     289                     272
setup, hold (flow)  +74.2 ps, +5.2 ps       +52.4 ps, +6.2 ps       +73.5 ps, +6.3 ps
==================  ======================  ======================  ======================

Without the strap the worst point came back to the same row end with
another tree and another tap, and with it the corner's rows are 1.5 mV
better than the tile's worst point. The detailed router left no violation
in either run, and the same 308 markers at the notch's inner edges as run
019.

4. Not checked
--------------

- The sign-off ir check of the fix at 909 ps was not run in this draft,
  since the lane's ECO stage stopped at 909 ps (a hold buffer asked at a
  spare flip-flop's scan input).
- The solver runs of section 3 use run 019's powers, so cells that the
  reruns made anew count with no power. Their figures are estimates.
- The strap takes M5 tracks over its whole height, also over the banks
  and the rows south of the north arm, and the detailed router's result
  was read only at 1.0 GHz.
- The taps were not kept apart, so four taps can still stand on one tree
  net's nearest pin elsewhere.

.. ============================================================================
.. 018-release-1.4.rst: ERR_STATUS made in metal only, release 1.4
.. ============================================================================

Run 018: release 1.4
====================

Release 1.4 is revision 2 of the tile: the ``ERR_STATUS`` register at
ring address 0x03 and ``ID`` 0x4C5A4432 (doc/interface.rst, section 6.2),
made in metal alone on the routed base of release 1.3 (run 017). Run 018
is one ``make -j 3 signoff`` of commit b8a7b9d in a fresh clone with an
empty build folder and the lock folder beside it, followed by ``signoff
run --release`` at each level, one after the other with ``-j 8``, on the
files that it built. The make target took 102 min and ended with two own
checks failed (section 3).

1. Change
---------

The frozen RTL and scripts build the base of release 1.3, and ``make
check-base`` showed it to be that base before the change ran::

  base: PASS, build/pnr/lzd_lane/6_final.def holds the base of signoff/base/lzd_lane.base.txt (95735 components)
  base: PASS, build/pnr/lzd_transposer/6_final.def holds the base of signoff/base/lzd_transposer.base.txt (179130 components)
  base: PASS, build/pnr/lzd_tile/6_final.def holds the base of signoff/base/lzd_tile.base.txt (837806 components)

The check was seen to fail on a lane DEF with one spare moved by one
site::

  base: differs, base_sha256: 836e4ca3...38245, base base_sha256: 97a3421c...a6062
  base: FAIL, moved.def does not start from the base of signoff/base/lzd_lane.base.txt

``eco/err_status.patch`` changes a copy of the sources (the ring node
and the bench), which synthesis and the tile's sign-off read. No tool
computes a functional patch, so ``eco/err_status.tcl`` writes the logic by
hand onto spares, from the registers' names, which synthesis keeps. It
makes the change in three parts.

- Ring side. A request to a hop-0 node for address 0x03 is decoded from
  the port nets of ``ring_in_data[45:32]`` (9 gates), and the ring-side
  logic sees bit 32 of the address forced to 0 for it, so that it treats
  the access as one to ``CONTROL``: handed to the core, refused during a
  core reset, and answered in the cycles of a core register. Only the
  frame register keeps the true address bit, through its own hold buffer.
- ``ID``. A read of address 0x00 at acceptance loads bits 1:0 of the frame
  as 2'b10 in place of 2'b01 (7 gates).
- Core side. Address 0x03 is decoded from the frame register (5 gates), a
  served write and a served read from the handshake registers (6 gates),
  and each bit takes a spare flip-flop with a clear, a next state and a
  read path (5 gates a bit), whose read path is ORed into ``read_hold``.

The spares used are given in the following table. All lie in the eight
groups by the ring node, between x = 4.5 um and 26.5 um and y = 285.7 um
and 306.2 um.

============  =====  ==================================================
Cell          Used   Places (group)
============  =====  ==================================================
SDFHx1        4      ``ERR_STATUS[3:0]``: spare_04_sdfhx1_1,
                     spare_02_sdfhx1_1, spare_04_sdfhx1_0, spare_02_sdfhx1_0
NOR2xp33      15     groups 00, 01, 02, 04, 07
AO22x1        12     groups 00 to 05, 07, as AND2, OR2 and AND-OR
NAND3xp33     5      groups 00, 02, 04, 06, 07
NOR3xp33      5      groups 00, 02, 04, 06, 07
AOI21xp5      4      groups 00, 01, 02, 04
INVx1         3      groups 02, 05, 07
NAND2xp5      3      groups 02, 03, 04
============  =====  ==================================================

``build/pnr/lzd_tile/7_eco.spares.txt`` lists each spare with its place.
The change added, removed, moved and resized no cell, and the frozen
check of sign-off confirms it (section 2).

The first start of this run, on commit 9ff650b, stopped after 6 min in
the hand-off, whose SDC check found the read paths of ``read_hold`` up to
97 ps apart between the hand-off and sign-off sides::

  FAIL u_ring_node.read_hold[2]$_DFFE_PP_/D (max, clk): hand-off 142.063 ps, sign-off 238.790 ps

The hand-off scripts read the tile's base database by name while the
hand-off netlist was the changed one. They now read the tile's final
database, the change's where the release has one (commit 5856003), and
the tile's timing views were written again from it (commit b8a7b9d).

2. Routing
----------

Only nets whose pins changed were routed again: 103 nets in the frozen
check's count and 102 in the change's own summary, of which 47 are new
(the outputs of the 47 rewired gates), and nets that only gained loads kept their wires, to which the
router added branches. The wiring changed by layer, from
``eco/wire_layers.py`` on the base and the changed DEF, is given in the
following table.

=====  ====  ===============  ===============
Layer  Nets  Before (um)      After (um)
=====  ====  ===============  ===============
M2     102   83.8             152.9
M3     98    304.9            480.1
M4     68    103.8            592.2
M5     46    458.3            685.7
M6     9     19.2             153.7
M7     4     39.2             81.5
=====  ====  ===============  ===============

Three ways to keep M6 and M7 out were tried on the working build and not
taken. A top routing layer of M5 for the router routed anew all 4,432 nets
that had wire above it. A global-route layer range of M2 to M5 before the
incremental route left 9 nets on M6 and 4 on M7, the figure above: the
four error events' nets, which run 40 to 80 um from the event registers to
the ring node, and address bit 44's net, already on M7. The router's own
option to route the changed nets first and without timing put 29 nets on
M6. Holding every other net as special wiring in a scratch session from
the DEF, and splicing the result back, was not tried.

No M1 shape changed. The router drew no wire or patch on M1 and reached
every pin by a V1 via from M2, whose M1 landing lies inside the cell's M1
pin, so the flattened M1 layers of the two GDS files are the same (an
empty XOR). The first count of ``eco/wire_layers.py`` had listed M1 with
102 nets and no length, since it filed each via under the layer of its
route statement, and those vias stand in the DEF as statements on M1.
Commit 604128a counts vias on their cut layers. The vias that changed are
given in the following table, which counts cuts placed and removed, the
same in the DEF and in the GDS.

=====  ====  ======  =======
Layer  Nets  Placed  Removed
=====  ====  ======  =======
V1     102   182     135
V2     98    245     90
V3     67    182     18
V4     46    127     2
V5     9     17      0
V6     4     9       0
=====  ====  ======  =======

On V1, 125 spare inputs had the tie's via removed and a new one placed
elsewhere on the pin, 50 more kept their via on the net that replaced the
tie, and the 47 spare gates' outputs gained one. The other 10 moved along
their pins (three tie cells, a flip-flop's QN and six pins of the base's
logic). M8, M9, V7 and V8 are unchanged, and the frozen check holds them.

3. Verdicts
-----------

The verdicts and the main figures of sign-off are given in the following
table.

==============  ====================  ========================  ========  ========  =======
Level           make signoff          --release                 Setup SS  Hold FF   Cells
==============  ====================  ========================  ========  ========  =======
lzd_lane        PASS, 27 checks       PASS, 28 checks, 959 s    +38.4 ps  +7.9 ps   16,650
lzd_transposer  PASS, 26 checks       PASS, 27 checks, 1480 s   +50.4 ps  +6.9 ps   23,372
lzd_tile_eco    PASS, 31 checks       PASS, 32 checks, 2073 s   +61.1 ps  +9.5 ps   21,209
==============  ====================  ========================  ========  ========  =======

The partitions' layouts, GDS and views are those of run 017, and so are
their figures. The tile's configuration adds the frozen check, which held
every item that it names (cells added, removed, resized and moved 0, nets
routed again 103), and its equivalence and RTL checks compared the
changed netlist with the resynthesized patched RTL and with that RTL. The
tile's mutant draw caught 29 of 30 and 17 of 20 in control logic, and its
coverage read 98.5% of lines and 97.5% of branches. The lock check passed
at every level. The release runs started while the own checks below still
ran, and overlapped the CI run of section 7.

Two own checks failed in the make target, both from this release's own
changes and not from the layout::

  bump feed: FAIL, signoff/lzd_tile.bumps.toml is stale
  RESET X FAIL (core, 1 errors)   (no output beat in the run, RTL and netlist)

The bump feed was written from the changed tile's DEF, whose name its
banner carries, while the committed feed names the base's; the two files
differed in that line alone, and the straps are on M8 and M9, which the
change holds. The four-state reset bench had left unconnected the beat
limit that the stream source gained for the new backpressure phase (the
``paused`` case of the lane's mutant 100), so no lane sent a beat. Commits fab7091 and
c0956fe mend the two, and both checks then passed on run 018's files::

  bump feed: PASS
  RESET X PASS (both)   RESET X PASS (core)   RESET X PASS (ring)   (RTL and the changed netlist)

Every other own check passed in the make target::

  lzd_tile func SS: PASS (0 faults)      (flat timing, +34.9 ps setup)
  lzd_tile func FF: PASS (0 faults)      (flat timing, +1.8 ps hold)
  LATENCY PASS                           (RTL and routed netlist, 6 cycles, every bank)
  bank table: PASS (32 banks)
  targets: PASS (0 faults)
  sum: lzd_lane 0.399 + lzd_tile 1.847 = 2.246 of 3.00
  partition feed: PASS
  sum VDD: lzd_tile 1.669 + u_lane2 0.640 = 2.310 of 3.00 (14.53 mV)
  sum VSS: lzd_tile 1.847 + u_lane0 0.717 = 2.564 of 3.00 (16.11 mV)
  base: PASS (all three levels)
  16 of 16 chains shift

4. Timing of the change
-----------------------

The changed logic was closed with spares alone. The flow's own report on
the extracted routes of the change gives the worst paths through the new
nets at SS and FF in the following table.

===================================================  =========  =========
Path                                                 Setup SS   Hold FF
===================================================  =========  =========
frame register to ``read_hold`` (1 ns maximum delay  +141.6 ps  +35.7 ps
between the clocks), through the new read path
into ``ERR_STATUS`` flip-flops (core clock)          +232.4 ps  +31.4 ps
===================================================  =========  =========

5. Scan chains
--------------

No flip-flop left or joined a chain. The four spare flip-flops that hold
``ERR_STATUS`` stood in chain 14 in the base and stay there, with their
QN now also driving the change's logic. The chains are those of run 017:
lanes 1842 and 1843, transposer 1920 and 1921, top 1545, 1546 and 1546,
ring 92 flip-flops, and the scan shift simulation on the changed netlist
shifted a 256-bit pattern through all 16 chains.

6. Spares left
--------------

The spares left for the next change are given in the following table, by
kind and region.

============  ================  ==================  ============
Cell          Ring node (8)     Slot control (4)    Spread (10)
============  ================  ==================  ============
SDFHx1        12                8                   20
INVx1         13                8                   20
NAND2xp5      13                8                   20
NOR2xp33      9                 12                  30
NAND3xp33     3                 4                   10
NOR3xp33      3                 4                   10
AOI21xp5      4                 4                   10
OAI21xp5      8                 4                   10
AOI22xp5      8                 4                   10
AO22x1        4                 8                   20
BUFx2         8                 4                   10
HB1xp67       8                 4                   10
total         93                72                  180
============  ================  ==================  ============

The lanes keep all 114 spares each and the transposer all 152.

7. Not run or open
------------------

- ``.ci/run`` in a clean clone of commit c0956fe, which holds the fixes of
  section 3 and the bench check of commit 9de0349, passed in 19 min 8 s
  with an empty home folder, at a lower priority beside this record's
  release runs. The later commits change documents only.

- Commit 9de0349 adds one check to the patched bench after this run (a
  read of ``ERR_STATUS`` in the first ring cycle after a core reset). Run
  018 did not run it, CI does.
- The figures of integration notes sections 4 and 6 (clock insertion,
  port margins, timing models) were not measured again for this release.
- No mutant of the tile's default draw falls on the lines of the change.
  Nine faults planted by hand in the new logic each failed a run of the
  patched bench (tb/README.rst of the patched copy, section 9).
- M6 and M7 changed (section 2).
- The M1 and via figures of section 2 come from the DEF and GDS files of
  run 018, compared after the run with the corrected count and a
  layer-by-layer XOR of the flattened GDS. The run was not repeated, so its
  ``build/pnr/lzd_tile/7_eco.layers.txt`` still holds the first count.

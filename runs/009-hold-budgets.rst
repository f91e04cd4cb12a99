.. ============================================================================
.. 009-hold-budgets.rst: partition hold budgets and the top's cell count
.. ============================================================================

Run 009: hold budgets of the partitions
=======================================

Every minimum input delay of the partitions was 0, so each partition
padded its inputs as if the top could change them at the partition's own
mean clock. In the routed partitions of run 006 that cost 4,431 hold
buffers in the transposer, 3,992 of them on ``rd_data``, and 753 in the
lane. A register of the top changes a partition input no sooner than its
clock to QN, the inverter on QN and the shortest route, less the time by
which the top's tree may clock it ahead of the partition. The plan's budget
section derives 15 ps from these at FF for every input that a top register
launches (``rd_data``, ``rd_phase``, the block handshake, the write
schedule inputs, slot release and ``rst``). The lanes' streams, ``scan_in``
and ``out_tready`` come from tile ports through one port buffer, whose
12.3 ps does not cover the 20 ps clock offset, so they keep 0. No output
binds hold, so every minimum output delay stays 0.

1. Measurements on the routed tile
----------------------------------

The elements were measured on the routed tile of commit c091d89
(``build/pnr/lzd_tile/6_final.odb`` with its parasitics, the kit's FF
Liberty and the partitions' FF views) by ``scripts/port_drivers.tcl``. Of
the 1,387 partition input pins, 1,065 are launched by an ``SDFHx1`` of the
top, 317 by tile ports, and the five ``scan_en`` pins are constant in
``func``. The clock offset was measured in the flat timing of all levels at
FF, from the registers' early clock arrivals. The figures are given in the
following table.

=============================================  ===========================
Figure at FF, 5% early derate                  Measured
=============================================  ===========================
clock to QN of a launching register            32.6 to 45.6 ps
inverter on QN, least                          6.9 ps
port buffer at a tile pin, least               12.3 ps
top registers' clock arrivals                  256.7 to 278.5 ps
partitions' mean clock arrivals                262.9 (lane 2) to 272.2 ps
                                               (transposer)
worst launch ahead of a partition's mean       14.4 ps (``rd_data``)
output hold slack, least                       +39.6 ps lane, +32.7 ps
                                               transposer, no buffer
=============================================  ===========================

2. Partitions built with the budgets
------------------------------------

The lane and the transposer were taken through routing with the new
constraints in ``build/h4/pnr``, and again from the same synthesized
netlists with the constraints of the commit before (minimum 0) in
``build/h4/base/pnr``, so that only the budgets differ. Both runs used the
flow of commit ec1eef3, whose placement puts a buffer beside every port.
Hold buffers were counted in the routed databases by their names and traced
back to the port or register that drives them. The figures are given in the
following table, setup at SS and hold at FF from the flow's report.

==============  =========  ======  ======  ==============  ========  =======
Level           Budgets    Cells   Hold    of them at the  WNS ps    Hold ps
                                   bufs    named inputs
==============  =========  ======  ======  ==============  ========  =======
lzd_transposer  run 006    27,336  4,431   3,992 rd_data   +56.2     +2.0
lzd_transposer  minimum 0  27,453  3,410   2,633 rd_data   +29.7     +6.3
lzd_transposer  15 ps      26,462  2,416   1,667 rd_data   +23.6     +6.3
lzd_lane        run 006    17,715  753     19 register-    +24.3     +10.1
                                           driven
lzd_lane        minimum 0  17,584  713     17              +26.1     +9.4
lzd_lane        15 ps      17,583  712     11              +24.7     +9.4
==============  =========  ======  ======  ==============  ========  =======

The flow's own lines show the same change in the transposer::

  minimum 0   [INFO RSZ-0032] Inserted 3054 hold buffers.   (clock tree)
              [INFO RSZ-0032] Inserted 356 hold buffers.    (routing)
  15 ps       [INFO RSZ-0032] Inserted 2070 hold buffers.   (clock tree)
              [INFO RSZ-0032] Inserted 346 hold buffers.    (routing)

The budgets take 994 hold buffers and 991 cells out of the transposer, 966
of the buffers from ``rd_data``, about 0.6 buffer a bit for every 10 ps of
budget. They take 6 hold buffers out of the lane's register-driven inputs,
while the lane's total fell by 1. The lane gains almost nothing, since its
hold buffers sit behind its streams (210 on ``in_tdata``), which keep 0, and
on its own scan chains and history macros (471). The flow of commit ec1eef3,
with its port buffers, took another 1,021 hold buffers out of the
transposer's run 006 figure.

3. Flat timing with the new partitions
--------------------------------------

The new partitions were finished in ``build/h4/pnr`` and timed flat inside
the routed tile of commit c091d89 (``make flat-timing CHECKS_STAGE=final``
with the partitions' netlists and parasitics given by level, reports in
``build/h4/checks``). Every mode and corner passed. The worst slack through
each instance's pins is given in the following table, in ps.

================  ==========  ==========  ===========  ===========
Instance          Setup SS    Hold FF     Hold FF      Hold FF
                  func        func        shift        run 006
================  ==========  ==========  ===========  ===========
``u_lane0``       +108.9      +22.8       +22.8        +27.6
``u_lane1``       +41.4       +19.2       +19.2        +26.1
``u_lane2``       +106.1      +21.5       +21.5        +21.6
``u_lane3``       +94.1       +42.6       +42.6        +35.0
``u_transposer``  +36.2       +8.2        +8.2         +29.9
tile, all paths   +24.7       +6.4        +6.4         +6.8
================  ==========  ==========  ===========  ===========

The transposer's worst hold path starts at ``out_tready``, whose minimum
stayed 0, and its ``rd_data`` inputs follow at +9.7 ps. The new partitions'
registers are clocked 13 ps (lane 0) to 17 ps (transposer) later than those
that the tile's tree was balanced against, so in this mixed layout the
return registers launch ``rd_data`` up to 31.3 ps ahead of the transposer's
mean, over the 20 ps that the budget allows. Hold still passed, since the
worst ``rd_data`` pin still changed 17.8 ps after the transposer's mean,
over its 15 ps budget. A tile built on the new views balances its tree
again, and its flat timing decides whether the requirement holds.

4. The top's cell count
-----------------------

The routed tile of commit c091d89 has 32,999 standard cells besides its
16,570 tap cells and its fill, against 15,914 synthesized standard cells
(15,951 with the 32 banks and the five partitions). The cells were counted
in ``build/pnr/lzd_tile/6_final.odb`` by the kind and name that each step
gives the cells it adds, and by the stage logs. They are given by cause in
the following table.

==================================================  ======  ====================
Cause                                               Cells   Stage
==================================================  ======  ====================
synthesized logic and registers, resized and with   15,937  synthesis, all
rebuilt cones                                               repairs
buffers of timing-driven placement and setup        13,044  placement, clock
repair                                                      tree
hold buffers                                        1,543   clock tree 577,
                                                            routing 966
slew and capacitance repair                         1,005   placement, routing
wire-length repair                                  341     placement, routing
port buffers                                        245     clock tree
clock tree buffers                                  820     clock tree
macro clock taps and their buffers                  64      clock tree
total                                               32,999
tap cells, not counted above                        16,570  floorplan
==================================================  ======  ====================

Timing-driven placement put about 14,100 buffers in while the cells were
still spread over the die, and priced them as 1,313.6 um2, 47.5% of the
cell area (``GPL-0107`` in ``2_place.log``). Of the 14,457 repair buffers
that the placed design holds, the repairs after it inserted only 404 for
slew and wire length and 1,789 for setup, and removed 1,839. The clock
tree stage removed 1,395 more, but 1,346 still stand on nets whose whole
buffer tree spans less than 10 um. Fanout has no repair of its own here.
The scan enable, which reaches 5,214 loads over 618 um, took 696 buffers.

The repair buffers (16,178) are given by the nets that they serve in the
following table. Most of them serve the buses of the bank field, which the
floorplan makes long.

===========================================  =======  ====  =======================================
Nets                                         Buffers  Hold  Evidence
===========================================  =======  ====  =======================================
write path from the crossbar's selects and   5,692    550   selects at (248.5, 93.3) and
cluster registers into the 32 banks                         (60.5, 273.1) um drive nets of 363 um
                                                            with up to 16 buffers, and 1,628
                                                            buffers stand on the inverters into
                                                            ``wd_in``
read data from the banks to the transposer   4,731    191   ``g_pair[1]`` pair register at
                                                            (27.7, 168.9) um, 286 um of net and
                                                            7 buffers to its return register and
                                                            scan successor, and 1,843 buffers
                                                            between the return registers and
                                                            ``rd_data``
write data from the lanes to the crossbar,   2,521    445   edge register selects at
and the schedule                                            (62.3, 282.0) um, 373 um, 11 buffers
ring node and its ports                      834      109
scan enable                                  696      0     one tree of 618 um over 5,214 loads
lane streams from the tile ports             534      160   ``in3_tdata`` runs 111 um from the
                                                            notch's south edge to lane 3
read requests to the pairs                   406      42    ``pair_read_row[0]`` at
                                                            (133.9, 132.2) um, 479 um to 32
                                                            clusters, 19 buffers
slot control, phase and resets               328      23
scan ports                                   180      8     routes of up to 366 um from the
                                                            west edge to lane 3
clock gate enables                           159      11
other logic                                  97       4
===========================================  =======  ====  =======================================

The floorplan makes the first three rows and the read requests, 13,350
buffers, because 16 pair tiles spread over the L put the crossbar's root,
the pair registers and the transposer up to 370 um apart. Of the hold
buffers, 419 end at bank pins (``wd_in``, ``addr_in``, ``ce_in``,
``we_in``). The banks' view asks 50 ps of hold at every corner, and the
macro clock lead, set to 50 ps at SS, is only -1.7 to 45.5 ps at FF
(``3_cts.macro_clocks.rpt``), so the FF corner is short. That is the clock
plan's share, not the floorplan's. The 1,346 buffers on nets under 10 um,
and most of the 2,600 under 25 um, are left from the placement's early
repair, not from the floorplan.

5. Cells against the estimates
------------------------------

The counts of every level are given in the following table against the
specification's estimates. Counts are of standard cells without taps and
fill, and the tile sums four lanes, the transposer and the top.

==============  ========  ===========  ========  ========  ==============
Level           Estimate  Synthesized  Placed    Routed    Routed, run
                                       run 006   run 006   009 budgets
==============  ========  ===========  ========  ========  ==============
lane            18,000    14,946       16,235    17,715    17,583
transposer      20,000    19,397       21,660    27,336    26,462
top             16,000    15,914       30,403    32,999    not rebuilt
tile            108,000   95,095       117,003   131,195   129,793 with
                                                           the top of
                                                           run 006
==============  ========  ===========  ========  ========  ==============

The tile is 8% over the estimate as placed and 21% over it as routed. The
top alone is twice its estimate, and its repair buffers are the cause.

6. Not run or open
------------------

- The tile was not rebuilt on the new partition views, so the flat hold of
  the reworked floorplan with these budgets is not yet measured. The
  flat run above mixes new partitions with the tile of commit c091d89.
- The partitions were routed but not signed off. Their new constraints
  passed ``signoff run --early`` on the placed layouts (sdc, constrained,
  exceptions), and that check failed once on a copy of the lane's
  configuration whose bound was left at 0.
- ``scripts/flat_timing.tcl`` reports one boundary slack for each instance,
  not one for each port group, so ``doc/budgets.rst`` cannot show which
  group sets a placement's slack. It would need a list of the port groups
  of each level (the pin patterns of the partitions' constraints) and, for
  each instance and group, the worst setup and hold slack through those
  pins, written as a table of instance, group, mode, corner, side and
  slack, as the bank read paths are.
- The derived 19.6 ps was rounded down to 15 ps. The gain from a higher
  figure on ``rd_data`` needs a tighter clock offset from the top's tree.

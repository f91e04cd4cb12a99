.. ============================================================================
.. 011-southwest-quarter.rst: channels, port strip and the tile's hold repair
.. ============================================================================

Run 011: the southwest quarter, the port strip and hold on routes
=================================================================

Run 006 left lane 1 and the transposer facing each other across 71.6 um of
top area, against the specification's 12 um, and 261 tile ports driven
straight by partition pins (no rows lay between the partitions' halos and
the south edge). Each candidate below was run on the tile alone, in a
build folder of its own, from the same synthesized netlists and partition
views, and judged at placement and global route before detailed routing.

Candidates
----------

A taller transposer was worked out first and not run. To bring its north
edge within 12 um of lane 1 at its 9,520 um2 (50% utilization) it must be
175.6 um high and 54.2 um wide. The south row then has 25.9 um to spare,
which either widens a channel past 12 um or must come out of the outline,
and the outline's width is fixed by the north arm, whose pair column,
channel, lane and gap to the notch take 188 um of its 190.08 um.

Two bank pairs between the transposer and lane 1 were run. Pairs 10 and 11
stand on the gap, two pairs of the north arm move onto the top row of the
southwest quarter, and the north arm keeps two pairs. The transposer reads
pairs 6 to 11 on its north edge, in that order from west to east, which
is the order of the new sites, so its layout stays as it was. The
transposer moves up six rows onto a strip of rows for the output port
buffers, and lane 1 moves down 4 um to keep its channel under 12 um.

=================================  ===============  ===============
Figure                             Run 006 layout   Pairs in the gap
=================================  ===============  ===============
widest channel facing a partition  71.6 um          10.0 um
placement WNS (ideal clocks)       +178.5 ps        +87.3 ps
global route overflow, first pass  not recorded     1,133, cleared
                                                    on the reroute
route-stage setup at SS            +59.2 ps         +45.6 ps
route-stage hold at FF             +9.8 ps          +7.6 ps
router violations                  0                0
tile cells after routing           32,999           34,124
=================================  ===============  ===============

The tightest place on global route was 123% at (63.8, 179.0) um, the
corner between lane 1 and pair 9, and the reroute cleared it. The 308
markers between the notch pins and the die's inner edges that the router
reports on every run of this outline are the same as before. The lower
placement slack is the lane 3 input stream, which now passes a port
buffer. The farthest pair is now pair 6 in the north arm (its old site was
the top of the north arm's column), which shortens the longest read wire.

Timing-driven placement that keeps no repair
(``-keep_resize_below_overflow 0``) was also tried on this floorplan: 6,550
fewer cells after placement, but 32,862 after routing against 34,124,
+51.3 ps of setup and +5.2 ps of hold. It was not taken, since the gain
came back as slew repair.

Port buffers
------------

Every port but the clocks now gets one buffer beside its pin at
placement, legalized and fixed there, with its port net kept from repair
(``flow/place.tcl``). The tile has 703, the lane 171 and the transposer
1,321, most of them on its 1,024 read-data inputs. The clock tree stage
no longer adds them.

Hold on routes
--------------

With new partition views (minimum input delays of run 009, views written
without the scan case analysis) the tile fell to +9.0 ps of setup. The
worst path was lane 0's ``wr_valid`` into the write network's edge
registers, which carried seven hold buffers. The route stage had found
214 hold violations on global routes, worst -23.6 ps at
``u_write_net.edge_data[109]``, and added 3,840 hold buffers, 1,000 of
them on ``out_tdata``. On the extracted routes the same paths met hold
with 10 ps to spare without those buffers (``edge_data[48]``: +101.6 ps at
FF with seven buffers of 91 ps), so global routes priced the tree's wires
to the top's registers too late. The tile now repairs only setup at the
route stage, and hold in the ECO stage on extracted routes
(``route_hold_repair`` in ``flow/lzd_tile.tcl``, ``ECO_LEVELS`` in
``flow/flow.mk``).

===========================  ==============  ==============
Figure (flow's report)       Hold at route   Hold in ECO
===========================  ==============  ==============
setup at SS                  +9.0 ps         +32.2 ps
hold at FF                   +7.9 ps         +8.8 ps
hold buffers added           3,840 + 1,330   28 + 1,330 +
                             at the tree     2,035 in ECO
tile cells                   36,178          34,401
===========================  ==============  ==============

The ECO stage found 46 endpoints under 0 ps (worst -10.0 ps, a scan input
of pair 6) and repaired every endpoint under the 6 ps margin. The closing
``make signoff`` judges the result.

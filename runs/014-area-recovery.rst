.. ============================================================================
.. 014-area-recovery.rst: where release 1.1's cells went, and the fixes
.. ============================================================================

Run 014: area and power recovery
================================

Release 1.1 (run 013, commit 9b16c81) routed 128,485 standard cells in the
tile against about 108,000 planned. The top's own cells doubled from 15,945
synthesized to 31,630 routed, and the transposer grew from 19,397 to
26,491. This record gives the causes in run 013's layouts, then the layout
trials that judged each fix. The trials ran in folders of their own under
``build/exp`` from uncommitted states of the flow between commits 249780a
and 455e8ea. Trial 014g equals commit ee755ac's layout (the tile's routed
DEF of a clean build of that flow is the same byte for byte), which failed
sign-off's slew limit on the scan-enable trees in run 015, and trial 014h
equals commit 455e8ea's, which release 1.2 signed off (run 016).

1. Where the cells and the power went in run 013
-------------------------------------------------

The tables below were made by ``make cell-causes power-parts`` with the
layout, synthesis and sign-off folders of run 013, and
``CAUSES_HOLD_MARGIN=6``, the hold margin of that flow
(``scripts/cell_causes.tcl``, ``scripts/power_parts.py``). A cell's stage is
the first stage database from which its name stands in every later one,
and its step is the name prefix that each step gives its cells. Taps and
fill are left out.

The cells of each level are given by cause in the following table.

================================================  ===================  ===================  ==============
Cause (name prefix)                               Top                  Transposer           Lane
================================================  ===================  ===================  ==============
synthesized cells, resized                        15,732               18,842               14,788
cones rebuilt by setup repair (remap)             249                  629                  110
placement and setup repair buffers (rebuffer)     11,614, 11,353 at    2,245, 2,075 at      718
                                                  placement            placement
slew and capacitance repair (load_slew)           1,218, 1,039 on      2                    0
                                                  global routes
wire-length repair (max_length)                   384                  0                    0
hold buffers (hold)                               777, 774 at the      2,410, 2,075 at      727
                                                  clock tree stage     the clock tree
                                                                       stage, 335 on
                                                                       global routes
port buffers                                      703                  1,321                171
clock tree buffers (clkbuf)                       885                  1,038                530
SRAM clock taps and buffers                       64                   0                    32
tie cells placed beside their loads               0                    0                    511
scan-out gates                                    4                    4                    0
total                                             31,630               26,491               17,591
================================================  ===================  ===================  ==============

The placement stage's log gives its early repair as area only::

  [INFO GPL-0107] Timing-driven: repair_design delta area: 1106.126 um^2 (+39.96%)
  [INFO RSZ-9972] Found 1262 net(s) into or over blocks that need sharper edges.   (route stage)

The buffers and inverters that layout added to the top (14,731, clock
cells aside) are given by the span of their buffer tree and the layer that
carries most of its wire in the following table. A tree runs from a driver
that is no buffer to the loads that are none, and its span is the half
perimeter of the box round all those pins.

================  ====  =====  =====  =====  =====  ===  ======
Span              M2    M3     M4     M5     M6     M7   Total
================  ====  =====  =====  =====  =====  ===  ======
under 10 um       360   608    178    6      0      0    1,152
10 to 25 um       124   424    945    90     50     6    1,639
25 to 50 um       154   551    518    450    584    93   2,350
50 um and longer  212   2,071  686    3,440  2,401  780  9,590
================  ====  =====  =====  =====  =====  ===  ======

Of the 1,152 on trees under 10 um, 501 were placement's repair buffers,
432 port buffers and 204 hold buffers. By the nets that they serve, the
write path from the crossbar into the banks took 7,455, the read data from
the banks to the transposer 3,968, the ring node 736, the scan enable 630
(one tree of 557.5 um), the lane streams 475, slot control and resets 435,
the lanes' write data 333, the output stream 267, the read requests 238 and
the scan ports 190. In the transposer, 2,707 of its 6,075 added buffers
stood on the 1,024 read-data inputs: one port buffer and 1,661 hold buffers.

Each hold buffer was traced to the endpoint of its worst hold path at FF,
and that endpoint was timed on the flow's extracted routes at SS and FF
without the delay of the hold buffers on its path. This is first order, as
the loads that a removed buffer frees are not timed again. The result is
given in the following table.

===================================  ======  ==========  ==========  ==========  ============
Level, endpoint class                Hold    Not needed  Asked at    Asked at    Least slack
                                     bufs                FF only     SS and FF   without, FF
===================================  ======  ==========  ==========  ==========  ============
top, bank pins (wd, addr, ce, we)    408     359         49          0           -6.2 ps
top, return registers (rd_data D)    139     133         6           0           -1.9 ps
top, scan and other registers        230     138         69          23          -18.6 ps
top, total                           777     630         124         23
transposer, rd_data registers        1,661   124         23          1,461       -19.5 ps
transposer, scan SI pins             701     622         63          16          -40.3 ps
transposer, total                    2,410   761         95          1,501
lane, total                          727     384         52          291
===================================  ======  ==========  ==========  ==========  ============

No endpoint asked at SS alone but 53 in the transposer. At the top, 629 of
the 774 hold buffers that placement estimates asked for were not needed
once routed, and in the transposer and the lane 261 of 335 and 268 of 349
of those that global routes asked for. The SRAM clock lead, set to 50 ps at
SS, was 20 to 47 ps at FF, so the banks' 50 ps of hold at FF took the 408
buffers at their pins.

Every port of each level has a buffer, which sign-off's electrical check
asks for (a port that meets logic with no buffer between fails it). In the
transposer, 995 of the 1,024 read-data buffers had hold buffers behind
them. The clock trees held a buffer behind every clock gate: 491 of the
top's 885 tree buffers and 949 of the transposer's 1,038 are the single
buffer between an ``ICGx1`` gate and its registers.

The workload power at SS is given by part in the following table, from
sign-off's instance table of run 013 in mW. Leakage is its own row, so the
other rows of standard cells are internal and switching power.

===========================================  ======  ==========  ======
Part                                         Top     Transposer  Lane
===========================================  ======  ==========  ======
SRAMs, Liberty power                         23.2    0           3.6
SRAMs, power stated by the specification     48.0    0           8.0
partitions, their own runs                   69.7    -           -
clock network (tree, gates, SRAM taps)       2.7     2.2         1.7
registers                                    1.9     1.1         1.9
logic                                        0.7     0.5         0.7
buffers that layout added                    3.3     0.7         0.3
leakage of the standard cells                0.2     0.1         0.04
total                                        149.7   4.6         16.3
standard cells                               8.9     4.6         4.6
===========================================  ======  ==========  ======

The tile's 149.7 mW is the top's standard cells and banks plus four lanes
and the transposer at the power of their own sign-off runs. The standard
cells of all five partitions and the top take 31.9 mW of it.

2. Causes and fixes
-------------------

Each fix was judged at placement or at the route stage against the tables
above, and then through the whole flow. The trials are given in the
following table with the flow's own figures (setup at SS and hold at FF on
extracted routes, TT slew at the clock pins), as the top's own cells,
the transposer's and the lane's.

======  ======================================  ======  ======  ======  ==============  ==============
Trial   Change                                  Top     Trans.  Lane    Setup, ps       Hold, ps
======  ======================================  ======  ======  ======  ==============  ==============
013     release 1.1                             31,630  26,491  17,591  +34.8 top       +2.5 top
014a    no crosstalk cures (top only)           21,576  --      --      +42.5 top       +6.1 top
014b    014a without the placer's early         21,226  --      --      +31.5 top       +2.5 top
        repair at the top
014c    gates sized, trees on the clock         21,232  23,050  16,780  +76.2, +39.3,   +12.9, +10.2,
        roots, delay-cell read-data buffers,                            +37.5           +10.9
        hold on extracted routes, scan
        chains by gate, no early repair in
        the transposer
014d    014c with the SRAM lead set at FF       20,827  23,050  16,780  +82.4 top       +11.1 top
014e    014d with a final split of gates        20,823  22,988  16,900  +52.0, +37.7    +5.6, +5.3
        still over the slew target
014f    gates placed among their registers      20,316  22,738  16,880  +38.6, +39.4,   +8.3, +4.3,
                                                                        +38.5           +8.9
014g    014f with the lane's hold repaired      20,597  22,738  16,641  +41.6, +39.4,   +5.1, +4.3,
        on extracted routes (commit ee755ac)                            +39.0           +4.9
014h    014g with slew judged and repaired      20,431  22,844  16,743  +55.7, +52.5,   +5.7, +4.3,
        with scan_en free (commit 455e8ea)                              +25.9           +10.7
======  ======================================  ======  ======  ======  ==============  ==============

Crosstalk cures. The place-and-route tool buffers resets, block inputs and
wires over hardened blocks against crosstalk by default, which no limit of
sign-off asks for. That was most of the top's placement repair and all of
the route stage's 1,497 slew buffers (``RSZ-9972`` above). Turned off in a
placement hook (``tools/hooks/place.tcl``), the placer's early repair fell
from +40% to +10% of the top's cell area and the route stage added 2
buffers; the top fell by 10,054 cells with 7.7 ps more setup slack (014a).
Leaving out the placer's early repair as well (014b) saved 350 more cells
at the top but cost 11 ps of setup and doubled the clock spread, so the
top keeps it. The transposer leaves it out: there it saved 1,283 placed
cells (22,983 to 21,700), and setup repair after the tree recovered the
slack.

Long buses. With the cures gone, 3,243 of the top's 4,450 added buffers
stand on trees of 50 um and longer, 2,934 of them setup repair buffers on
M3, M5 and M6. Setup slack at the route stage is +38 to +82 ps, so these
are not over-built for timing. A recovery pass on global routes
(``repair_timing -recover_power 100``) removed 761 buffers but added almost
as many back in sizing, saved 16 cells and cost 18 ps, and was not taken.
No layer assignment was made: the buses already route mostly on M5 to M7
across the pair field, where the banks block only M1 to M4.

Clock gates and trees. The synthesized gates are ``ICGx1``, and the tree
builder put a buffer behind every one. The trees are now built on the
clock roots alone, every gate stands at the middle of its registers and is
sized from ``ICGx2`` to ``ICGx5`` for the 50 ps slew target, and the tree
is built again once the gates are sized so that it is balanced for their
delays. Four earlier forms failed: gates sized before the tree, where
their slew means nothing; a buffer behind the 33 largest gates, which the
builder did not count, so their registers came 26 ps late; trees of their
own for those gates, which the builder did not balance (latency up to
439 ps); and gates left where the placer put them and split when over the
target, where one output register kept 66.7 ps of slew at TT against
sign-off's 60 ps (sign-off's clocks check on trial 014c). Placed among its
registers, no gate of the lanes or the transposer needs a split, and the
top splits 18 (014f). The transposer's tree fell from 1,038 buffers to 100,
the lane's from 530 to 47, and the transposer's clock spread at FF from
16.7 ps to 9.4 ps.

SRAM clock lead. The lead is now set at FF, where the banks' hold binds.
On the tree of 014g every bank leads its registers by 38.6 to 62.8 ps at FF
and 56.9 to 112.6 ps at SS, and the hold buffers at bank pins fell from 408
to 7. On the older tree of 014d four banks kept 25 to 34 ps, and one
-12 ps, since the gates are hung by a first estimate of the tap's wire.
The lane's history macros take their clock from the tree's root buffer,
the earliest net within reach of them, which leads by only -10.7 to
11.6 ps at FF on the shallow tree of 014g, so their pins take 113 of the
lane's 224 hold buffers.

Hold. The top repairs hold only on the extracted routes of its ECO stage,
the partitions where placement estimates miss it and then on extracted
routes, every level with 2 ps in hand for sign-off's own extraction (the
flow and sign-off differed by at most 1.1 ps in run 013). The kit's delay
cells are free for hold repair alone. The transposer's read-data ports
arrive 15 ps after its mean clock at the earliest, and with a plain port
buffer most of them missed hold at FF by a few ps. Their port buffer is
now a delay cell (``HB2xp67``), which sign-off's port-buffer check takes
as a buffer (trial 014c passed sign-off's electrical check). Skewing the
top's return registers later was not used: the transposer's own sign-off
judges these inputs against its budget, not against the top. Scan chains
keep the flops behind one clock gate together, so few links join
registers clocked apart. The transposer's hold buffers fell from 2,410 to
66, the top's from 777 to 270 and the lane's from 727 to 224.

Port buffers. Every port of a level keeps one buffer, since sign-off's
electrical check asks for one at each port that switches. In the
transposer these are 1,024 read-data inputs (now delay cells that also
hold its 15 ps budget), 263 output-stream ports (each a register's output
through the netlist's inverter, driving the 5 fF budget load), 21 request
and handshake ports and 9 scan ports. None was removed.

3. Result of the last trial
---------------------------

Trial 014g, built from scratch by ``make all`` with the flow of commit
ee755ac, gives the following cells, against run 013. Trial 014h, whose
scan-enable trees meet the slew limit as sign-off reads it
(``runs/015-release-candidate.rst``), has 20,431, 22,844 and 16,743, and is
the layout of release 1.2.

==============  ========  ========  ==============  ==================
Level           Run 013   014g      Target          Utilization
==============  ========  ========  ==============  ==================
top, own cells  31,630    20,597    27,000          none set
transposer      26,491    22,738    23,500          50.7% (50% spec.)
lane            17,591    16,641    none            54.7% (54% spec.)
tile            128,485   109,899   about 121,000
==============  ========  ========  ==============  ==================

Both partitions keep the specification's utilization in their outlines,
so no outline changed. The hand-off checks of ``make handoff`` passed on
this build (abstract, netlist, three models, six SDCs), and so did
``ci-flow``, ``ci-floorplan``, ``ci-equiv`` and the lane's early sign-off.
The first release run of this flow is run 015.

4. Not done or open
-------------------

- Whether a hold buffer is needed is judged to first order, without timing
  again the loads that its removal frees. With the new flow the analysis
  still counts most of the ECO stage's hold buffers as not needed, since
  the ECO pads every end under its 2 ps margin by a whole buffer.
- The hanging of the SRAM clock gates costs each candidate net by a first
  estimate of the tap's wire, which left one bank at -12 ps on trial 014d.
- The lane's history macros lead by -10.7 to 11.6 ps at FF, and their pins
  take 113 hold buffers.
- No layer was assigned to the long buses, and the tool's own layer
  settings for single nets were not tried.

.. ============================================================================
.. 006-signoff.rst: every level to GDS and its whole sign-off
.. ============================================================================

Run 006: every level to GDS and sign-off
========================================

After run 005 the partition grids were strapped at 5.4 um, the scan
outputs gated with ``scan_en``, and the top's assertions removed. Every
level was then rebuilt by ``make final-LEVEL`` and ``make views-LEVEL``,
and each was signed off in turn, lane and transposer with ``--record``.
The flow's final figures are listed below (setup at SS, hold at FF).

==============  ========  =======  ======  ===========  ========
Level           WNS ps    Hold ps  Cells   Cell um2     SLVT
==============  ========  =======  ======  ===========  ========
lzd_lane        +24.3     +10.1    17,715  2,836.8      0.5%
lzd_transposer  +56.2     +2.0     27,336  4,990.1      0.1%
lzd_tile        +46.0     +10.0    34,679  4,435.2      6.5%
==============  ========  =======  ======  ===========  ========

The sign-off verdicts are given in the following table.

==============  ============  ========  =======  ========  ============================
Level           Verdict       Setup ns  Hold ns  IR drop   Open or failed
==============  ============  ========  =======  ========  ============================
lzd_lane        OPEN          +0.033    +0.010   0.29%     mutants (25 of 30, bar 26)
lzd_transposer  PASS          +0.051    +0.004   0.25%     none
lzd_tile        FAIL          +0.049    +0.011   2.01%     drc, electrical,
                                                           constrained, levels
==============  ============  ========  =======  ========  ============================

The strap change took the lane's drop from 0.93% to 0.29%, and the GDS of
each level now matches its database. The tile's first whole run failed
ir (``drop/VSS: 2.3038 % (at most 2.25), 14.5 mV at u_lane0``),
electrical (``port_buffers``: 264 ports meet a partition pin with no
buffer between), constrained (the twelve ``scan_out`` ports of the
partitions' chains are unconstrained, since the partitions' timing views
carry no arc to a gated scan output), drc and lvs (a GDS streamed before
the last database), and levels (the partitions' runs had judged an earlier
stream of the same layouts).

The tile was then streamed again and rebuilt in order by make, and a second
whole run passed ir (2.01% against 2.25%), lvs, gatesim, mutants, slack,
clocks and 19 other checks. It failed drc on two M4 rules that stock blocks
do not break (``rule/M4.S.2``, 8 markers, and ``rule/M4.W.3``, 680), the
port buffers and a slew of 0.332 ns against 0.32 on 39 scan-enable pins,
the unconstrained scan outputs, and levels, since make had streamed the
partitions' GDS again after their own runs. The sum of the worst drops of
the lane and the tile is 2.30% against 3% (``make ir-sum``). Each miss
stands in ``signoff/pending``. The own checks on these layouts are listed
below.

==================================  ============================================
Check                               Result
==================================  ============================================
flat timing, SS and FF, func and    setup +24.3 ps, hold +6.8 ps, pass
shift
bank table                          32 banks, read-path setup slack 162 ps or
                                    more, pass (``doc/bank_table.rst``)
read latency, RTL and netlist       6 cycles for all 32 banks, pass
four-state reset, RTL and netlist   control outputs known from the first edge
                                    after each reset, pass
scan shift, every level             2, 4 and 16 chains shift, pass
targets                             one channel of 71.6 um between lane 1 and
                                    the transposer, over 12 um, fail
==================================  ============================================

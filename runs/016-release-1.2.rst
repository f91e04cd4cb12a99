.. ============================================================================
.. 016-release-1.2.rst: closing sign-off and release bars of release 1.2
.. ============================================================================

Run 016: release 1.2
====================

Run 016 is one ``make -j 3 signoff`` of commit 81bf0c2 in a fresh clone
with an empty build folder and the lock folder beside it, on a machine
with 15 cores and 47 GB, outside CI, followed by ``signoff run --release``
at each level on the files that it built. The make target took 84 min,
about 15 of them in the five partition drop runs. Its layouts are those
of trial 014h, the same byte for byte (``runs/014-area-recovery.rst``),
and its flow is the one that ``runs/015-release-candidate.rst`` repaired.

1. Verdicts
-----------

The verdicts and the main figures of sign-off are given in the following
table.

==============  ====================  =======================  ========  ========  =======
Level           make signoff          --release                Setup SS  Hold FF   Cells
==============  ====================  =======================  ========  ========  =======
lzd_lane        PASS, 27 checks       PASS, 28 checks, 604 s   +31.0 ps  +10.0 ps  16,743
lzd_transposer  PASS, 26 checks       PASS, 27 checks, 965 s   +52.3 ps  +4.7 ps   22,844
lzd_tile        PASS, 30 checks       PASS, 31 checks, 1281 s  +57.3 ps  +10.0 ps  20,431
==============  ====================  =======================  ========  ========  =======

The release runs were made with ``-j 12``, one after the other. The lock
check compared the limits at every level and passed. Every own
check passed::

  lzd_tile func SS: PASS (0 faults)      (flat timing, +30.5 ps setup)
  lzd_tile func FF: PASS (0 faults)      (flat timing, +4.7 ps hold)
  LATENCY PASS                           (RTL and routed netlist, 6 cycles, every bank)
  bank table: PASS (32 banks)
  targets: PASS (0 faults)
  bump feed: PASS
  partition feed: PASS
  ir: PASS (0 faults)                    (sum at the M6 pins, 2.07%)
  sum VSS: lzd_tile 1.769 + u_lane0 0.717 = 2.486 of 3.00 (15.62 mV)
  ir: PASS (0 faults)                    (sum at the M7 vias)
  RESET X PASS                           (RTL and netlist, both resets and each alone)
  16 of 16 chains shift

2. Against release 1.1
----------------------

The figures of run 016 are given against run 013 in the following table.

======================================  ==============  ==============
Figure                                  Run 013         Run 016
======================================  ==============  ==============
top's own cells                         31,630          20,431
transposer cells                        26,491          22,844
lane cells                              17,591          16,743
tile cells                              128,485         110,247
top's hold buffers                      777             265
transposer's hold buffers               2,410           64
lane's hold buffers                     727             327
clock network cells, top, transposer,   1,473, 1,993,   918, 1,065,
lane (tree, gates, SRAM taps)           1,041           558
tile power at SS                        149.7 mW        147.3 mW
standard cells of all levels            31.9 mW         29.5 mW
top's standard cells                    8.9 mW          7.6 mW
transposer                              4.6 mW          4.3 mW
lane                                    16.3 mW         16.0 mW
utilization, lane and transposer        56.5%, 53.8%    55.2%, 50.8%
drop, tile at the bumps, VDD and VSS    1.55%, 1.79%    1.56%, 1.77%
drop, lane and transposer at M6 pins    0.26%, 0.47%    0.30%, 0.25%
drop, worst placement at the M7 vias    not measured    0.61% VDD,
                                                        0.72% VSS
sum from bump to cell, VDD and VSS      2.27% (worst)   2.17%, 2.49%
======================================  ==============  ==============

The SRAMs take most of the tile's power (71.2 mW for the banks with their
stated 1.5 mW each, 11.6 mW in each lane's history macros), so the
recovery of 2.4 mW is mostly in the standard cells: the top's added
buffers fell from 3.3 mW to 1.7 mW, while its clock network stayed at
2.7 mW, its registers rose from 1.9 to 2.1 mW and its logic from 0.7 to
1.1 mW as the clock and the cells moved. The counts of hold buffers and
clock cells come from ``make cell-causes`` on each build, the power split
from ``make power-parts`` on each sign-off.

3. Not run or open
------------------

- ``.ci/run`` in a clean clone of commit 1b70419, which holds this record,
  passed in 13 min 20 s with an empty home folder. It was not run on the
  later commits, which change only documents.
- The open items of run 014 (section 4) stand: the lane's SRAM lead,
  the first-order need of hold buffers, and no layer assignment of the
  bank field's buses.

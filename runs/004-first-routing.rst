.. ============================================================================
.. 004-first-routing.rst: first clock tree and routing of every level
.. ============================================================================

Run 004: first clock tree and routing
=====================================

The partitions were taken through clock tree, routing, fill and GDS with
``make final-LEVEL``, and their routed views written one corner a session,
then the tile on those views. The lane was still at 24 beats here. Slack is
from the flow's own final report, at SS for setup and FF for hold.

==============  ========  =========  ==========  ======
Level           WNS ps    TNS ps     Hold FF ps  Cells
==============  ========  =========  ==========  ======
lzd_lane        +22.1     0          +10.2       18,652
lzd_transposer  +49.1     0          +5.0        26,629
lzd_tile        -753.0    -46,533    +7.8        37,655
==============  ========  =========  ==========  ======

The tile's worst paths ran from the transposer's output registers to
``out_tdata``. A port buffer inside the transposer drove 56 fF with a slew
of 455 ps, and 70 fF of top wire followed it, because the tile's output
pins were spread along the south edge far beyond the transposer's own pins.
The tile's pin order and the placement of the transposer's output pins
were then matched, and the tile was routed again (run 006).

Flat timing on these layouts (``make flat-timing CHECKS_STAGE=final``)
also showed -1.0 ps of hold at FF at lane 1's inputs, since the lane had
been routed again after the tile. Run 006 rebuilds every level in order.

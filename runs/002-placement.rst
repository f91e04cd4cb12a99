.. ============================================================================
.. 002-placement.rst: first placement of every level
.. ============================================================================

Run 002: first placement
========================

Every level was floorplanned and placed at commit 802d4ed with the
netlists of run 001, through ``make place-LEVEL``. Slack is at SS with 5%
derates and 30 ps uncertainty on ideal clocks. The tile was placed on the
partitions' placement-stage abstracts.

==============  ==================  ===========  ========  =======  ======
Level           Die um              Utilization  WNS ps    TNS ps   Cells
==============  ==================  ===========  ========  =======  ======
lzd_lane        118.80 x 70.74      53.8%        +46.3     0        16,197
lzd_transposer  80.14 x 118.80      49.4%        +84.9     0        21,770
lzd_tile        L, 380.16 x 372.60  15.3%        +77.9     0        30,896
==============  ==================  ===========  ========  =======  ======

The worst lane path ran from the copy unit's select-and-rotate register to
its output stage register, and the next from the parser's beat count to
its remaining-bytes register. The transposer's worst ran from
``out_tready`` into the scheduler, and the tile's from the transposer's
output to ``out_tdata``. Every level met the issue's bound of -50 ps, so no
RTL change followed. The tile's own cells fill only 15% of the top area,
since the outline is set by packing sixteen bank-pair tiles, not by area.

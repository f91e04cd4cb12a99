.. ============================================================================
.. runs.rst: table of the layout and sign-off runs
.. ============================================================================

Runs
====

Every run that decided something is listed below, with its record where
it has one. Setup slack (WNS, TNS) is at SS and hold at FF, both from the
flow's own reports unless the stage is sign-off. Overflow is the global
router's after its last pass, and DRC counts the detailed router's
violations.

=====  ========  ==============  =========  ========  ========  =======  ========  ===  ==========================
Run    Commit    Level           Stage      WNS ps    TNS ps    Hold ps  Overflow  DRC  Area um2, cells
=====  ========  ==============  =========  ========  ========  =======  ========  ===  ==========================
001    305a67f   all             synthesis  (ideal)                                     see record
002    802d4ed   lzd_lane        place      +46.3     0                                 16,197 cells
002    802d4ed   lzd_transposer  place      +84.9     0                                 21,770 cells
002    802d4ed   lzd_tile        place      +77.9     0                                 30,896 cells
003    207543e   lzd_lane        place      +79.1     0                                 16,929 cells, 24 beats
004    6f26336   lzd_lane        final      +22.1     0         +10.2                   18,652 cells, 24 beats
004    6f26336   lzd_transposer  final      +49.1     0         +5.0                    26,629 cells
004    6f26336   lzd_tile        final      -753.0    -46,533   +7.8                    37,655 cells
005    8c8a5f9   lzd_lane        sign-off   +33.2               +9.8                0   FAIL: ir, gatesim, GDS
006    7004a2b   lzd_lane        final      +24.3     0         +10.1     5         0   2,836.8, 17,715 cells
006    7004a2b   lzd_transposer  final      +56.2     0         +2.0      0         0   4,990.1, 27,336 cells
006    7004a2b   lzd_tile        final      +46.0     0         +10.0     3         0   4,435.2, 34,679 cells
006    7004a2b   lzd_transposer  sign-off   +51.0               +4.1                0   SIGNOFF PASS
006    7004a2b   lzd_lane        sign-off   +33.2               +9.8                0   SIGNOFF OPEN: mutants
006    7004a2b   lzd_tile        sign-off   +48.5               +10.9               0   FAIL: drc, electrical,
                                                                                        constrained, levels
007    f20d300   lzd_lane        place      +46.4     0                                 16,319 cells, clean CI
009    920dd1a   lzd_lane        route      +24.7     0         +9.4      2         0   2,811.8, 17,583 cells
009    920dd1a   lzd_transposer  route      +23.6     0         +6.3      1         0   4,889.1, 26,462 cells
=====  ========  ==============  =========  ========  ========  =======  ========  ===  ==========================

Records: ``001-first-synthesis.rst``, ``002-placement.rst``,
``003-input-depth.rst``, ``004-first-routing.rst``,
``005-lane-signoff.rst`` and ``006-signoff.rst``. The pictures
``lzd_lane.png``, ``lzd_transposer.png`` and ``lzd_tile.png`` are of the
routed layouts, drawn by ``make picture-final-LEVEL``. The partitions'
are those of run 006. The tile's was drawn from its rebuild after the
scan-enable repair of the commit that follows run 006, which reached
+59.2 ps at SS and +9.8 ps of hold at FF in the flow's report and has had
no whole sign-off run.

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
010    7032a88   lzd_lane        route      +26.0     0         +9.4                0   17,577 cells, M4 markers 0
011    9671b73   lzd_tile        place      +87.3     0                                 pairs above the transposer
011    9671b73   lzd_tile        route      +45.6     0         +7.6      0         0   34,124 cells
011    502ecad   lzd_tile        final      +32.2     0         +8.8      0         0   34,401 cells, hold in ECO
012    b123a61   lzd_lane        sign-off   +19.2               +8.1                0   SIGNOFF OPEN: mutants
012    b123a61   lzd_transposer  sign-off   +20.0               +6.8                0   SIGNOFF PASS
012    d47c49f   lzd_tile        sign-off   +26.2               +3.7                0   FAIL: crossings, ir
012    7cc727d   lzd_lane        sign-off   +19.2               +8.1                0   SIGNOFF OPEN: mutants
012    7cc727d   lzd_transposer  sign-off   +20.0               +6.8                0   SIGNOFF PASS, 4,890.6
012    7cc727d   lzd_tile        sign-off   +28.3               +3.6                0   SIGNOFF OPEN: levels,
                                                                                        31,630 cells
013    9b16c81   lzd_lane        sign-off   +19.2               +8.1                0   SIGNOFF PASS, release PASS
013    9b16c81   lzd_transposer  sign-off   +20.0               +6.8                0   SIGNOFF PASS, release PASS
013    9b16c81   lzd_tile        sign-off   +28.3               +3.6                0   SIGNOFF PASS, release PASS
014a   249780a+  lzd_tile        eco        +42.5     0         +6.1                0   21,576 cells, no crosstalk cures
014g   ee755ac   lzd_lane        final      +39.0     0         +4.9                0   16,641 cells
014g   ee755ac   lzd_transposer  final      +39.4     0         +4.3                0   22,738 cells
014g   ee755ac   lzd_tile        final      +41.6     0         +5.1                0   20,597 cells
015    9ff6645   lzd_lane        sign-off   +48.3               +4.4                0   SIGNOFF PASS
015    9ff6645   lzd_transposer  sign-off   +41.1               +3.7                0   FAIL: electrical (slew)
015    9ff6645   lzd_tile        sign-off   +40.8               +5.4                0   FAIL: electrical, levels
014h   455e8ea   lzd_lane        final      +25.9     0         +10.7               0   16,743 cells
014h   455e8ea   lzd_transposer  final      +52.5     0         +4.3                0   22,844 cells
014h   455e8ea   lzd_tile        final      +55.7     0         +5.7                0   20,431 cells
016    81bf0c2   lzd_lane        sign-off   +31.0               +10.0               0   SIGNOFF PASS, release PASS
016    81bf0c2   lzd_transposer  sign-off   +52.3               +4.7                0   SIGNOFF PASS, release PASS
016    81bf0c2   lzd_tile        sign-off   +57.3               +10.0               0   SIGNOFF PASS, release PASS
017    1634304   lzd_lane        sign-off   +38.4               +7.9                0   SIGNOFF PASS, release PASS,
                                                                                        16,650 cells, 114 spares
017    1634304   lzd_transposer  sign-off   +50.4               +6.9                0   SIGNOFF PASS, release PASS,
                                                                                        23,372 cells, 152 spares
017    1634304   lzd_tile        sign-off   +62.4               +8.6                0   SIGNOFF PASS, release PASS,
                                                                                        21,209 cells, 418 spares
018    b8a7b9d   lzd_lane        sign-off   +38.4               +7.9                0   SIGNOFF PASS, release PASS
018    b8a7b9d   lzd_transposer  sign-off   +50.4               +6.9                0   SIGNOFF PASS, release PASS
018    b8a7b9d   lzd_tile        sign-off   +61.1               +9.5                0   SIGNOFF PASS, release PASS, metal-only change,
                                                                                        51 spares used, 103 nets
019    f707f28   lzd_lane        final      +23.4     0         +5.5      4         0   2,759.8, 16,755 cells
019    f707f28   lzd_transposer  final      +45.2     0         +8.7      1         0   4,633.9, 23,237 cells
019    f707f28   lzd_tile        final      +74.2     0         +5.2      4        308  3,192.6, 20,703 cells, notch
                                                                                        markers
019    f707f28   lzd_lane        sign-off   +31.3               +4.7                0   SIGNOFF PASS, release PASS,
                                                                                        SLVT 0.9%
019    f707f28   lzd_transposer  sign-off   +48.3               +8.8                0   SIGNOFF PASS, release PASS,
                                                                                        SLVT 0.7%
019    f707f28   lzd_tile        sign-off   +56.3               +3.5                0   SIGNOFF PASS, release PASS,
                                                                                        SLVT 0.7%, revision 2 from RTL
020    f707f28   lzd_lane        sign-off   -59.7               +4.7                    release 1.5 at 909 ps, trial a,
                                                                                        timing only, 231 ends fail
020    f707f28   lzd_transposer  sign-off   -42.7               +8.8                    trial a, 55 ends fail
020    f707f28   lzd_tile        sign-off   -34.7               +3.5                    trial a, 1 end fails
020    1877537   lzd_tile        sign-off   +17.3               +9.8                    trial j, timing only, flat +18.3
                                                                                        and +4.7
020    aa1dbb1   lzd_lane        final      +23.1     0         +7.6     1         0    2,764.4, 16,628 cells
020    aa1dbb1   lzd_transposer  final      +17.9     0         +5.7     1         0    4,673.1, 23,438 cells
020    aa1dbb1   lzd_tile        final      +12.7     0         +8.2     2         0    3,215.3, 20,805 cells
020    aa1dbb1   lzd_lane        sign-off   +30.2               +6.8               0    SIGNOFF FAIL: bench, gatesim,
                                                                                        coverage, mutants, SLVT 1.2%
020    aa1dbb1   lzd_transposer  sign-off   +21.9               +1.6               0    SIGNOFF FAIL: the same four,
                                                                                        SLVT 2.4%
020    aa1dbb1   lzd_tile        sign-off   +17.3               +9.8               0    SIGNOFF FAIL: the same four and
                                                                                        levels, SLVT 3.3%, 909 ps
021    692e027   lzd_lane        sign-off   +30.2               +6.8               0    SIGNOFF OPEN, tb/pending
021    692e027   lzd_transposer  sign-off   +21.9               +1.6               0    SIGNOFF OPEN
021    692e027   lzd_tile        sign-off   +17.3               +9.8               0    SIGNOFF OPEN, levels open
022    cca3f03   lzd_lane        sign-off   +30.2               +6.8               0    SIGNOFF PASS, release PASS
022    cca3f03   lzd_transposer  sign-off   +21.9               +1.6               0    SIGNOFF PASS, release PASS
022    cca3f03   lzd_tile        sign-off   +17.3               +9.8               0    SIGNOFF PASS, release PASS
=====  ========  ==============  =========  ========  ========  =======  ========  ===  ==========================

Records: ``001-first-synthesis.rst``, ``002-placement.rst``,
``003-input-depth.rst``, ``004-first-routing.rst``,
``005-lane-signoff.rst``, ``006-signoff.rst``,
``007-build-by-content.rst``, ``009-hold-budgets.rst``,
``010-tile-drc.rst``, ``011-southwest-quarter.rst``,
``012-closing-signoff.rst``, ``013-release-1.1.rst``,
``014-area-recovery.rst``, ``015-release-candidate.rst``,
``016-release-1.2.rst``, ``017-release-1.3.rst``,
``018-release-1.4.rst``, ``019-release-1.5.rst``,
``020-release-1.6.rst``, ``021-open-items.rst`` and
``022-release-1.6.rst``. Trial 014a ran on
uncommitted changes after commit 249780a. The pictures
``lzd_lane.png``, ``lzd_transposer.png`` and ``lzd_tile.png`` are of the
routed layouts of run 020, drawn from a working build whose DEFs are the
same as run 020's, byte for byte, and run 022's layouts hold the same
base fingerprints. They were drawn by
``make picture-final-LEVEL`` and reduced to 480 pixels and 256 colours
with ImageMagick's ``convert``.

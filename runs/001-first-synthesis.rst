.. ============================================================================
.. 001-first-synthesis.rst: first synthesis of every level
.. ============================================================================

Run 001: first synthesis
========================

All three levels were synthesized at full size at the slow corner, with
the RTL of commits 22c15ed (lane, transposer) and 305a67f (top), through
``make synth-LEVEL``. The counts below are from ``build/synth/runs.tsv``.

==============  ========  ========  =========  ===============  ===========
Level           Cells     Plan      Area um2   Ideal slack ps   SLVT share
==============  ========  ========  =========  ===============  ===========
lzd_lane        14,954    18,000    4,522      -45              5.4%
lzd_transposer  19,397    20,000    3,745      -48              1.8%
lzd_tile (own)  15,951    16,000    24,439     +91              0.2%
==============  ========  ========  =========  ===============  ===========

The lane was 14,459 cells at its very first synthesis and 14,954 with the
final settings (registers kept by name). A count of the lane at each input
buffer depth gave about 134 cells a beat (71 flip-flops, 29 um2), as the
following table shows.

==========  ======  ======  ======  ======  ======
IN_DEPTH    8       12      16      20      24
==========  ======  ======  ======  ======  ======
Cells       13,664  14,020  14,954  15,332  15,684
==========  ======  ======  ======  ======  ======

No depth in the accepted range reaches 18,000, and 24 comes nearest. Run
003 records why the depth stayed at 16. The ideal-clock slack ranks long
paths only. The lane's worst were in the parser (pointer to match offset,
up to 25 logic levels) and the write port, the transposer's from
``out_tready`` into the scheduler, and all met once placed (run 002).

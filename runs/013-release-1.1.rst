.. ============================================================================
.. 013-release-1.1.rst: closing sign-off and release bars of release 1.1
.. ============================================================================

Run 013: release 1.1
====================

Run 013 is one ``make -j 3 signoff`` of commit 9b16c81 in a fresh clone
with an empty build folder, on a machine with 15 cores and 47 GB, outside
CI, followed by ``signoff run --release`` at each level on the files that it
built. The clone had the lock folder beside it, so sign-off's ``lock``
check compared the limits at every level and passed. The make target took
63 min 4 s.

Changes since run 012
---------------------

Run 012 (commit 7cc727d) left the lane SIGNOFF OPEN on its mutant bar, 25
of 30 caught against a bar of 26, and the tile's levels check read that
verdict. Two survivors, 20 and 28, changed what the lane does at its own
ports and at its history macros without any check holding it there. The
interface gave ``slot_done`` as "in the same cycle as the block's last word,
or later", and the plan said that every far match reads two history words.
The following changes were made, none of them to the design.

==========  ==========================================================================
Commit      Change
==========  ==========================================================================
174e0e1     one definition of ``slot_done``'s cycle in interface section 8.1,
            asserted in the top for all four lanes (catches mutant 28)
21990af     plan section 4.1 gives a far chunk's one or two words; the history
            macro's model reports each read, and the testbench checks it against
            the chunks that it decodes from the lane's packets (catches mutant 20)
b56e977     the tile's drop is fed at the chip's bumps (five points on a 16 um
            pad, one bump of each rail every 50 um on each M9 strap)
85c9473     ``make signoff`` holds the committed bump feed to the routed straps
5857f51     hand-off SDCs with every value resolved, one a mode and corner, each
            checked endpoint by endpoint against the sign-off SDC
02fab36     the timing models' margin by interface and corner
==========  ==========================================================================

Synthesis leaves the new assertion out, and the synthesized netlist of every
level is the same, byte for byte, as in run 012. So is the routed DEF of
every level. The GDS files differ only in their time stamps.

Results
-------

The verdicts are given in the following table. The timing, power and cell
figures are those of run 012.

==============  ============  ========  =======  =======  ==========================
Level           Verdict       Setup ps  Hold ps  IR drop  Release bars
==============  ============  ========  =======  =======  ==========================
lzd_lane        SIGNOFF PASS  +19.2     +8.1     0.26%    SIGNOFF PASS
lzd_transposer  SIGNOFF PASS  +20.0     +6.8     0.47%    SIGNOFF PASS
lzd_tile        SIGNOFF PASS  +28.3     +3.6     1.79%    SIGNOFF PASS
==============  ============  ========  =======  =======  ==========================

The last lines of the three sign-off runs of ``make signoff`` and of the
three release runs read as follows.

::

    SIGNOFF PASS lzd_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS lzd_transposer: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS lzd_tile: 30 passed; not applicable: frozen, antenna, faults, record

    SIGNOFF PASS lzd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS lzd_transposer: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS lzd_tile: 31 passed; not applicable: frozen, antenna, faults

The lane's mutant check read as follows.

::

    PASS  mutants      2 of 2 items passed, 735 s
        note: survivor 0 (all): rtl/lane/lzd_lane_parser.sv:517: u_parser.entry_offset_seen stuck at 0
        note: survivor 25 (all): rtl/lane/lzd_lane_parser.sv:286: the arm 'LITERAL: begin' is never taken, ...
        note: survivor 26 (all): rtl/lane/lzd_lane_parser.sv:198: bit 0 of a constant inverted in ...
        note: survivor 100 (control): rtl/lane/lzd_lane_copy.sv:256: u_copy.advance stuck at 1 ...

Mutant 20 was caught in ``replicate`` and mutant 28 in ``sizes``. The figures
that changed are given in the following table.

=================================  =============  =============
Figure                             Run 012        Run 013
=================================  =============  =============
lane mutants, all modules          25 of 30       27 of 30
lane mutants, control              19 of 20       19 of 20
tile IR drop, sign-off's feed      1.35% (M9      1.79% (bumps)
                                   straps)
summed drop, worst partition       1.82%          2.27%
hand-off SDC checks                none           6 of 6 pass
=================================  =============  =============

The own checks passed: flat timing of all levels (+24.7 ps setup at SS,
+3.7 ps hold at FF, in both modes), read latency of 6 cycles for every bank
in RTL and in the routed netlists, the bank table, the targets (widest
channel 10.0 um, utilization 56.5% and 53.8%, SLVT 0.6%, 1.2% and 5.5%), the
bump feed, the summed drop (0.47% + 1.79% = 2.27% of 3%), the four-state
reset runs of RTL and netlist and the scan shift of all 16 chains. ``make
handoff`` passed its 11 checks (abstract, netlist, three models, six SDCs).

What was not checked
--------------------

The drop along a partition's M6 straps between the top's M7 straps is in
neither level's figure, since a partition is judged with its M6 pins as
ideal sources. The plan's arithmetic (section 6.2) puts it at 1.65 mV
(0.26%), which brings the sum to 2.53% of 3%. It was not measured. Bump rows
other than the stated ones and the row 25 um higher (2.09%, by hand on run
012's layout) were not run. Control survivor 100 and survivors 0, 25 and 26
keep the reasons of ``tb/README.rst`` section 8.

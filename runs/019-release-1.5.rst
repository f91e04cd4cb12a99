.. ============================================================================
.. 019-release-1.5.rst: revision 2 built from its RTL, release 1.5
.. ============================================================================

Run 019: release 1.5
====================

Release 1.5 is revision 2 of the tile built from its own RTL on a new
base. The ``ERR_STATUS`` register and ``ID`` 0x4C5A4432, which release
1.4 made in metal alone, are ordinary registers of the ring node
(commit 0644580), and every level is synthesized, placed and routed again
at the specification's targets, with the spare plan of doc/plan.rst,
section 5.5, in full. Run 019 is one ``make -j 3 signoff`` of the release
commit in a fresh clone with an empty build folder and the lock folder
beside it, followed by ``signoff run --release`` at each level, one after
the other with ``-j 8``, on the files that it built.

The make target ran from 08:14 to 10:18 UTC (124 min) and gave SIGNOFF
PASS at every level, with the lock check, and every own check passed:
flat timing, read latency on RTL and netlists, bank table, targets, bump
feed, both drop sums, the partitions' drop fed at the top's straps,
four-state reset, the probe testbench of ``ERR_STATUS``, the base
fingerprint, scan shift at every level and the sign-off figures. The
run's driver was stopped after the three sign-off runs, so that the
release bars could start while the own checks finished, and make's exit
code was not kept; the log holds no failed step. The release bars ran
one level after the other with ``-j 8`` from 10:07 to 11:27 on the same
files, and passed at every level. The
verdicts are given in the following table, with each level's worst slack
and routed cells.

==============  ================  ========================  ========  ========  =======
Level           make signoff      --release                 Setup SS  Hold FF   Cells
==============  ================  ========================  ========  ========  =======
lzd_lane        PASS, 27 checks   PASS, 28 checks, 1225 s   +31.3 ps  +4.7 ps   16,755
lzd_transposer  PASS, 26 checks   PASS, 27 checks, 1537 s   +48.3 ps  +8.8 ps   23,237
lzd_tile        PASS, 30 checks   PASS, 31 checks, 2058 s   +56.3 ps  +3.5 ps   20,703
==============  ================  ========================  ========  ========  =======

The tile has one check fewer than run 018's changed tile, since no change
is selected and its configuration freezes nothing. Flat timing gave
+31.2 ps of setup at SS and +3.3 ps of hold at FF, the latter across the
transposer's boundary (tile's own paths +4.8 ps). The tile's drop is 2.21%
at VDD and 1.77% at VSS, and the sums with the partitions fed at the top's
M7 vias are 2.81% at VDD (over lanes 2 and 3) and 2.49% at VSS. CI
(``.ci/run`` in a clean clone of commit 025a439, with an empty home)
passed in 15 min 39 s beside this run, at a lower priority. Later commits
change documents and the records of this run only.

1. Causes traced before the base
--------------------------------

Release 1.4's review left five figures without a cause. Each was traced
on layout trials of revision 2 before the base was built, and the fix
went into the flow of the release commit. The trials named below ran in
build folders of their own, from the commits given, and are not rows of
the run table.

1.1 SLVT share
~~~~~~~~~~~~~~

The lane's SLVT share at sign-off rose from 0.7% in run 016 to 6.2% in
runs 017 and 018, and the top's from 0.9% to 1.9%. The flow now writes
the threshold counts after every sizing step (``vt:`` lines in the stage
logs), and the counts by step of the lane are given in the following
table, in SLVT cells. Release 1.2's flow was rerun on run 016's netlists
and gave run 016's cells exactly.

===========================  ======  ======  =========  ========  =========  ======
Flow                         Synth.  Place   After the  Tree      Repair on  Final
                                     repair  tree       repair    routes
===========================  ======  ======  =========  ========  =========  ======
release 1.2 (run 016)        801     383     409        215       121        121
release 1.3 (runs 017, 018)  801     162     162        651       1,031      1,031
release 1.5 flow, trial      801     162     162        155       114        114
===========================  ======  ======  =========  ========  =========  ======

The steps that differ are the setup repair after the clock tree and the
one on global routes. The repair sizes every cell at once and prices a
percent of period against a percent of area and power. Near its target
the price of period rises far above that of power, and an SLVT cell has
the area of its RVT twin, so a repair that starts close to its target
swaps cells on paths that already met to SLVT. The spares gave the lane's
tree 62 cells instead of 47, and its clock ran 49 ps later at SS, so the
repair after the tree started 10 ps nearer its target and the one on
global routes with 18 failing ends at -22.6 ps, where release 1.2's had
+34.8 ps in hand. Release 1.2's repairs worked where power still counted
and took SLVT back.

From the clock tree on, the flow now prices power as area (a hook of the
place-and-route tool, ``tools/hooks/repair.tcl``), and the top's setup
repairs after the tree change the cells of failing paths alone
(``repair_few_cells`` in ``flow/lzd_tile.tcl``), since its worst end,
``scan_out[8]`` from the transposer's ``scan_out[0]``, stays near its
target through every stage. The fix is commit e5546c6 with the hook of
commit 66e46ff. A separate power recovery after the repair was tried and
left the lane at 2.5%.

1.2 Transposer clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The transposer's tree had 110 cells in every stage summary of run 016
and 144 in run 017. Run 017's record gave 67 for run 016, which no report
of run 016 holds, and is corrected. Every register on the clock root sits
behind a last level of small leaf buffers, which stands in for a clock
gate's delay. A spare flip-flop among gated registers therefore got a leaf
buffer of its own: 13 of the transposer's 16, nine of them BUFx24, which
drew 79 uW at SS. With the spare flip-flops taken off the clock of run
017's placement, the tree had 99 cells. The lane had one such buffer, and
the top none, since its root registers lie everywhere.

Each group's two flip-flops are now placed abutting, beside the nearest
register on the clock root within 25 um of the group's site and nearer
to it than to any other group's site (commit 801b547; the top keeps its
flip-flops at their sites). Six of the transposer's eight groups have no
root register within that reach, and drawing their flip-flops farther
would give up the spread of the groups, so they keep leaves of their own.
A tap buffer per group on the nearest tree net, made in the clock tree
stage, was tried on run 017's placement and gave 99 tree cells and 6 taps,
and was not taken into the release. The clock power of the spare
flip-flops, from the sign-off power check's cells on the workload (lane
and transposer) and an own timing session with the clock toggling (top),
is given in the following table, in uW: their clock pins, the buffers that
serve spares alone, and their share of shared leaves.

==========  ========================  ========================
Level       Release 1.3 placement     Trial of commit 801b547
==========  ========================  ========================
lane        11.5 + 4.2 + 3.3 = 19.0   11.5 + 0 + 5.3 = 16.8
transposer  15.6 + 79.1 + 0.5 = 95.2  15.3 + 20.6 + 2.3 = 38.3
top         38.3 + 0 + 15.3 = 53.6    38.3 + 0 + 16.8 = 55.1
==========  ========================  ========================

The tree builder's cell count moves by 10 to 20 cells with a few dozen
sinks more or less, so buffers that serve spares alone are the measure,
not the total.

1.3 Flat hold
~~~~~~~~~~~~~

Flat hold at FF read +1.7 ps in run 017 and +1.8 ps in run 018, against
+8.6 and +9.5 ps at the tile's own sign-off. The worst flat paths were
tile inputs, for example ``scan_in[13]`` to
``g_pair[3].u_pair.bank_row[5]/SI``. Their data delay and capture clock
were the same in both analyses, but they launched 12.9 ps earlier in the
flat run (255.2 against 268.1 ps). Port budgets count from the register
nearest the mean clock arrival. The flat run took that mean over every
register, the partitions' earlier flip-flops included (274.3 ps), while
the tile's own analysis, with the partitions as timing models, took it
over the tile's 4,669 registers (288.4 ps). Neither the parasitics nor
the views were the cause: the views are written one corner a session from
an SDC without driving cells, and each corner's SPEF is read for its
corner. The flat script now sets the port reference from the tile's own
registers, and lists and judges the tile's own paths beside each
boundary and each partition's inside (commit 7d8ff64). On run 018's files
the flat hold then reads +8.0 ps (tile's own +9.5 ps, as its sign-off).

1.4 Hand-off figures
~~~~~~~~~~~~~~~~~~~~

The figures of the integration notes' sections 4 and 6 had been typed
from run 016's reports. ``make handoff`` now writes them into
``build/handoff/figures/`` from the released views, netlist, parasitics
and SDCs (clock insertion, model pins, port margins, reference registers,
SDC and model checks, the flat hand-off analysis and the pin tables), and
``make signoff-figures`` writes those that come from sign-off's reports
and the partition budgets. Each file names its run, commit and inputs.
Measured on release 1.4's views, the clock insertion at SS was a mean of
476.2 ps against 412.9 ps in run 016, a rise that release 1.3's final
report already held (476.1 ps).

1.5 Layers of release 1.4's change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 018's record said that the change altered M1 to M7. Both DEFs hold
no M1 wire or patch, and every M1 item in their routes is a V1 via on a
pin. A layer XOR of the flattened GDS is empty on M1 and V0. The report
filed each route statement under its first layer, so a via onto an M1 pin
counted as M1. ``eco/wire_layers.py`` now counts wires on their metal and
vias on their cut layer, and the change stage allows M2 to M7 and V1 to
V6 only. Run 018's record, the README and the integration notes are
corrected. The masks that a change on the new base needs are given in
doc/plan.rst, section 5.6.

2. Revision 2 in the RTL of record
----------------------------------

Commit 0644580 took release 1.4's patch into ``rtl/top/lzd_ring_node.sv``
and the bench of record, so the four ``ERR_STATUS`` bits are ordinary
registers of the ring node, synthesized with the rest, and every check
of the patched bench, the read in the first ring cycle after a core reset
included, is a check of the bench. ``eco/err_status.patch`` and
``eco/err_status.tcl`` are retired, since they fit only release 1.3's
base, and release 1.4 is built from its own commit. The bench gained the
following checks for release 1.5, and kept every run, case and check that
it had.

=========================  ==================  ============================================
Check                      Where               Seen to fail on
=========================  ==================  ============================================
set wins over a clear at   probe testbench     a node in which a clear wins: lane 1's bit
the register's own edge,   (make               cleared at the edge of its event
with a count of such       check-status)
edges (4 with the default
seed)
set at a saturated         probe testbench,    a node that sets no bit at a saturated
``ERRORS_N``               by a deposit of     counter (0xC, want 0xD), counters that wrap
                           0xFFFF_FFFE
ring reset across an       ``reset_ring``,     a repeated response, a ring reset that sets,
``ERR_STATUS`` write       last phase          clears or resets counters (35, 8, 9, 8 errors)
counter clear at S+1       ``malformed``,      a clear at S with the event counted (2
                           race sweep          errors); a clear at S with it not counted
                                               passes, which no port check tells apart
every address read again   ``ring``            an address decoded as ``SCRATCH`` (mutant 18)
with ``SCRATCH`` set
=========================  ==================  ============================================

Sign-off's bench may not reach inside the design, and mutants are run on a
flattened netlist without internal names, so the two checks at the
register itself stand in ``tb/lzd_status_tb.sv``, which wraps the bench of
record, and ``make check-status`` runs them in Verilator and the four-state
simulator among the own checks of ``make signoff``.

The tile's mutant draw is taken over the top's own logic: the lane and
transposer modules, whose own configurations draw them and run the same
bench on every copy, are kept out of it (``[[mutants.keep]]`` in
``signoff/lzd_tile.toml``). The default draw over every module placed no
mutant on the new lines. Two mutants of the new draw fell on them, both
caught: 29 (``lzd_ring_node.sv`` line 287, bit 1 of ``~error_clear``
inverted) by ``malformed``, which read 0xD for 0xF, and 98 (line 78,
``in_addr == ADDR_ERR_STATUS`` stuck at 0) by ``ring``, which found the
``ERR_STATUS`` read answered in 1 ring cycle against ``BLOCKS_0``'s 6.
Mutant 12 (``ERRORS_1``'s saturation flag stuck at 0) survives the bench
of record, which cannot saturate a counter, and fails the probe testbench.

A design review of revision 2 is section 5 of ``doc/design_review.rst``
(F13 to F16). It found no fault in the register's RTL or the model, and
two in the specification, now fixed there: the counter clear of
``CONTROL[1]`` acts one core edge after the serving edge (F13, low), and
a ring reset can drop the response of a core-register write that was made
(F14, medium), whose outcome the interface now leaves free, with the ring
master's rule for a lost ``ERR_STATUS`` write.

3. Base
-------

Every level was synthesized again from revision 2's RTL at the
specification's targets, with the outline, pins, macros, power grid,
budgets and limits of release 1.4. The spare plan of doc/plan.rst,
section 5.5, stands in full: 6 groups in each lane (114 cells), 8 in the
transposer (152) and 22 at the top (418), of which 8 by the ring node and
4 by the slot control, so the 51 spares that release 1.4 rewired are
spares again. The base fingerprints in ``signoff/base/`` were written by
``make base-record`` from a working build of the release's flow, and the
clean clone of run 019 built the same DEFs, byte for byte, and passed
``make check-base``::

  base: PASS, build/pnr/lzd_lane/6_final.def holds the base of signoff/base/lzd_lane.base.txt (95308 components)
  base: PASS, build/pnr/lzd_transposer/6_final.def holds the base of signoff/base/lzd_transposer.base.txt (179990 components)
  base: PASS, build/pnr/lzd_tile/6_final.def holds the base of signoff/base/lzd_tile.base.txt (838403 components)

The layout figures of the flow's own final reports are given in the
following table, at SS for setup and FF for hold. The global router left
4, 1 and 4 tracks of overflow, and the detailed router's 308 markers at
the top lie between the lane input pins and the notch, as in every run
since run 010; sign-off's DRC passed.

==============  ======  ========  ========  ========  ==========  ======
Level           Cells   Area um2  Setup ps  Hold ps   Tree cells  SLVT
==============  ======  ========  ========  ========  ==========  ======
lzd_lane        16,755  2,759.8   +23.4     +5.5      57          0.9%
lzd_transposer  23,237  4,633.9   +45.2     +8.7      118         0.7%
lzd_tile        20,703  3,192.6   +74.2     +5.2      295         0.7%
==============  ======  ========  ========  ========  ==========  ======

4. Figures
----------

The sign-off figures of release 1.5 are given against release 1.4's in
the following table. Power and leakage are at SS on the detector
workload, and the tile's power counts the partitions from their own runs.
Figures through the SRAM macros are estimates, since their views are
typical only.

=================================  ====================  ====================
Figure                             Run 018 (1.4)         Run 019 (1.5)
=================================  ====================  ====================
setup, lane, transposer, tile      +38.4, +50.4, +61.1   +31.3, +48.3, +56.3
hold, lane, transposer, tile       +7.9, +6.9, +9.5      +4.7, +8.8, +3.5
flat setup, flat hold              +34.9, +1.8           +31.2, +3.3
cells, lane, transposer, top       16,650, 23,372,       16,755, 23,237,
                                   21,209                20,703
SLVT, lane, transposer, top        6.2, 0.7, 1.9%        0.9, 0.7, 0.7%
power, lane, transposer, tile mW   16.117, 4.575,        16.085, 4.433,
                                   147.804               147.380
leakage, lane, transposer, top mW  1.138, 0.076, 4.203   1.078, 0.073, 4.185
clock power, lane, transposer,     1.483, 2.264, 2.736   1.540, 2.144, 2.664
top mW
drop, tile, VDD and VSS            1.67, 1.85%           2.21, 1.77%
drop, lane, transposer             0.40, 0.30%           0.33, 0.27%
mutants, lane, transposer, tile    27/30 20/20, 29/30    27/30 20/20, 29/30
                                   19/20, 29/30 17/20    19/20, 26/30 15/20
=================================  ====================  ====================

The worst hold path of the tile is the ``out_tready`` input into the
transposer, +3.5 ps at FF: the port's budget counts from the tile's
register nearest the mean arrival (``g_pair[6].u_pair.bank_data[61]``,
223.9 ps), the transposer's clock pin is reached at 155.3 ps, and its
view asks 70.2 ps of hold there. The lane's is a scan link from a spare
flip-flop, which now stands beside a register of the clock root, into
``u_infifo.store_data[2][13]``, +4.7 ps. Both are met with the flow's
hold margin of 2 ps, which was not raised. The tile's drop at VDD rose to
2.21% of its 2.25% share, at the clock leaf buffer ``clkbuf_leaf_1_clk``
(62.7 um, 190.4 um) by the north arm's inner corner; the top's tree has
295 cells against 258 in release 1.4. The sums of the levels stay under
3% (the verdicts above). The tile's mutant draw of run 019 is over the top's own
logic and that of run 018 over every module, so the two tile figures are
of different draws.

5. Not run or open
------------------

- Hold is thinner than in release 1.4 at the lane (+4.7 ps) and the tile
  (+3.5 ps, flat +3.3 ps), met with the flow's margin of 2 ps. The margin
  was not raised, and the causes of the two new worst paths were read
  from the reports but not tried against another placement.
- The tile's VDD drop of 2.21% stands 0.04 points under the top's share,
  at a clock leaf buffer. The growth of the top's tree from 258 to 295
  cells was not traced.
- The transposer's ``scan_out[0]`` arc is 730 ps from its clock pin
  against 546 ps in release 1.2, through two inverters that its tree
  stage's repair adds on a path that the transposer's own ``func`` mode
  does not time. It keeps the tile's worst setup end, ``scan_out[8]``,
  near its target through every stage, and was not changed.
- Six of the transposer's eight spare groups have no register of the
  clock root within reach and keep leaf buffers of their own (20.6 uW).
- The tile's mutant draw excludes the partitions' modules. Mutant 12
  (a counter's saturation flag) survives the bench of record, which can
  saturate no counter, and is caught only by the probe testbench, which a
  release of sign-off does not run. The probe testbench's saturated
  counter rests on a deposit.
- A counter clear at the serving edge itself passes the bench (fault 6 of
  ``tb/README.rst``, section 9.10), since no port check tells it from the
  registered clear. A dropped ``ERR_STATUS`` write that was not made was
  never met in the runs of ``reset_ring``.
- In the flat run a few ring input paths through AO332 gates read about
  9 ps thinner than in sign-off, from the two timers' models of a gate
  with two inputs on one net. They do not set the worst path.
- Releases 1.1 to 1.4 were not built again from their commits.
- CI ran in a clean clone of commit 025a439 beside this run's
  ``make signoff``, at a lower priority.

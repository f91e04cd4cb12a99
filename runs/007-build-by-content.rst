.. ============================================================================
.. 007-build-by-content.rst: rebuilds by content and the CI time
.. ============================================================================

Run 007: rebuilds by content and CI time
========================================

1. Cause
--------

make compared dates. Each session lays a new checkout over the kept build
folder, so every script was newer than every database and every stage ran
again. A flow script with a new date also streamed each level's GDS again
after the partitions' own sign-off runs. The tile's levels check compares
the GDS that each partition's run judged with the one that the tile
merges, and it failed in run 006 for that reason alone.

2. Fix
------

Every rule that writes files now depends on a stamp alone
(``scripts/stamp.py``, commits 99f96a0, 47a06b1 and 2f05ef8). The stamp is
checked on every run and rewritten only when its content changes. It holds
the hash of each input file and the value of each make setting that
changes the result. The inputs of a layout stage are its scripts, the
level's settings and the files beside them (``flow/lzd_tile.pins``), the
SDC and the files that it sources, the kit's LEF, Liberty and RC files,
the database before it, the partitions' views at the top, and the program
of the router. The settings are ``FLOW_THREADS``, ``BLOCK_VIEWS`` at the top
and the synthesis parameters. Hashes of files over 64 KB are kept in
``stamps/.hashes`` of each build folder, keyed by real path, size and
modification time, so a database is read once.

The router writes the same bytes for the same inputs. A stage that runs
again without a new result therefore stops the rebuild there, and a
partition's GDS is streamed again only when its final DEF changes. Stamps
also run under ``make -n``. ``make signoff`` runs its steps from
``scripts/signoff.sh``, so that ``make -n signoff`` starts none of them.

3. Checks of the rebuild rules
------------------------------

The rules were run in ``build/h2`` with ``FLOW_ROOT=build/h2/pnr`` and
``SYNTH_DIR=build/h2/synth``, on the working tree, which held other
engineers' uncommitted edits. The results are listed below.

===================================================  =========================================  ========
Command                                              Stages that ran                            Time
===================================================  =========================================  ========
``make place-lzd_lane`` into an empty folder         synthesis, floorplan, placement            19.6 s
the same command again                               none                                       0.8 s
``touch`` of every flow script, setting, SDC and     none
RTL file, then ``make all``
``FLOW_THREADS=2`` on ``place-lzd_lane``             floorplan, placement
``LANE_PARAMETERS=IN_DEPTH=12``, then without it     synthesis, floorplan, placement, twice     14.2 s,
                                                                                                14.7 s
``ECO_LEVELS=lzd_lane`` on ``final-lzd_lane``        ECO, finish, no GDS                        11.1 s
``make all`` into the folder with the lane built     transposer and tile, all stages            6 min 11 s
``make all`` again                                   none                                       7.1 s
``make all`` after a change of ``flow/pdn.tcl``      every level from the floorplan             8 min 14 s
===================================================  =========================================  ========

The lines that make printed for the setting changes read as follows.

.. code-block:: text

   build/h2/pnr/lzd_lane/stamps/1_floorplan: changed FLOW_THREADS
   build/h2/pnr/lzd_lane/stamps/2_place: changed FLOW_THREADS

   build/h2/synth/stamps/lzd_lane: changed SYNTH_PARAMETERS_lzd_lane
   build/h2/pnr/lzd_lane/stamps/1_floorplan: changed build/h2/synth/lzd_lane/lzd_lane.v
   build/h2/pnr/lzd_lane/stamps/2_place: changed build/h2/pnr/lzd_lane/1_floorplan.odb

   build/h2/pnr/lzd_lane/stamps/5_eco: new
   build/h2/pnr/lzd_lane/stamps/6_final: changed build/h2/pnr/lzd_lane/5_eco.odb

With 12 beats the placed lane had 15,362 cells and +77.8 ps, and back at
16 beats it had 16,319 cells and +46.4 ps again. The ECO stage found
nothing to repair, so the final database, DEF and GDS kept their hashes
and neither the views nor the tile ran again. The change of
``flow/pdn.tcl`` came from another engineer's commit during the work.

The hand-off rules ran from the routed levels of ``build/h2``. The netlist,
the GDS, the parasitics, the SDCs and the FF model were written, and a
second run redid only the two failing targets. The SS and TT model checks
failed on that layout (``lzd_tile model SS: FAIL (2 faults, 1392 port
checks, +0.0 to -3.8 ps)``), which is a result of the hand-off scripts, not
of the rules. The latency, reset, scan and broken-input runs and both
Murphi models ran once from empty folders and did nothing on a second run.
A CI job that fails prints its log (``ci-signoff-lzd_lane failed, log
build/h2/ci/logs/ci-signoff-lzd_lane.log:`` and the sign-off's error), and
a stamp with a missing input fails (``stamp.py: ...: missing input``).

4. CI time
----------

``make ci`` runs a parallel make of its jobs with output synchronized per
target. The three levels' lock, design, bench, coverage and mutant runs
take 4 cores each. The lane's synthesis and placement, its two proofs, the
floorplan check and the three early runs go beside them, and each writes
its output to ``build/ci/logs``. The time was taken once, in a clean clone
of commit f20d300 with an empty build folder and an empty home, by
``make ci``. Other engineers' jobs were running, at a load average of 3.3
at the start. The end of each job is given below.

=============================  ============  ====================================
Job                            End, m:s      Result
=============================  ============  ====================================
``ci-model``                   0:00          61 passed
flow, proofs, floorplan check  0:35          lane placed at +46.4 ps, equivalent
``ci-early-lzd_tile``          1:13          SIGNOFF PARTIAL, 3 passed
``ci-early-lzd_transposer``    1:23          SIGNOFF PARTIAL, 3 passed
``ci-early-lzd_lane``          1:50          SIGNOFF PARTIAL, 4 passed
``ci-signoff-lzd_transposer``  5:04          SIGNOFF PARTIAL, 4 passed
``ci-signoff-lzd_lane``        6:33          SIGNOFF PARTIAL, mutants open
``ci-signoff-lzd_tile``        12:17         SIGNOFF PARTIAL, 4 passed
=============================  ============  ====================================

The CI time before and after the change is compared below. The earlier
figure is the one that was known for the sequential CI, and it was not
measured again here.

=====================  ===========================  ============================
Item                   Before                       After
=====================  ===========================  ============================
``make ci``, clean     35 to 45 min, one job at     12 min 20 s (740 s), exit 0
                       a time
Longest job            three sign-off runs in turn  the tile's mutants, 737 s
Stages after a new     every stage                  none
checkout
=====================  ===========================  ============================

5. Not run
----------

``make signoff`` and the whole sign-offs were not run, and the GDS check of
the levels is therefore not yet seen to pass. The first ``make`` in a build
folder without stamps, such as ``build/pnr``, runs every stage once. A
recipe's own text is not stamped, so a change to a command line in a make
file needs a rebuild by hand. ``make cases`` was not run, since it writes
the committed case files.

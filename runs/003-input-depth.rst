.. ============================================================================
.. 003-input-depth.rst: input buffer depth and the equivalence proof
.. ============================================================================

Run 003: input buffer of 24 beats
=================================

Commit 207543e set ``IN_DEPTH`` to 24, the depth nearest the planned
18,000 lane cells (run 001), and grew the lane by 14 rows. The lane then
had 15,684 cells and placed at 54.3% utilization with +79.1 ps of slack.

The equivalence proof of the synthesized lane against its RTL, which took
12 s at 16 beats, gave no answer at 24. The buffer's pointers then count
to 24, so their codes 24 to 31 are unreachable only from the reset. The
runs are listed in the following table.

====================================  ===========  =========================
Job                                   Budget       Verdict
====================================  ===========  =========================
mode replace, free registers          3600 s       no relation, stopped at 30 min
mode reset, reset rst = 1, 3 cycles   600 s        budget exhausted
mode reset, registers chosen after    900 s        budget exhausted
====================================  ===========  =========================

CI must prove the placed lane equal to its RTL, so commit 8c8a5f9
returned the buffer to the planned 16 beats, where both proofs pass (RTL
against synthesis in 12 s, synthesis against placement in 2 s). The lane
stays about 3,000 cells under the plan's estimate of 18,000, and 24 beats
would have closed only 730 of them. Throughput at 16 beats meets its
target (31.1 bytes per cycle).

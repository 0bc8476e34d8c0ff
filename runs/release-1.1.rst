.. -----------------------------------------------------------------------------
.. release-1.1.rst  Release 1.1 sign-off runs of both levels
.. -----------------------------------------------------------------------------

=========================
Release 1.1 sign-off runs
=========================

1 make signoff
==============

``make signoff`` was run on a clean clone of commit 3063122 with an empty
build folder. It built both levels from RTL to GDS, ran the sign-off
command on each with ``--record``, the own checks on the routed layouts,
the flat timing of the strip and the hand-off sets, and ended with exit
status 0 after 158 minutes. The routed DEFs have the SHA-256
prefixes ``37e11582`` (partition) and ``a561afa4`` (top), the same as the
``make signoff`` of commit f77d863, which had reused the build folder of
an earlier commit (Partition timing views against the flat strip, section
11). The RTL, constraints and flow of the two commits are the same. The
results are given in the following table.

===============================  =================================================================
Step                             Result
===============================  =================================================================
partition sign-off               SIGNOFF PASS kurtatsch_pipe: 28 passed
top sign-off                     SIGNOFF PASS kurtatsch: 29 passed
layout targets                   PASS at both levels (SLVT 7.5% and 6.1%, hold buffers 1.56% and 1.90%)
scan chains and shift            SCAN PASS 12 chains (partition), SCAN PASS 96 chains (top), shift PASS at both levels
memory BIST on the netlists      good models MBIST PASS, stuck bit flagged in pipe 5, macro 2 (stuck PASS)
four-state reset check           PASS at both levels, RTL and netlist, TCK running and stopped
flat timing of the strip         FLAT TIMING PASS, setup met, hold +13.3 ps SS, +0.7 ps FF
hand-off sets                    both PASS, commit 3063122 (clean), 16 and 18 files
===============================  =================================================================

Both sign-off runs recorded the figures already in ``runs/signoff.csv``,
so the file did not change, and every figure of their reports but the
simulation time equals that of the run of commit f77d863. The mutant draws
gave 29 of 30 and 20 of 20 for the partition and 28 of 30 and 18 of 20 for
the top.

2 Release runs
==============

``signoff run --release`` was run on each level in the same checkout, each
with its own output folder. The partition's ran once the top's sign-off in
``make signoff`` had ended, beside its scan and BIST steps. A first release
run of the top, started beside the four flat strip sessions of the flat
timing step, was stopped at its timing step, whose twelve sessions and the
flat sessions had left 3.4 GB of the machine's 48 GB free. The top's
release run was then made alone, after ``make signoff`` and the boundary
check of section 3 had ended::

  SIGNOFF PASS kurtatsch_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS kurtatsch: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run took 12 minutes and the top's 70 minutes. The top's
constraint audit ended after 69 minutes, of the 100 that its patience of
5 allows.
The figures lines of both release runs are given in the following table.

=========================  ==============  ==============
Figure                     kurtatsch_pipe  kurtatsch
=========================  ==============  ==============
Synthesized cells          37,176          68,488
Die area (um2)             8,506.2         114,499
Cell area (um2)            4,988.7         14,123
Power at TT (mW)           20.85           231.70
Setup slack (ps)           +37.9           0.0
Hold slack (ps)            +6.9            +0.7
Timed endpoints            53,651          218,849
=========================  ==============  ==============

The top's setup slack of 0.0 ps is a lockup latch that borrows. Its hold
slack of +0.7 ps is that of capture and shift mode at FF. Power and timing
on paths to and from the register files rest on their typical-only views
and are estimates.

3 Boundary check
================

``make -j 4 boundary-timing`` was run in the same checkout after ``make
signoff``, reusing its flat strip sessions. It took 4 minutes and gave
the figures of the run of commit f77d863 in every mode and corner
(Partition timing views against the flat strip, section 11), and failed on
the ``lane_ready`` outputs alone::

  func SS lane_ready setup: views 85.1 ps, flat 95.4 ps
  shift SS lane_ready setup: views 9252.1 ps, flat 9262.4 ps
  capture SS lane_ready setup: views 85.1 ps, flat 95.4 ps
  bist SS lane_ready setup: views 85.1 ps, flat 95.4 ps
  BOUNDARY FAIL

The cause, the layout tool's extraction behind the views, is given in
section 12 of the same record, and the item stands in ``signoff/pending``.

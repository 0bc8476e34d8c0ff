.. -----------------------------------------------------------------------------
.. release-notes.rst  Release notes of Kurtatsch-TM
.. -----------------------------------------------------------------------------

================================
Kurtatsch-TM Release Notes 1.0
================================

1 Release
=========

Release 1.0 of Kurtatsch-TM is commit 0223c2b, tagged ``release-1.0``. It
holds the partition ``kurtatsch_pipe`` and the top ``kurtatsch`` of the
Design Specification, in ASAP7 at 1.2 GHz, with the RTL frozen at commit
eab2a4a. One ``make signoff`` on a clean clone of that commit, with an
empty build folder, built both levels from RTL to GDS, signed off both,
passed the own checks, the flat timing of the strip and the hand-off
checks, and ended with exit status 0. The routed DEFs have the SHA-256
prefixes ``5620b3f2`` (partition) and ``5884916a`` (top), as in every clean
run since commit 614c49b. The commits after 0223c2b leave the RTL,
constraints, flow and scripts as they were: commit 11976a1 changed the
partition's timing views and the top's mode constraints, and commit
9f805b3 took that change back after the top's sign-off failed on it, and
commits 0c64914 to f77d863 changed the RTL and the partition's ring
clocking, which commit 55db95f took back and commit 7a572fb applied again
once its repairs had passed (section 4). Main therefore differs from the
release in RTL, constraints and flow. The commits add these notes and run records, a run of
the top testbench that starts BIST with a counter snapshot open in each
pipe, with the behaviour that it checks stated in the Design
Specification, section 3.7 (Surviving mutants, section 2), and a patience
of 5 in the top's sign-off configuration.

Release 1.0 was first tagged at commit f7f7550. Its clean ``make signoff``
stopped at the last step, the top's hand-off set, and the tag was moved to
the commit that fixes it (Release 1.0 sign-off runs, section 3). Between
the two, the scan stitching's shared procedures moved into one file (the
flow gave the same DEFs), the benches gained the BIST tests of Surviving
mutants, section 2, and the partition boundary comparison was added.

2 Sign-off verdicts
===================

The verdicts of the release are given in the following table (Release 1.0
sign-off runs, sections 1 and 2).

==============  ======================================  ======================================
Level           ``make signoff`` (``--record``)          ``signoff run --release``
==============  ======================================  ======================================
kurtatsch_pipe  SIGNOFF PASS, 28 passed                 SIGNOFF PASS, 29 passed
kurtatsch       SIGNOFF PASS, 29 passed                 SIGNOFF PASS, 30 passed [1]_
==============  ======================================  ======================================

.. [1] Run at commit 9f805b3, whose RTL, constraints and flow equal those
   of 0223c2b, on the layouts of the clean ``make signoff`` of 0223c2b, with
   the top's patience of 5 (Release 1.0 sign-off runs, section 4). The
   top's release run at commit 0223c2b itself ended with the earlier
   machine, before its verdict; at commit a4d94b9 on the same layouts it
   passed with 30 checks.

The own checks of the same ``make signoff`` passed: layout targets, scan
chain checks and shift simulation through every chain, memory BIST through
the TAP (good models pass, the stuck bit is flagged), the four-state reset
check with TCK running and stopped, the flat timing of the strip in all
four modes at SS and FF, and the hand-off sets of both levels.

3 Figures
=========

The main figures of the release are given in the following table, from the
runs named in section 2. Timing on paths to and from the register files,
power and static drop rest on the register files' typical-only views and
are estimates.

============================  ===============================  ==================================
Figure                        kurtatsch_pipe                   kurtatsch
============================  ===============================  ==================================
Die area                      8,487 um2 (goal 8,570)           114,066 um2 (goal 115,200)
Synthesized cells             36,891                           68,512
Setup slack, worst mode       +32.1 ps at SS                   met (0.0 ps at a borrowing latch)
Hold slack, worst mode        +8.3 ps at FF                    +7.5 ps at FF
Flat strip, hold at FF        n/a                              +7.5 ps
Static drop                   0.31%                            1.44%
Power on the workload at TT   21.1 mW                          233.1 mW
Hold buffers                  1.88% of cell area               2.31% of cell area
Mutants, all and control      29 of 30, 20 of 20               28 of 30, 17 of 20 [2]_
============================  ===============================  ==================================

.. [2] 28 of 30 and 18 of 20 on the testbench of commit e356e1a, which adds
   the BIST snapshot run (Surviving mutants, section 1).

4 Open items
============

The following items are open at the release:

- Surviving mutants: 1 of the partition's and 5 of the top's draw survive
  at the release commit. The BIST snapshot run added to the top testbench
  after the release catches top 100. The other five are equivalent under
  legal stimulus (Surviving mutants, sections 3 and 4).
- The partition's timing views are written in mission mode. In capture and
  shift mode the top's timing reads the ring paths into and out of the
  partitions up to 62.9 ps optimistic at SS and 23.1 ps at FF, because the
  partition clocks its ring registers through its own ring clock
  multiplexer there. The flat timing meets them with 238.1 ps and 55.6 ps.
  The status crossing is read 92.8 ps pessimistic. ``make
  boundary-timing`` fails on these items. Views that carry the ring arcs
  of both clock pins, with the other pin's arcs disabled or made
  conditional on ``test_mode`` in each mode, read every ring group within
  1.8 ps of the flat strip, but the top's sign-off on them failed its
  crossing check, which reads a view pin with arcs from both clock pins as
  a clock-domain crossing in mission and BIST mode; that layout also
  missed setup by 0.9 ps and one slew limit by 3 ps. The change was taken
  back (Partition timing views against the flat strip, sections 6 to 8).
  Removing the partition's multiplexer, an RTL change, was tried after the
  release (commit 0c64914). Its layouts passed both sign-offs, and the
  views read the ring groups within 4.2 ps and the status within 6.5 ps of
  the flat strip, but the flat strip missed hold in capture and shift mode
  at FF by 20.5 ps on the register bridges, because the top's ring trunk
  reaches the ``ring_clk`` pins 61 ps after its core trunk reaches
  ``core_clk``. With two repairs (the bridge timed against that lag in
  the test modes, and a slew repair of the static ``test_mode`` nets), one
  ``make signoff`` of commit f77d863 passed both sign-offs, the own checks
  and the flat strip, and main carries the change since commit 7a572fb.
  On its layouts the views read the ring groups within 2.0 ps and the
  status within 7.2 ps of the flat strip, and ``make boundary-timing``
  fails on the ``lane_ready`` outputs alone, read 10.2 ps pessimistic
  against its limit of 10 ps. Release 1.0 keeps the mission-mode views of its own partition
  (same record, sections 10 and 11).
- The top's release run passed at commit 9f805b3 on the release layouts,
  not at commit 0223c2b itself (section 2). Its constraint audit took about
  66 of the 100 minutes that the patience of 5 allows.
- The layout tool reads output-port hold against another reference register
  than sign-off and is up to 14 ps pessimistic there.
- The DRC deck of the sign-off command runs on a sample of windows (241 of
  the top's 1,204, 36 of the partition's 90). ASAP7 has no LVS deck.
- Capture patterns were not generated or simulated, so the fault coverage
  of the scan chains is not known.
- The port budgets count from the top's registers. The partitions'
  registers are clocked about 24 ps ahead of the top's reference register
  at FF, so a chip timing that counts the descriptor inputs from them sees
  that much less hold (Kurtatsch-TM Integration Notes, section 10).
- Repeated code left in place: the two levels' power grid scripts, floorplan
  and clock tree settings and stage report lists, the benches' port lists
  and the two register file models share runs of lines. They are kept as
  each level's own sequence of commands and settings. The scan stitching's
  shared procedures and the hold group script's corner loading were merged.

5 Tool versions
===============

The versions in use are given in the following table. The tools that run
each step are listed in Tools of the flow, section 1.

==========================  ============================
Step                        Version
==========================  ============================
synthesis                   0.19.0 (058d8684d804)
layout and hand-off views   0.25.0 (a6fef608b6be)
simulation                  2026-12-14 (3b6340a265dc)
equivalence                 0.14.0 (38f893b5e77d)
sign-off command            1.6d
==========================  ============================

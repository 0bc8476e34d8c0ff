.. -----------------------------------------------------------------------------
.. release-notes.rst  Release notes of Kurtatsch-TM
.. -----------------------------------------------------------------------------

================================
Kurtatsch-TM Release Notes 1.1
================================

1 Release
=========

Release 1.1 of Kurtatsch-TM is commit 3063122, tagged ``release-1.1``. It
holds the partition ``kurtatsch_pipe`` and the top ``kurtatsch`` of the
Design Specification, in ASAP7 at 1.2 GHz, with the RTL frozen at commit
eab2a4a and changed once after it, at commit 0c64914. One ``make signoff``
on a clean clone of that commit, with an empty build folder, built both
levels from RTL to GDS, signed off both, passed the own checks, the flat
timing of the strip and the hand-off checks, and ended with exit status 0.
``signoff run --release`` passed at both levels in the same checkout. The
routed DEFs have the SHA-256 prefixes ``37e11582`` (partition) and
``a561afa4`` (top). The commits after 3063122 add the release records,
the figures of the release layouts in the Integration Notes, a probe of
the partition views' parasitics and a pending row for the boundary check.
They leave the RTL, constraints, flow and scripts as they were.

2 Changes since release 1.0
===========================

Release 1.0 (commit 0223c2b, tagged ``release-1.0``) clocked the
partition's ring registers through a ring clock multiplexer of its own,
from ``core_clk`` in the test modes. Its timing views, written in mission
mode, could not time the test-mode ring paths, which the top read up to
62.9 ps optimistic, and the top timed the BIST status crossing from the
partition's outputs 92.8 ps pessimistic. Release 1.1 changes the
following:

- The partition has no ring clock multiplexer. Its ring registers are
  clocked from the ``ring_clk`` pin in every mode, which the top already
  drives from ``core_clk`` in the test modes (commit 0c64914).
- The top registers the BIST status of pipes 0 to 3 once in the core
  domain (``u_bist_status_west``), as it did for pipes 4 to 7, before the
  crossing into the TCK domain (commit 0c64914).
- The partition's constraints time its register bridge in capture and
  shift mode with 100 ps of clock uncertainty for the lag of the
  ``ring_clk`` pin behind ``core_clk`` at the top (commit c3e2181), and its
  finishing repair sees the slew of the static ``test_mode`` nets (commit
  f77d863).
- A trunk cell's orientation is set before its location (commit f7b8f75),
  and the bump feed points follow the wider die (commit dcd3cf5).

The partition is 0.216 um wider and the strip 3.24 um wider than in
release 1.0. The Integration Notes give the figures of the release 1.1
layouts.

3 Sign-off verdicts
===================

The verdicts of the release are given in the following table (Release 1.1
sign-off runs, sections 1 and 2).

==============  ======================================  ======================================
Level           ``make signoff`` (``--record``)          ``signoff run --release``
==============  ======================================  ======================================
kurtatsch_pipe  SIGNOFF PASS, 28 passed                 SIGNOFF PASS, 29 passed
kurtatsch       SIGNOFF PASS, 29 passed                 SIGNOFF PASS, 30 passed
==============  ======================================  ======================================

The own checks of the same ``make signoff`` passed: layout targets, scan
chain checks and shift simulation through every chain, memory BIST through
the TAP (good models pass, the stuck bit is flagged), the four-state reset
check with TCK running and stopped, the flat timing of the strip in all
four modes at SS and FF, and the hand-off sets of both levels.

4 Figures
=========

The main figures of the release are given in the following table, from the
runs named in section 3. Timing on paths to and from the register files,
power and static drop rest on the register files' typical-only views and
are estimates.

============================  ===============================  ==================================
Figure                        kurtatsch_pipe                   kurtatsch
============================  ===============================  ==================================
Die area                      8,506 um2 (goal 8,570)           114,499 um2 (goal 115,200)
Synthesized cells             37,176                           68,488
Setup slack, worst mode       +37.9 ps at SS                   met (0.0 ps at a borrowing latch)
Hold slack, worst mode        +6.9 ps at FF                    +0.7 ps at FF
Flat strip, hold at FF        n/a                              +0.7 ps
Static drop                   0.32%                            1.65%
Power on the workload at TT   20.8 mW                          231.7 mW
Hold buffers                  1.56% of cell area               1.90% of cell area
Mutants, all and control      29 of 30, 20 of 20               28 of 30, 18 of 20
============================  ===============================  ==================================

5 Open items
============

The following items are open at the release:

- The partition's timing views read the ``lane_ready`` outputs 10.2 ps and
  the decision outputs 9.7 ps pessimistic in setup at SS against the flat
  strip, so ``make boundary-timing`` fails its limit of 10 ps by 0.2 ps.
  The ring groups read within 2.0 ps and the status crossing within
  7.2 ps. The views are written from the layout tool's own extraction,
  which gives the partition's nets 9.0% more capacitance than the sign-off
  parasitics. Views written from the sign-off parasitics read every group
  of mission mode within 2.2 ps in a probe, but were not carried through a
  layout and sign-off run (Partition timing views against the flat strip,
  sections 11 and 12).
- The top's hold margin is +0.7 ps at FF in capture and shift mode, in its
  sign-off and in the flat strip.
- Surviving mutants: 1 of the partition's draw and 4 of the top's survive.
  They are equivalent under legal stimulus (Surviving mutants, sections 3
  and 4).
- The layout tool reads output-port hold against another reference register
  than sign-off and is up to 14 ps pessimistic there.
- The DRC deck of the sign-off command runs on a sample of windows (241 of
  the top's 1,204, 36 of the partition's 90). ASAP7 has no LVS deck.
- Capture patterns were not generated or simulated, so the fault coverage
  of the scan chains is not known.
- The port budgets count from the top's registers. On the release 1.0
  layouts the partitions' registers were clocked about 24 ps ahead of the
  top's reference register at FF, so a chip timing that counts the
  descriptor inputs from them sees that much less hold (Kurtatsch-TM
  Integration Notes, section 10). This was not measured again.
- Repeated code left in place: the two levels' power grid scripts, floorplan
  and clock tree settings and stage report lists, the benches' port lists
  and the two register file models share runs of lines. They are kept as
  each level's own sequence of commands and settings.

6 Tool versions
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

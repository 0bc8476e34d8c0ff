.. -----------------------------------------------------------------------------
.. release-notes.rst  Release notes of Kurtatsch-TM
.. -----------------------------------------------------------------------------

================================
Kurtatsch-TM Release Notes 1.2
================================

1 Release
=========

Release 1.2 of Kurtatsch-TM is tagged ``release-1.2``. It holds the
partition ``kurtatsch_pipe`` and the top ``kurtatsch`` of the Design
Specification, in ASAP7 at 1.2 GHz. Its RTL, constraints, layout flow and
benches are those of commit 4f5a5a5. The later commits up to the tag fix
the hand-off Makefile (commit 2236466) and add the release records and
documents. Both levels were laid out from that
RTL and signed off in one build folder, stage by stage: the sign-off
command, the own checks, the flat timing of the strip, the boundary check
of the partition views and the hand-off sets all passed, and ``signoff run
--release`` passed at both levels (Release 1.2 sign-off runs).

2 Changes since release 1.1
===========================

Release 1.1 (commit 3063122, tagged ``release-1.1``) had two defects that
legal input at the top pins reached. Release 1.2 changes the following:

- The partition's register unit drops an access that the ring bridge
  abandons after a ring reset, in any state. A ring reset that cut a
  counter read waiting through BIST no longer keeps the next access of
  that pipe from being served during BIST (commit 949372e, Design
  Specification, section 3.6).
- BIST is armed only after a TRST pulse during which the core domain has
  counted 3 falling edges of the TCK pin, so a TRST pulse with TCK stopped
  no longer arms BIST from an unclocked TAP state, and the arming stays
  known in a four-state simulation with TCK stopped (commit 458b324,
  Design Specification, section 4.3; Integration Notes, section 2.3).
- The TCK pin reaches the core domain as data through a buffer of its own,
  which the repair stage puts in on the routed top (commit 951ae03).
- The partition's timing views and both levels' hand-off timing are
  written from OpenROAD's extraction, the one that sign-off runs, and the
  boundary check of the views against the flat strip passes (commit
  a5f3ec9).
- The benches have the runs ``ring_reset_bist`` (both levels) and
  ``tap_stopped_trst`` (top), the four-state reset check has the run
  ``tck_stopped_trst``, and ``make bench-power-up`` runs the top bench from
  a TAP that powered up in Shift-DR.

The documents were also corrected where they were false or left a
question open: the beats that a ring reset cuts (Interface Specification,
12.2 and 12.3; Integration Notes, 2.4), the reason for the lane FIFO's two
entries (Design Specification, 4.1), unlisted offsets (Interface
Specification, 9.1), the parts of IEEE 1149.1 that the TAP follows
(Interface Specification, 10.1; Integration Notes, 8.1), length 0 in a
configuration write (Interface Specification, 13), the BIST length with a
snapshot under traffic (Design Specification, 3.7) and the ends of the
top's scan chains (Integration Notes, 6.2; Design Specification, 5.6 and
7.1).

The partition is 0.162 um narrower and the strip 3.19 um narrower than in
release 1.1. The Integration Notes give the figures of the release 1.2
layouts.

3 Sign-off verdicts
===================

The verdicts of the release are given in the following table (Release 1.2
sign-off runs, sections 4 and 7).

==============  ======================================  ======================================
Level           ``signoff run --record``                ``signoff run --release``
==============  ======================================  ======================================
kurtatsch_pipe  SIGNOFF PASS, 28 passed                 SIGNOFF PASS, 29 passed
kurtatsch       SIGNOFF PASS, 29 passed                 SIGNOFF PASS, 30 passed
==============  ======================================  ======================================

The own checks in the same build folder passed: layout targets, scan chain
checks and shift simulation through every chain, memory BIST through the
TAP (good models pass, the stuck bit is flagged), the four-state reset
check with TCK running, stopped, and stopped with a TRST pulse, the top
bench from a set TAP power-up state, equivalence, the flat timing of the
strip in all four modes at SS and FF, the partition views against the
flat strip and the hand-off sets of both levels.

4 Figures
=========

The main figures of the release are given in the following table, from the
runs named in section 3. Timing on paths to and from the register files,
power and static drop rest on the register files' typical-only views and
are estimates.

============================  ===============================  ==================================
Figure                        kurtatsch_pipe                   kurtatsch
============================  ===============================  ==================================
Die area                      8,491.6 um2 (goal 8,570)         114,073 um2 (goal 115,200)
Synthesized cells             36,862                           68,290
Setup slack, worst mode       +32.4 ps at SS                   met (0.0 ps at a borrowing latch)
Hold slack, worst mode        +7.9 ps at FF                    +5.2 ps at FF
Flat strip, hold at FF        n/a                              +5.2 ps
Static drop                   0.29%                            1.50%
Power on the workload at TT   20.9 mW                          231.4 mW
Hold buffers                  1.73% of cell area               2.16% of cell area
Mutants, all and control      29 of 30, 20 of 20               28 of 30, 17 of 20
============================  ===============================  ==================================

5 Open items
============

The following items are open at the release:

- Surviving mutants: 1 of the partition's draw and 5 of the top's survive.
  They are equivalent under legal stimulus (Surviving mutants, sections 3
  and 4).
- The release was signed off stage by stage in one build folder, not by
  one ``make signoff`` on a clean clone.
- The layout tool reads port budgets against another reference register
  than sign-off. Its output-port hold is up to 14 ps pessimistic, and on an
  intermediate top layout it read five ``ring_in_data`` inputs met in
  capture mode where sign-off read them 1.4 ps short.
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
extraction for the views    OpenROAD 26Q2
simulation                  2026-12-14 (3b6340a265dc)
equivalence                 0.14.0 (38f893b5e77d)
sign-off command            1.6d
==========================  ============================

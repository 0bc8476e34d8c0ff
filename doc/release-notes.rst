.. -----------------------------------------------------------------------------
.. release-notes.rst  Release notes of Kurtatsch-TM
.. -----------------------------------------------------------------------------

================================
Kurtatsch-TM Release Notes 1.0
================================

1 Release
=========

Release 1.0 of Kurtatsch-TM is the commit tagged ``release-1.0``, which
adds these notes. Its sign-off runs were made at commit a4d94b9, and the
commits between them change the hand-off scripts and the documents only.
The release holds the partition ``kurtatsch_pipe`` and the top ``kurtatsch`` of the
Design Specification, in ASAP7 at 1.2 GHz, with the RTL frozen at commit
eab2a4a.

The layouts of the release were built by one ``make signoff`` from a clean
checkout of commit 614c49b. The flow of both levels was run again at commit
151d615, whose constraint files differ from 614c49b's, and gave the same
routed DEF of each level byte for byte (SHA-256 ``5620b3f2...`` for the
partition and ``5884916a...`` for the top). Between 614c49b and the release,
no RTL, constraint value or flow setting changed. The changes are the flat
timing's reference register, CI, the records and the documents.

2 Sign-off verdicts
===================

``signoff run --release`` was run on each level at commit a4d94b9, on the
layouts of section 1, one level after the other (Release 1.0 sign-off runs,
section 1). The verdicts are given in
the following table.

==============  =====================================================  ==============
Level           Verdict                                                Run time
==============  =====================================================  ==============
kurtatsch_pipe  SIGNOFF PASS, 29 passed, 5 not applicable              about 7 min
kurtatsch       SIGNOFF PASS, 30 passed, 4 not applicable              about 33 min
==============  =====================================================  ==============

The own checks of ``make signoff`` passed on the same layouts in the run of
614c49b: layout targets, scan chain checks and shift simulation through
every chain, memory BIST through the TAP (good models pass, the stuck bit is
flagged) and the four-state reset check with TCK running and stopped. The
flat timing of the strip passed at commit 151d615 on the netlists and SPEF
of that sign-off run (Flat timing of the strip, section 6).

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
============================  ===============================  ==================================

4 Open items
============

The following items are open at the release:

- Surviving mutants: 4 of the partition's and 7 of the top's draw survive.
  Three of them remove part of BIST's fault detection and show only with
  faulty register file models.
- The partition's timing views are written in mission mode. In capture mode
  the top's timing reads the partitions' ring registers 43 ps late at SS;
  the flat timing checks those paths, and a table of view against flat slack
  on the boundary paths was not made.
- The layout tool reads output-port hold against another reference register
  than sign-off and is up to 14 ps pessimistic there.
- The DRC deck of the sign-off command runs on a sample of windows (241 of
  the top's 1,204, 36 of the partition's 90). ASAP7 has no LVS deck.
- Capture patterns were not generated or simulated, so the fault coverage
  of the scan chains is not known.
- ``make signoff`` as one command last ran on commit 614c49b, before the
  flat timing's reference register changed, and stopped there on the flat
  hold at FF. It has not been run whole since.
- The port budgets count from the top's registers. The partitions'
  registers are clocked about 24 ps ahead of the top's reference register
  at FF, so a chip timing that counts the descriptor inputs from them sees
  that much less hold (Kurtatsch-TM Integration Notes, section 10).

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

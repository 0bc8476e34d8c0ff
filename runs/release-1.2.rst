.. -----------------------------------------------------------------------------
.. release-1.2.rst  Release 1.2 sign-off runs of both levels
.. -----------------------------------------------------------------------------

=========================
Release 1.2 sign-off runs
=========================

1 Defects
=========

Two defects of the release 1.1 RTL were reached with legal input at the
top pins, and both levels were laid out again from the mended RTL.

The first was in the partition's core-side register unit
(``kt_pipe_regs``). A ring reset that cut a counter read waiting through
BIST dropped the ring bridge's request, and the bridge abandoned the
access, but the register unit kept it in its decode state. The next access
was then never taken. When BIST ended the unit completed the old read,
answered the next access with its counter word, 576 ring cycles late, and
a write in its place was answered but not performed. The unit now drops an
access whose ``core_valid`` falls, in any state, and a counter snapshot in
flight completes without a reply (commit 949372e). No other core-side
state outlives the bridge's abandonment: the bridge's own core side
already ends the access when its request falls.

The second was in the BIST arming at the top (``kt_bist_sync``). A TRST
pulse with TCK stopped counted for arming, and the second arming step then
read the TAP's Test-Logic-Reset flag and run bit, which TCK had never
clocked. A TAP that powered up in Shift-DR with MBIST_CTRL selected, the
flag at 1 and the run bit at 0 armed at once, and the first two TCK cycles
of a TMS reset set the run bit and started BIST in every partition under
traffic. A four-state simulation with TCK stopped and a TRST pulse made
``desc_ready``, ``dec_valid`` and ``dec_data`` unknown. The arming now
counts falling edges of the TCK pin in the core domain while the TRST pin
is low after the core reset, and three of them prove that the TAP took the
reset on TCK (commit 458b324, Design Specification, section 4.3). Both
inputs of the count are pins, so the arming stays known with TCK stopped.
The TAP state reaches no other arming or start path.

2 Tests
=======

Each test below was run on the RTL of commit b4422fa (release 1.1 with its
records) and on the mended RTL in the simulator, the bench runs with the
seeds of their bench lists. The two top bench runs were also run in the
sign-off command's bench step on both RTLs, where they failed and passed
in the same way.

============================================  ==========================================  ========
Test                                          RTL of b4422fa                              Mended
============================================  ==========================================  ========
top bench ``ring_reset_bist``                 PIPE_INFO read 0x00000000, answered after   PASS
                                              662 ring cycles; CAPACITY write not
                                              performed
top bench ``tap_stopped_trst``                2,460 decisions in 3,837 cycles, expected   PASS
                                              30,696; MBIST_STATUS 0xff: a BIST ran
partition bench ``ring_reset_bist``           PIPE_INFO 0x00000000; write answered after  PASS
                                              218 ring cycles and not performed
four-state check, top, ``tck_stopped_trst``   ``dec_valid`` unknown from 75.8 ns          PASS
``make bench-power-up`` (Shift-DR power-up)   BENCH FAIL, 1,840 errors                    PASS
============================================  ==========================================  ========

``make bench-power-up-case`` runs the last line with the arming of commit
b4422fa kept in ``tests/cases/power_up/`` and passes only when the bench
gives its own failure verdict. Every other run of both benches passed on
the mended RTL.

3 Layout
========

Both levels were laid out again in one build folder from the commits
listed below, each stage redone where its inputs had changed.

- The partition's timing views and both levels' hand-off timing are now
  written from OpenROAD's extraction of the routed DEF, which sign-off
  also runs (commit a5f3ec9). The layout tool's own extraction had given
  the partition's nets 9.0% more capacitance (Partition timing views
  against the flat strip, section 12). The partition's routed nets carry
  33.66 pF in its sign-off.
- The top's first routed layout kept two end-of-line faults on M2 at a
  pair FIFO flop through both finishing rounds. The repair stage now also
  moves the cell that the router names beside the net (commit 8cc8b03), and
  the first finishing round left no violation.
- The partition came out 14.6 um2 smaller, so the strip's die is 853.52 um
  wide, and the bump feed points were written again (commit aaf110d).
- The TCK pin now reaches logic as data, and the top's first sign-off
  failed its electrical check on the bare port. A buffer at placement
  changed the whole layout, and sign-off then missed setup by up to 1.4 ps
  in capture mode at SS on five ``ring_in_data`` inputs. The buffer is now
  put in by the repair stage on the routed top, with every other cell
  locked (commit 951ae03).

The layout tool's figures after its repair were: partition setup +13.8 ps,
hold +8.8 ps, no router violation; top setup met, hold +5.2 ps, no router
violation, 4,397 hold buffers (2.16% of the cell area).

4 Sign-off runs
===============

The sign-off runs were made in one build folder on the tree of commit
4f5a5a5, whose RTL, constraints, layout flow and benches are those of the
release, with the layouts of the flow of commit 951ae03. The hand-off sets
of section 6 were built after the fix of the hand-off Makefile (commit
2236466). The partition's
run is ``make signoff-pipe``, made again after its bench gained the run
``ring_reset_bist``; the top's is ``signoff run signoff/kurtatsch.toml
--record``. Their verdicts were::

  SIGNOFF PASS kurtatsch_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS kurtatsch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run took 8 minutes and the top's 33. Their main figures
are given in the following table, against those of release 1.1. Timing
on paths to and from the register files, power and drop rest on the
register files' typical-only views and are estimates.

==============================  ==============  ==============  ==============  ==============
Figure                          Partition 1.1   Partition 1.2   Top 1.1         Top 1.2
==============================  ==============  ==============  ==============  ==============
Synthesized cells               37,176          36,862          68,488          68,290
Placed cells                    40,628          40,644          83,171          83,232
Die area (um2)                  8,506.2         8,491.6         114,499         114,073
Setup slack (ps)                +37.9           +32.4           0.0             0.0
Hold slack (ps)                 +6.9            +7.9            +0.7            +5.2
Power at TT (mW)                20.85           20.89           231.7           231.4
Static drop                     0.32%           0.29%           1.65%           1.50%
Port skew, func at SS (ps)      n/a             11.0            16.6            14.4
Lines and branches covered      99.5%, 99.0%    99.5%, 99.0%    99.2%, 98.5%    99.2%, 98.3%
Mutants, all and control        29/30, 20/20    29/30, 20/20    28/30, 18/20    28/30, 17/20
==============================  ==============  ==============  ==============  ==============

The top's setup slack of 0.0 ps is a lockup latch that borrows, and its
hold slack of +5.2 ps is that of shift mode at FF (+6.4 ps in the other
modes). The partition's figures in the first column of 1.2 come from the
run with the new partition bench run; the run before it, with eight bench
runs, gave the same layout figures and 99.2% and 98.4% of lines and
branches, because the partition bench did not then reach the dropped
access.

The top's draw has five survivors. Four are those of release 1.1 under
new numbers (6, 21, 94 and 103, which were 5, 20, 94 and 104). The fifth,
108, inverts the test of four quiet cycles in ``kt_bist_sync``, so that
the arming waits for the TAP to leave Test-Logic-Reset instead. After a
TRST pulse that the arming counts, the TAP is in Test-Logic-Reset with the
run bit at 0, and the run bit can be set only through Update-DR, after the
TAP has left that state. Both designs are therefore armed before any run
bit of 1 reaches the core domain, and the mutant is equivalent at the
pins under legal stimulus. No test was found that tells them apart, and
none is claimed.

5 Own checks
============

The own checks were run in the same folder on the routed layouts, as
``make signoff`` runs them. Their results are given in the following
table.

===============================  ==================================================================
Step                             Result
===============================  ==================================================================
layout targets                   PASS at both levels (SLVT 3.0% and 4.8%, hold buffers 1.73% and
                                 2.16%, 306 bump feed points on their pads)
scan chains and shift            SCAN PASS 12 chains (partition, longest 487 flops), SCAN PASS 96
                                 chains (top, longest 733), shift PASS at both levels
memory BIST on the netlists      good models MBIST PASS, stuck bit flagged in pipe 5, macro 2
four-state reset check           PASS at both levels on RTL and the final netlists, TCK running,
                                 TCK stopped, and TCK stopped with a TRST pulse
power-up bench run               ``make bench-power-up`` PASS
equivalence                      ``make equiv-pipe equiv-top`` PASS
flat timing of the strip         FLAT TIMING PASS, setup met, hold +18.1 ps at SS, +6.4 ps at FF
                                 (+5.2 ps in shift mode)
early sign-off, placed layouts   both SIGNOFF PARTIAL with every item passed (5 checks each)
===============================  ==================================================================

The first run of the four-state check took the partition's netlist from
its repair stage, whose stage stamp was newer than that of the final
stage after the repair stage had been run again with the same result; it
was repeated on the final netlists, with the same result.

6 Boundary check and hand-off
=============================

``make -j 4 boundary-timing`` in the same folder ended with ``BOUNDARY
PASS``. Every group read within 4.6 ps of the flat strip (Partition timing
views against the flat strip, section 13).

``make LEVEL=kurtatsch_pipe handoff`` and ``make LEVEL=kurtatsch handoff``
built both sets with the views from OpenROAD's extraction::

  handoff-check: kurtatsch_pipe PASS, 16 files match build/handoff/kurtatsch_pipe/manifest.txt, commit 1e86c0a (clean), 1e86c0a (dirty), 2236466 (dirty), 4f5a5a5 (dirty), run kurtatsch_pipe 60b6fc18c74a
  handoff-check: kurtatsch PASS, 18 files match build/handoff/kurtatsch/manifest.txt, commit 1e86c0a (clean), 4f5a5a5 (dirty), run kurtatsch 626b484e54c0, kurtatsch_pipe 60b6fc18c74a

The manifests name the commit and tree state at which each file was
built. The layouts, netlists and scan and BIST results were built while
records were being written beside them, so their tree was dirty; the
design inputs of those commits are the same. The first hand-off attempt
failed because the extraction command was expanded before the Makefile
had set it (fixed at commit 2236466).

The partition's GDS was written again by ``make signoff-pipe`` from the
same database, and the top's GDS then merged again. The new top GDS has
the same size as the one its sign-off run judged, and differs from it in
4,296 bytes, the date fields of its library and cell records.

7 Release runs
==============

``signoff run --release`` was run on each level in the same folder, each
with its own output folder::

  SIGNOFF PASS kurtatsch_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS kurtatsch: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's release run was made twice. The first, before the
partition bench gained ``ring_reset_bist``, also passed with 29 checks;
the one above ran on the release's bench. The partition's run took 6
minutes and the top's 33, and every figure of their reports equals that
of the runs of section 4.

8 Not run or open
=================

- No single ``make signoff`` on a clean clone was run on the release's
  tree. Every step that it runs was run in one build folder, stage by
  stage, as the sections above give. ``.ci/run`` ran on a clean clone of
  commit edc8dbc with an empty home folder and ended with ``19 passed, 0
  failed, 2153 s``. Its flows built both levels to routed DEFs equal to
  those signed off here (SHA-256 prefixes ``547f4e99`` for the partition
  and ``fafc97fd`` for the top).
- The first top sign-off runs on this RTL were stopped or failed as
  section 3 gives: one run was stopped when the bump feed points were
  found stale, one failed the electrical check on the bare TCK port
  (commit aaf110d), and one missed setup in capture mode by 1.4 ps
  (commit fcf5d2c). The layout tool's own timing read the five missed
  inputs as met, because it counts the port budgets from another
  reference register.
- The new partition run ``ring_reset_bist`` was checked on the RTL of
  commit b4422fa only in the simulator, not by the sign-off command.

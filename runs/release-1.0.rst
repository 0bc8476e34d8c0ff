.. -----------------------------------------------------------------------------
.. release-1.0.rst  Release sign-off runs of both levels
.. -----------------------------------------------------------------------------

============================
Release 1.0 sign-off runs
============================

1 make signoff
==============

``make signoff`` was run on a clean clone of commit 0223c2b with an empty
build folder and the machine otherwise idle. It built both levels from RTL
to GDS, ran the sign-off command on each with ``--record``, the own checks
on the routed layouts, the flat timing of the strip and the hand-off sets,
and ended with exit status 0 after 158 minutes. The routed DEFs have the
SHA-256 prefixes ``5620b3f2`` (partition) and ``5884916a`` (top), the same
as every clean run since commit 614c49b. The results are given in the
following table.

===============================  =================================================================
Step                             Result
===============================  =================================================================
partition sign-off               SIGNOFF PASS kurtatsch_pipe: 28 passed
top sign-off                     SIGNOFF PASS kurtatsch: 29 passed
layout targets                   PASS at both levels (SLVT 2.6% and 5.4%, hold buffers 1.88% and
                                 2.31%)
scan chains and shift            SCAN PASS 12 chains (partition), SCAN PASS 96 chains (top), shift PASS
memory BIST on the netlists      good models MBIST PASS, stuck bit flagged (stuck PASS)
four-state reset check           PASS at both levels, RTL and netlist, TCK running and stopped
flat timing of the strip         FLAT TIMING PASS, setup met, hold +20.0 ps SS, +7.5 ps FF
hand-off sets                    both PASS, commit 0223c2b (clean), 16 and 18 files
===============================  =================================================================

The figures that both sign-off runs recorded equal those already in
``runs/signoff.csv``, so the file did not change. The top's mutant draw
gave 28 of 30 and 17 of 20, the figures of the testbench at that commit
(Surviving mutants, section 1).

The machine of this run takes about twice as long as the one of the
earlier runs of section 3. The top's sign-off took 4,139 s, against about
1,930 s for the same checks at commit a4d94b9, and the constraint audit of
each mode ran for about 56 of the 60 minutes that the default patience of
3 allows it. A first ``make signoff`` on the same clone, while mutant draws
of the testbench shared the machine, lost the top's clock, constraint,
exception and SDC checks to that time-out::

  ERROR sdc          0 of 1 items passed, 4814 s
          error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
  SIGNOFF FAIL kurtatsch (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions

The build folder was emptied and the run above was made with nothing else
on the machine. The top's configuration has a patience of 5 since commit
d4bc94f.

2 Release runs
==============

``signoff run signoff/kurtatsch_pipe.toml --release`` was run in the same
checkout after ``make signoff``, with its own output folder::

  SIGNOFF PASS kurtatsch_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 11 minutes. The top's release run at commit 0223c2b was started
on the earlier machine and ended with it, before its verdict. It was not
run again for lack of time, as it takes about 70 minutes on this machine.
The top's last release verdict is that of commit a4d94b9 on the same
layouts, SIGNOFF PASS with 30 checks passed and 4 not applicable
(section 3).

The figures lines of the partition's release run and of the top's sign-off
run in ``make signoff`` are given in the following table, with the top's
values as rounded there.

=========================  ==============  ==============
Figure                     kurtatsch_pipe  kurtatsch
=========================  ==============  ==============
Synthesized cells          36,891          68,512
Die area (um2)             8,486.8         1.1407e5
Cell area (um2)            4,994.3         14,076
Power at TT (mW)           21.06           233.15
Setup slack (ps)           +32.1           0.0
Hold slack (ps)            +8.3            +7.5
Timed endpoints            53,651          2.1866e5
=========================  ==============  ==============

The top's setup slack of 0.0 ps is a lockup latch that borrows. Power and
timing on paths to and from the register files rest on their typical-only
views and are estimates.

3 Earlier runs
==============

Release 1.0 was first tagged at commit f7f7550, whose sign-off verdicts
came from ``signoff run --release`` at commit a4d94b9 on the same layouts
(29 and 30 checks passed, about 7 and 33 minutes). ``make signoff`` on a
clean clone of f7f7550 passed both sign-off runs, the own checks and the
flat timing, and then stopped at the top's hand-off set, which had taken
the partition's hand-off settings (Hand-off set, section 3). Commit 0223c2b
fixes that, and the tag ``release-1.0`` names it. On the earlier machine,
``make signoff`` of a clean clone of 0223c2b ended with exit status 0 after
77 minutes with the results of section 1, and the partition's release run
passed with 29 checks. That machine was then replaced, and its logs are
not kept.

The commits after 0223c2b leave the RTL, constraints, flow and scripts as
they were: commit 11976a1 changed the partition's timing views and the
top's mode constraints, and commit 9f805b3 took that change back after the
top's sign-off failed on it (Partition timing views against the flat
strip, section 7). They add documents and run records, a run of the top
testbench (Surviving mutants, section 2) and the top's sign-off patience.

4 Top release run on the release layouts
========================================

``signoff run signoff/kurtatsch.toml --release`` was run at commit 9f805b3,
with the top's patience of 5, in a clone whose build folder held copies of
the flow folders of the clean ``make signoff`` of 0223c2b (routed DEFs
``5620b3f2`` and ``5884916a``). The RTL, constraints and flow of 9f805b3
equal those of 0223c2b; its bench adds the BIST snapshot run.

The first such run had no run of the partition's own in its build folder,
and failed on that alone, after 68 minutes::

  FAIL  levels       0 of 1 items passed, 0 s
          fail kurtatsch_pipe: no run of its own has judged this GDS; see 'signoff help levels'
  FAIL  record       17 of 18 items passed, 0 s
          fail power_mw: 64.631, recorded as 233.15 (within 4.66)
  SIGNOFF FAIL kurtatsch (not signed off): 28 passed; failed: levels, record

Without the partition's run, the top counts no partition power, hence the
64.6 mW. Every other check passed, among them the constraint audit of each
mode in about 67 minutes, within the 100 that the patience of 5 allows,
and the mutants at 28 of 30 and 18 of 20.

The partition's sign-off folder of the same ``make signoff`` (``SIGNOFF
PASS kurtatsch_pipe: 28 passed`` on the same GDS and RTL) was then copied
into the build folder and the run repeated::

  SIGNOFF PASS kurtatsch: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It took 66 minutes, the constraint audit of each mode about 66 of them.
Its figures equal the recorded ones: 68,512 synthesized cells, 233.15 mW
at TT (an estimate), 0.0 ps of setup at a lockup latch that borrows and
+7.5 ps of hold. This is the top's release verdict on the release 1.0
layouts on the present machine, at commit 9f805b3 rather than 0223c2b.


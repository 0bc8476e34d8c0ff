.. -----------------------------------------------------------------------------
.. mutants.rst  Surviving mutants of both levels
.. -----------------------------------------------------------------------------

==================
Surviving mutants
==================

1 Runs
======

The sign-off command's mutant draw was run on both levels with ``signoff
run ... --only bench,mutants -j 4``, each in a folder of its own. The first
runs were made on the benches as frozen with the RTL at commit eab2a4a,
and their figures equal those of the whole sign-off runs of that RTL. The
second runs were made on the benches with the tests of section 2, on the
same RTL. At the top, a third pair of runs was made on that RTL at commit
609e2e8, before the snapshot test of section 2, and at commit b91a6fd,
which adds it for ``u_pipe6``. A last top run was made at commit e356e1a,
which extends the test to every pipe. Both levels were run again with
``--only design,bench,coverage,mutants`` on the RTL change of commit
0c64914 (RTL freeze, section 3), which main carries, with the same survivors
as before. The figures are given in the following table.

=========  =======  ===============  ===================  ===================
Level      Runs     Bench            All mutants          Control mutants
=========  =======  ===============  ===================  ===================
partition  first    12 of 12 items   27 of 30 (90%)       19 of 20 (95%)
partition  second   12 of 12 items   29 of 30 (96.7%)     20 of 20 (100%)
top        first    14 of 14 items   27 of 30 (90%)       16 of 20 (80%)
top        second   14 of 14 items   28 of 30 (93.3%)     17 of 20 (85%)
top        609e2e8  14 of 14 items   28 of 30 (93.3%)     17 of 20 (85%)
top        b91a6fd  15 of 15 items   28 of 30 (93.3%)     18 of 20 (90%)
top        e356e1a  15 of 15 items   28 of 30 (93.3%)     18 of 20 (90%)
partition  0c64914  12 of 12 items   29 of 30 (96.7%)     20 of 20 (100%)
top        0c64914  15 of 15 items   28 of 30 (93.3%)     18 of 20 (90%)
=========  =======  ===============  ===================  ===================

2 Tests added
=============

Five survivors of the first runs changed BIST, either its run length or its
fault detection. Two kinds of check were added to the benches, and a third
was added later to the top bench for the survivor that remained.

The run length is now part of the specification (Design Specification,
section 3.7), measured on the unmutated partition with the descriptor
before the start placed at every offset from 23 edges before to one edge
after it. The partition bench checks the edges of ``bist_done`` and of
``desc_ready`` against it in every BIST run that starts with no ring access
open, and runs BIST with a lone descriptor taken at the start edge and at
the edge after it. The top bench checks that every pipe fed at full rate
pauses its decisions for exactly 3,637 edges.

Faults are planted by the benches in the register file models themselves.
A model looks its instance name up in a list that the bench fills
(``tb/models/kt_fault_pkg.sv``) and returns one read bit stuck at a given
value, so no bench reaches into the design. The partition bench runs BIST
four more times with one stuck bit in each macro in turn and checks that
``bist_fail`` flags exactly that macro and holds until the next run. The
top bench plants one stuck bit in every pipe for each of its seven later
BIST runs, rotating so that every pipe has each macro faulty once, and
checks all 40 bits of MBIST_STATUS read through the TAP.

Top mutant 100 drops ``~snap_pending`` from the drain condition of the
reset control of ``u_pipe6`` (``kt_reset_ctrl.sv``, line 73), so the
partition leaves DRAIN for TEST while the register file still holds an
open counter snapshot. The counter unit is idle again in the cycle in which
``snap_done`` is high, and the register file leaves its SNAP state only
one edge later. The mutant therefore starts the test, and raises
``desc_ready`` after it, exactly one edge early, and only when that cycle
is the last one the drain waits for. The counts and the BIST results stay
the same.

The top bench has a new run, ``bist_snapshot``, for this case. For every
pipe it measures at the pins the ring edge at which a counter read
crosses into the partition's core domain, counted from the header beat,
and the core edges from that crossing to the snapshot slot, from the gap
that the slot leaves under full-rate traffic. Five ring periods are 24
core periods to within 8 ps, so one read cannot tell a crossing from the
next one with a lag 4 or 5 edges shorter. The run therefore takes the lag
below 24 edges and repeats the read, each time at the ring edge where the
candidates still open predict different snapshot edges, until one
remains. One full-rate BIST run then gives the edges from the TAP update
to the start of each pipe, from its last arrival. With the pipeline
empty, the run places one read so that its snapshot falls on the start
of a BIST run, for each pipe in turn, and checks the edge at which
``desc_ready`` rises, the snapshot's count and the other three words.
Every lane is fed again during each test, because a pipe's model clears
its counters only at the first arrival after BIST and the next pipe must
hold counts of its own. The ring and TCK edges keep a fixed distance, so
only about every fifth core edge can be reached. A pipe whose snapshot
misses the window is run again as long as the total stays within 12 BIST
runs.

The values measured by the run at commit e356e1a with seed 1 are given in
the following table, together with the result of the drain change forced
into that pipe alone in a scratch copy of the reset control. The crossing
is counted in ring edges after the header beat, the lag in core edges
after the crossing and the start in core edges after the TAP update. The
crossings follow the ring's hop structure, two ring edges for every hop
from ``u_pipe0``, and the east pipes start one edge later behind their
BIST repeater.

====  ========  ===  =====  =====  ====================================
Pipe  Crossing  Lag  Start  s - e  Drain change, desc_ready rose at
====  ========  ===  =====  =====  ====================================
0     6         6    4      -1     e + 3,627, expected e + 3,628
1     8         6    4      -1     e + 3,627, expected e + 3,628
2     10        6    4      0      e + 3,628, expected e + 3,629
3     12        6    4      0      e + 3,628, expected e + 3,629
4     14        6    5      -1     e + 3,627, expected e + 3,628
5     16        6    5      -1     e + 3,627, expected e + 3,628
6     18        6    5      -1     e + 3,627, expected e + 3,628
7     20        6    5      -1     e + 3,627, expected e + 3,628
====  ========  ===  =====  =====  ====================================

Each forced run failed with that one error and no other. With seeds 1 to 5
on the unmutated RTL the run passed, measured the same crossings from 3
or 4 reads a pipe and placed every snapshot at the first attempt, in 9
BIST runs. The sign-off bench run at e356e1a placed the snapshots as in
the table.

The figure now in the Design Specification, section 3.7, was measured with
this run on the unmutated RTL and with the mutant forced into ``u_pipe6``
in a scratch copy, the ring clock's phase moved in steps of 0.8 ns in
scratch copies of the bench so that every offset of the snapshot from the
start could be reached. The results are given in the following table.

=============  ====================  ====================
s - e          desc_ready, RTL       desc_ready, mutant
=============  ====================  ====================
-6 to -4       e + 3,625             e + 3,625
-3             e + 3,626             e + 3,625
-2             e + 3,627             e + 3,626
-1             e + 3,628             e + 3,627
0              e + 3,629             e + 3,628
1              e + 3,630             e + 3,629
2              e + 3,631             e + 3,630
3              waits through BIST    waits through BIST
=============  ====================  ====================

At the bench's own clock phases the run at b91a6fd reached s - e of -2 or
-1, and the run at e356e1a reaches -1 or 0. In the mutant draw at
b91a6fd, mutant 100 failed this run with the following line.

::

  ERROR 8455.240 ns: u_pipe6: desc_ready rose at e + 3626 after a snapshot at e - 2, expected e + 3627

In the mutant draw at e356e1a, mutant 100 failed the run with the
following line. The other survivors are those of b91a6fd, and the
mutant step took 1,098 s against 1,033 s at b91a6fd.

::

  ERROR 40814.791 ns: u_pipe6: desc_ready rose at e + 3627 after a snapshot at e - 1, expected e + 3628

The bench step of ``signoff run signoff/kurtatsch.toml --only bench`` and
the run within it took the wall times in the following table. The bench
step is mostly the build of the simulation model and varies by a few
seconds from run to run.

=========  ==================  ==================  ==================
Commit     bist_snapshot       Bench step          rtl_simulation_s
=========  ==================  ==================  ==================
609e2e8    none                87.1 s              21.4 s
b91a6fd    1.8 s               93.6 s              22.5 s
e356e1a    6.0 s               86.9 s              27.4 s
=========  ==================  ==================  ==================

Only the drain change in ``u_pipe6`` is in the sign-off command's draw.
The same change in the other pipes was checked in the scratch copies
above and not by the sign-off command. Each pipe is tested at one offset
s - e, -1 or 0 at the bench's clock phases. That is enough for this
change, which moves ``desc_ready`` at every offset from -3 to 2, but a
fault that shows only at the other offsets of the window would pass.

The survivors of the first runs fared as the following table gives.

=====  =======  =======  ===================================================  ================================
Level  Number   Draw     Change                                               Later runs
=====  =======  =======  ===================================================  ================================
top    4        all      ``u_pipe6`` counter unit ``idle`` misses stage 3     caught, pause of 3,636 edges
top    93       control  ``u_pipe0`` BIST reads outside the flush             caught, pause and status
pipe   4        all      BIST check counter held in reset                     caught, ``bist_fail`` 0000
pipe   14       all      ``pipe_busy`` misses the first two stages            caught, run 12 edges short
pipe   110      control  BIST window read enable stuck at 0                   caught, ``bist_fail`` 0000
top    100      control  ``u_pipe6`` drained without the snapshot             caught at b91a6fd, 1 edge short
top    5        all      ``u_pipe0`` ring request header bit 30 stuck at 0    survives, equivalent
top    20       all      ring return stage of ``g_spine[1]`` not cleared      survives, equivalent
top    94       control  ``u_pipe6`` fill clear held through the test         survives, equivalent
top    104      control  ``u_pipe3`` response ready cleared after one cycle   survives, equivalent at the top
pipe   13       all      register bridge loses its pending request            survives, equivalent
=====  =======  =======  ===================================================  ================================

3 Survivors
===========

Each remaining survivor was compared with the unmutated design at the
ports, cycle by cycle, over every run of the bench, and its effect traced
in the RTL. The reasons are these:

- Top 5: the ring master builds its own response header and reads only bit
  23 and the beat parity of the beats that return.
- Top 20: the ring master and this return stage leave reset at the same
  edge, and the stale valid bit lasts only the first reset cycle, while the
  master is still in reset. A ring reset shorter than the specified minimum
  would show it.
- Top 94: during the test the pipeline is drained and counter reads wait,
  so clearing the windows, histograms and holding register every cycle
  leaves the state of the single clear at the end.
- Top 104: the ring master admits one message onto the ring until its
  response has left, so nothing passes ``u_pipe3`` while its response
  waits. At the partition alone the bench does catch this kind of change.
- Partition 13: a new access reaches the bridge at the earliest 6 ring
  cycles after the request falls, and the acknowledge is low again within
  about 3. A scratch bench with the ring clock down to 0.5 ns still passed.

4 Draw on the mended RTL
========================

The sign-off runs of release 1.2 (Release 1.2 sign-off runs, section 4)
drew again on the RTL of commits 949372e and 458b324. The partition gave
29 of 30 and 20 of 20 with survivor 13 as before. The top gave 28 of 30
and 17 of 20. Its survivors 6, 21, 94 and 103 are the survivors 5, 20, 94
and 104 above, under the numbers of the new draw. Survivor 108 inverts
the test of four quiet cycles in ``kt_bist_sync`` (line 90), so that the
arming waits for the TAP to leave Test-Logic-Reset instead of for four
cycles in it. After a TRST pulse that the arming counts, the TAP is in
Test-Logic-Reset with the run bit at 0, and a run bit of 1 needs
Update-DR, after the TAP has left that state. Both designs are then armed
before a run bit of 1 reaches the core domain, so the survivor is
equivalent at the pins under legal stimulus. No design change was made
for it.

5 Open
======

No survivor is open. The equivalent survivors stay as listed. No design
change was made for any survivor. The planted faults were run on the RTL only;
the gate-level runs of the sign-off command use the same models, with the
fault list left empty.

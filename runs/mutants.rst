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
which adds it. The partition bench was not changed, so the partition was
not run again. The figures are given in the following table.

=========  =======  ===============  ===================  ===================
Level      Runs     Bench            All mutants          Control mutants
=========  =======  ===============  ===================  ===================
partition  first    12 of 12 items   27 of 30 (90%)       19 of 20 (95%)
partition  second   12 of 12 items   29 of 30 (96.7%)     20 of 20 (100%)
top        first    14 of 14 items   27 of 30 (90%)       16 of 20 (80%)
top        second   14 of 14 items   28 of 30 (93.3%)     17 of 20 (85%)
top        609e2e8  14 of 14 items   28 of 30 (93.3%)     17 of 20 (85%)
top        b91a6fd  15 of 15 items   28 of 30 (93.3%)     18 of 20 (90%)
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

The top bench has a new run, ``bist_snapshot``, for this case. It measures
at the pins the core edges from a counter read's crossing into ``u_pipe6``
(the 18th ring edge after its header beat) to its snapshot slot, from the
gap that the slot leaves under full-rate traffic, and the edges from the
TAP update to the BIST start, from the last arrival of a full-rate BIST
run. With the pipe then empty, it places a read so that its snapshot falls
on the start of a second BIST run and checks the edge at which
``desc_ready`` rises, the snapshot's count and the other three words. The
ring and TCK edges keep a fixed distance, so only about every fifth core
edge can be reached, and the run retries up to twice if the snapshot
misses the window. In all runs made for this record (12 seeds and five
ring phases) the first placement was exact.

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

At the bench's own clock phases the run reaches s - e of -2 or -1. In the
mutant draw at b91a6fd, mutant 100 failed this run with the following
line.

::

  ERROR 8455.240 ns: u_pipe6: desc_ready rose at e + 3626 after a snapshot at e - 2, expected e + 3627

The new run takes 1.8 s of the simulator's wall time. The bench step of
the sign-off command took 87.1 s at 609e2e8 and 93.6 s at b91a6fd, and
the sum of its runs (``rtl_simulation_s``) went from 21.4 s to 22.5 s. The
run uses only ``u_pipe6``, so the same change in another partition would
still survive.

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

4 Open
======

No survivor is open. The equivalent survivors stay as listed. No design
change was made for any survivor. The planted faults were run on the RTL only;
the gate-level runs of the sign-off command use the same models, with the
fault list left empty.

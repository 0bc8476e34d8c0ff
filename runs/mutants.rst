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
same RTL. The figures are given in the following table.

=========  ======  ===============  ===================  ===================
Level      Runs    Bench            All mutants          Control mutants
=========  ======  ===============  ===================  ===================
partition  first   12 of 12 items   27 of 30 (90%)       19 of 20 (95%)
partition  second  12 of 12 items   29 of 30 (96.7%)     20 of 20 (100%)
top        first   14 of 14 items   27 of 30 (90%)       16 of 20 (80%)
top        second  14 of 14 items   28 of 30 (93.3%)     17 of 20 (85%)
=========  ======  ===============  ===================  ===================

2 Tests added
=============

Five survivors of the first runs changed BIST, either its run length or its
fault detection. Two kinds of check were added to the benches.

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
checks all 40 bits of MBIST_STATUS read through the TAP. The survivors of
the first runs fared as the following table gives.

=====  =======  =======  ===================================================  ================================
Level  Number   Draw     Change                                               Second runs
=====  =======  =======  ===================================================  ================================
top    4        all      ``u_pipe6`` counter unit ``idle`` misses stage 3     caught, pause of 3,636 edges
top    93       control  ``u_pipe0`` BIST reads outside the flush             caught, pause and status
pipe   4        all      BIST check counter held in reset                     caught, ``bist_fail`` 0000
pipe   14       all      ``pipe_busy`` misses the first two stages            caught, run 12 edges short
pipe   110      control  BIST window read enable stuck at 0                   caught, ``bist_fail`` 0000
top    100      control  ``u_pipe6`` drained without the snapshot             survives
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

- Top 100: the mutant starts the test while a counter snapshot is still in
  progress, so it differs only when a snapshot is open at the start edge.
  The run length of section 3.7 leaves that case out, and the top bench
  cannot place a snapshot on that edge through the TAP and the ring
  synchronizers.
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

Top 100 stays open: a check would need either the snapshot case in the
specification's run length or a bench that can start BIST on a chosen
edge at the top. The equivalent survivors stay as listed. No design change
was made for any survivor. The planted faults were run on the RTL only;
the gate-level runs of the sign-off command use the same models, with the
fault list left empty.

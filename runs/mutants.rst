.. -----------------------------------------------------------------------------
.. mutants.rst  Surviving mutants of both levels
.. -----------------------------------------------------------------------------

==================
Surviving mutants
==================

1 Runs
======

The sign-off command's mutant draw was run on both levels with ``signoff
run ... --only bench,mutants -j 4``, each in a folder of its own, on the
benches as frozen with the RTL at commit eab2a4a. Both benches passed, and the draws gave the
figures of the following table, the same as the whole sign-off runs.

=========  ===============  ===================  ===================
Level      Bench            All mutants          Control mutants
=========  ===============  ===================  ===================
partition  12 of 12 items   27 of 30 (90%)       19 of 20 (95%)
top        14 of 14 items   27 of 30 (90%)       16 of 20 (80%)
=========  ===============  ===================  ===================

2 Survivors
===========

Each survivor was compared with the unmutated design at the ports, cycle by
cycle, over every run of the bench, and its effect traced in the RTL. None
changes a decision, a count or a register value that the specification
defines, so no check written from the specification can catch it. They
fall into three kinds, listed in the following table: equivalent under
legal stimulus, changes of BIST timing that the specification leaves open
(it bounds a BIST run at 16,384 cycles), and losses of BIST fault detection,
which show only with faulty register file models.

=====  =========  =======  ======================================================  ===========
Level  Number     Draw     Change                                                  Kind
=====  =========  =======  ======================================================  ===========
top    4          all      ``u_pipe6`` counter unit ``idle`` misses stage 3        BIST timing
top    5          all      ``u_pipe0`` ring request header bit 30 stuck at 0       equivalent
top    20         all      ring return stage of ``g_spine[1]`` not cleared         equivalent
top    93         control  ``u_pipe0`` BIST reads outside the flush                BIST timing, fault detection
top    94         control  ``u_pipe6`` fill clear held through the test            equivalent
top    100        control  ``u_pipe6`` drained without the snapshot                BIST timing
top    104        control  ``u_pipe3`` response ready cleared after one cycle      equivalent at the top
pipe   4          all      BIST check counter held in reset                        fault detection
pipe   13         all      register bridge loses its pending request               equivalent
pipe   14         all      ``pipe_busy`` misses the first two stages               BIST timing
pipe   110        control  BIST window read enable stuck at 0                      fault detection
=====  =========  =======  ======================================================  ===========

The reasons, in brief:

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
  about 2. A scratch bench with the ring clock down to 0.5 ns still passed.
- Top 4 and 100, partition 14: the test starts one cycle early, so
  ``bist_done`` and ``desc_ready`` rise earlier. Decisions and counts are
  unchanged. A scratch bench that took a descriptor on the edge where
  ``desc_ready`` falls gave the same decisions (partition 14).
- Top 93, partition 4 and 110: with the stuck-bit register file models
  (``tb/models/stuck``) the unmutated partition flags ``bist_fail`` 1111
  and the mutants 1100 (110) and 0011 (4), so BIST loses part of its fault
  detection. The sign-off bench runs on the good models only.

3 Open
======

The fault-detection survivors stay open. Catching them needs a bench run
with the stuck-bit models inside the sign-off mutant draw, which the
sign-off configuration does not offer; the own MBIST check on the routed
netlists (``make mbist-sim-stuck``) flags the stuck bit on the unmutated
design only. The BIST timing survivors stay open until the specification
gives the exact length of a BIST run. No test was added, and no design
change was made.

.. -----------------------------------------------------------------------------
.. design_review.rst  Review findings, fixes and their coverage
.. -----------------------------------------------------------------------------

==========================
Kurtatsch-TM Design Review
==========================

1 Scope
=======

The plan of Kurtatsch-TM was reviewed once before design work, from the
requirements and the plan alone. Each finding is a concrete failing case
that was worked through the plan. Rows R1 to R11 are the findings of that
review. Rows R12 to R15 come from a second reading of the plan. The plan was
fixed as each row states, and the fixes are part of the Design
Specification (DS), the Interface Specification (IS) and the Integration
Notes (IN), whose sections the table cites.

A serious finding breaks the function or a sign-off target. A minor one
breaks a check or a budget that a local change restores. A later change of
the architecture is reviewed in the same way and added here.


2 Findings
==========

The findings, their fixes and the runs that cover them are listed in the
following table. Bench runs are named by bench and run, and flow runs by
stage and level.

====  ==================================  =======  ======================================  ==============================
No.   Failing case                        Sev.     Fix, or reason for none                 Covered by
====  ==================================  =======  ======================================  ==============================
R1    Consecutive decisions of one        serious  Each counter write in flight is         partition bench, runs counters
      counter read its word at the edge            forwarded to a later read of its word   and counter_read
      at which the previous one writes             (DS 3.5).
      it. 1,000 back-to-back enqueues
      count as 500, about 6% of counts
      are lost in random traffic, and a
      ring read just after a decision is
      stale.
R2    BIST in mid-traffic leaves the      serious  A BIST start lowers ``desc_ready`` and  partition bench, run
      window bytes at their March values           drains the pipeline, and the end of     bist_traffic. top bench, run
      while the histogram keeps its                BIST repeats the reset initialization   tap_bist
      counts. Bin counts wrap, q passes            (DS 3.7).
      1,024 and about 7/8 of the traffic
      is dropped with free queues.
R3    With TRST sampled on TCK and TCK    serious  A partition starts BIST only on a       top bench, run
      stopped, the TAP keeps a random              rising edge of ``bist_run`` after its   tap_random_state. Four-state
      run bit, which reaches all                   core reset. TRST needs TCK running (IN  reset simulation
      partitions when core reset ends.             2.2), and BIST is armed as in R14.
R4    The kit's fakeregfile models        serious  Project models with the LEF pins, two   macro check of both sign-off
      cannot carry the simulations. The            clocks, per-bit mask, overwrite,        runs. Routed MBIST with the
      128x64 model is single-port with             random start, an assertion on a         good and the stuck-bit models
      other pin names, the 32x46 model             same-edge read and a stuck-bit
      does not compile, and both OR                variant, named as the macro models in
      their writes, so a good macro                sign-off (DS 7.2).
      fails March.
R5    The 11 x 31-bit product, a 42-bit   serious  Carry-save form from S3 to S6, with     trial placement, partition
      add and eight compares in S5 take            each compare taken as the sign of a     (slow-corner stage paths)
      about 1,200 ps at the slow corner            folded sum (DS 3.2).
      against 833 ps, the prefix tree in
      S3 about 1,000 ps, and the latency
      leaves no stage to add.
R6    The top estimate left out the 64    serious  Size corrected from the first           trial synthesis, top. trial
      pair FIFOs. A credit round trip of           synthesis, entry clocks gated by write  placement, top (power)
      4 cycles needs 4 entries each,               enable, repeater flops only where 833
      about 16,000 flops, so the top has           ps needs them (DS 1.2, 4.1).
      45,000 to 55,000 cells, not
      30,000, with more clock power and
      chains.
R7    The top had no rails for its        minor    M1, M2, M5 and M6 in the spine, west    trial routing, top (grid check
      cells, so the grid check fails,              end and south strip, and the spine      and spine congestion)
      and the spine straps take M6                 width derived with the straps and the
      tracks.                                      ring return (DS 5.3, 6.1).
R8    At about 2.5 W/mm2 and 50 um bumps  minor    0.4% in the partition and 2.0% at the   sign-off run, partition and
      the top drops about 2.0% against             top, with the pad footprints on M9 as   top (ir)
      the 1.8% it was given, while a               sources (DS 6.3).
      partition drops about 0.2%.
R9    The kit's macro views carry 1.345   minor    Power views without the placeholder     sign-off run, partition (power
      pJ per clock edge, so a counter              internal power, macro clocks gated to   per instance)
      macro accessed in each cycle reads           accesses (DS 6.4).
      6.5 mW against 1.5 mW, and
      sign-off adds the budget on top.
R10   The MBIST enable was held at 0 in   minor    Capture leaves the MBIST enable free    sign-off run, partition and
      capture, but patterns can load it            (DS 2.2).                               top (capture mode)
      with 1, so the
      bypass-to-comparator paths were
      timed in no mode.
R11   A 46-bit counter read as two        minor    One slot reads both macro words into a  partition bench, run
      32-bit ring words tears when a               holding register that serves all four   counter_read
      carry passes between the reads,              ring words (DS 3.5, IS 9.4).
      giving a value 4 GiB off.
R12   The ring has no backpressure and    serious  Settled as an interface rule. The       top bench, run ring
      no reserved slot for a response,             whole ring has one request
      so a second request meets the                outstanding, writes included. A second
      response on ``ring_out`` and one             request for this block is dropped and
      of them is lost.                             flagged in RING_STATUS (IS 8.2, IN 4).
R13   After a core reset alone the        serious  Settled as an integration rule. The     partition bench, runs resets
      occupancy restarts at 0, and                 buffer discards the pipe's packets      and bist_traffic
      releases of old packets cancel the           during a core reset and sends no
      charges of new ones.                         releases for them afterwards (IN 3.4).
                                                   BIST keeps the occupancy and goes on
                                                   applying updates, so it needs no rule.
R14   Resetting the TAP with TMS can      serious  The west end arms BIST only after it    top bench, run
      start BIST in live traffic. A                has seen the TAP in Test-Logic-Reset    tap_random_state
      random power-up state in Exit1-DR            with the run bit low for 4 consecutive
      with 1 shifted into the run bit              core cycles since the end of core
      reaches Update-DR at the first               reset (DS 4.3).
      TMS-high cycle.
R15   A staggered reset release lets a    serious  A balanced core reset tree, so that     top bench, run reset_release
      lane send into a pair FIFO still             all distributor segments and
      in reset, or return a credit to a            partitions leave reset at the same
      lane still in reset, which loses             edge (DS 2.3, 4.4).
      descriptors and credits.
====  ==================================  =======  ======================================  ==============================


3 Status
========

At the time of writing nothing in the table has been run, and each entry
in the last column is planned. No test named here is claimed to pass. The
runs record will give each result as it comes.

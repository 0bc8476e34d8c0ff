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
review, and rows R12 to R15 come from a second reading of the plan. Row R16
is a failing case that the four-state reset check found in the RTL, which
changed the BIST arming at the top. It is recorded in the same form.
The fixes are part of the Design Specification (DS), the Interface
Specification (IS) and the Integration Notes (IN), whose sections the table
cites.

A serious finding breaks the function or a sign-off target. A minor one
breaks a check or a budget that a local change restores.


2 Findings
==========

The findings, their fixes and the runs that cover them are listed in the
following table. Bench runs are named by bench and run, and flow runs by
stage and level. A run is marked planned while it does not exist or does
not pass yet. Section 3 gives the results of the runs that have been made.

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
R3    With TRST sampled on TCK and TCK    serious  A partition starts BIST only on a       top bench, runs
      stopped, the TAP keeps a random              rising edge of ``bist_run`` after its   tap_random_state, tap_bist and
      run bit, which reaches all                   core reset. The west end arms BIST      tap_stopped_trst, and make
      partitions when core reset ends.             only after a TRST pulse during which    bench-power-up. Four-state
                                                   the core domain has seen 3 falling      reset check of the top on RTL
                                                   edges of TCK since core reset, so a     and netlist, runs tck_running,
                                                   TAP whose TCK never ran cannot start    tck_stopped and
                                                   it (DS 4.3, IN 2.2, 2.3).               tck_stopped_trst
R4    The kit's fakeregfile models        serious  Project models with the LEF pins, two   macro check of both sign-off
      cannot carry the simulations. The            clocks, per-bit mask, overwrite,        configurations (planned).
      128x64 model is single-port with             random start, an assertion on a         Routed MBIST with the good and
      other pin names, the 32x46 model             same-edge read and a stuck-bit          the stuck-bit models (planned)
      does not compile, and both OR                variant, named as the macro models in
      their writes, so a good macro                sign-off (DS 7.2).
      fails March.
R5    The 11 x 31-bit product, a 42-bit   serious  Carry-save form from S3 to S6, with     placement, partition (WNS
      add and eight compares in S5 take            each compare taken as the sign of a     +40.7 ps at the slow corner).
      about 1,200 ps at the slow corner            folded sum (DS 3.2).                    Routed timing of both levels
      against 833 ps, the prefix tree in                                                   (planned)
      S3 about 1,000 ps, and the latency
      leaves no stage to add.
R6    The top estimate left out the 64    serious  Size corrected from the first           synthesis, top (45,425 cells,
      pair FIFOs. A credit round trip of           synthesis, entry clocks gated by write  22,369 registers). Power of
      4 cycles needs 4 entries each,               enable, repeater flops only where 833   the placed top (planned)
      about 16,000 flops, so the top has           ps needs them (DS 1.2, 4.1).
      45,000 to 55,000 cells, not
      30,000, with more clock power and
      chains.
R7    The top had no rails for its        minor    M1, M2, M5 and M6 in the spine, west    routing, top, with the grid
      cells, so the grid check fails,              end and south strip, and the spine      check and the spine's
      and the spine straps take M6                 width derived with the straps and the   congestion (planned)
      tracks.                                      ring return (DS 5.3, 6.1).
R8    At about 2.5 W/mm2 and 50 um bumps  minor    0.4% in the partition and 2.0% at the   ir check of both sign-off
      the top drops about 2.0% against             top, with the pad footprints on M9 as   configurations (planned)
      the 1.8% it was given, while a               sources (DS 6.3).
      partition drops about 0.2%.
R9    The kit's macro views carry 1.345   minor    Power views without the placeholder     power check of the partition,
      pJ per clock edge, so a counter              internal power, macro clocks gated to   per instance (planned)
      macro accessed in each cycle reads           accesses (DS 6.4).
      6.5 mW against 1.5 mW, and
      sign-off adds the budget on top.
R10   The MBIST enable was held at 0 in   minor    Capture leaves the MBIST enable free    capture mode of the
      capture, but patterns can load it            (DS 2.2).                               constrained and slack checks,
      with 1, so the                                                                       both levels (planned)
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
R14   Resetting the TAP with TMS can      serious  A TAP reset by TMS alone, or a TRST     top bench, runs
      start BIST in live traffic. A                pulse with TCK stopped, never arms      tap_random_state, tap_bist and
      random power-up state in Exit1-DR            BIST. Arming needs a TRST pulse with 3  tap_stopped_trst, and make
      with 1 shifted into the run bit              TCK edges seen in the core domain       bench-power-up
      reaches Update-DR at the first               since the end of core reset, and then
      TMS-high cycle.                              the TAP seen in Test-Logic-Reset with
                                                   the run bit low for 4 consecutive core
                                                   cycles (DS 4.3).
R15   A staggered reset release lets a    serious  A balanced core reset tree, so that     top bench, run reset_release
      lane send into a pair FIFO still             all distributor segments and
      in reset, or return a credit to a            partitions leave reset at the same
      lane still in reset, which loses             edge (DS 2.3, 4.4).
      descriptors and credits.
R16   In a four-state simulation with     serious  The TRST and TCK pins have their own    four-state reset check of the
      TCK stopped, arming from the TAP's           synchronizers into the core domain,     top on RTL and netlist, runs
      unknown state made ``bist_run``              and arming waits for a TRST pulse with  tck_running, tck_stopped and
      unknown at every partition, which            3 TCK edges seen there, so it stays at  tck_stopped_trst, and top
      then made no decisions. On the               a known 0 with TCK stopped, with or     bench, runs tap_random_state
      netlist the same happened with TCK           without a TRST pulse. The TRST pin's    and tap_stopped_trst
      running, because core reset ended            path is bounded from the pin (DS 2.6,
      before the TAP reset.                        4.3).
====  ==================================  =======  ======================================  ==============================


3 Status
========

The results of the runs named above as they stood at commit c4ae318,
before any layout was routed in detail, are given in the following table.
The sign-off runs were made with ``signoff run CONFIG --only design,bench``
on a clean export of that commit. The sign-off runs of the routed layouts
are recorded with the project's runs.

==============================  ============================================================
Run                             Result
==============================  ============================================================
sign-off design, partition      14 of 14 items pass
sign-off bench, partition       all 8 runs pass, workload at 1.0 decisions per cycle
sign-off design, top            14 of 14 items pass
sign-off bench, top             all 8 runs pass, workload at 8.0 decisions per cycle
four-state reset check, top     RTL passes with TCK running and stopped. The netlist run
                                waits for the next synthesis of the top.
synthesis, partition            39,236 cells, 5,826 registers, 5,140 um2 with the macros
synthesis, top                  45,425 cells, 22,369 registers
placement, partition            WNS +40.7 ps, TNS 0 at the slow corner with OCV and
                                uncertainty, ideal clocks
placement, top                  functional paths met, -94 ps at global-route wire
                                estimates (Design Specification, section 8.3)
==============================  ============================================================

The result of the four-state reset check is taken from its run record.

.. -----------------------------------------------------------------------------
.. signoff-top.rst  Top sign-off, whole runs
.. -----------------------------------------------------------------------------

=========================
Top sign-off, whole runs
=========================

The top ``kurtatsch`` was taken from RTL to GDS with ``make LEVEL=kurtatsch
gds`` on the flow of commit d1e8ece, with the partition's views from its
signed-off layout, and judged by whole ``signoff run signoff/kurtatsch.toml``
runs on that layout. The first run took 43 minutes at ``-j 10`` and ended
``SIGNOFF FAIL kurtatsch (not signed off): 23 passed``. Its failures were
of the configuration and the pending list as much as of the design, so the
configuration and the list were mended (commit 9bb9a72) and the run was
repeated whole with ``--record`` on the same layout. The second run took
42 minutes and ended as follows::

  SIGNOFF OPEN kurtatsch (not signed off): 26 passed; open: slack, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, faults, record

Its figures are recorded in ``runs/signoff.csv``.

1 First run
===========

The first run failed or left open the checks in the following table.

===========  ========================================================  ==========================================
Check        Finding                                                   Action
===========  ========================================================  ==========================================
crossings    nothing failed; the pending row of the first routed       row removed
             pass was left over
equiv, rtl   the inserted-scan entry named the partitions'             entry holds those pins low instead, as
             ``scan_in`` pins as ports, which they are not             the RTL ties them (``--only equiv,rtl``
                                                                       then passed both, 6 of 7 items, the
                                                                       seventh being the stale pending row)
record       ``runs/signoff.csv`` had no row for the top               run repeated with ``--record``
clocks       port registers in capture mode 197 ps from the mean       listed as open
slack        func and BIST setup -26.7 ps, capture setup -82.5 ps      listed as open
electrical   slew at 40 pins at SS                                     listed as open
===========  ========================================================  ==========================================

The excerpt below gives the timing lines of the first run::

  fail setup/func/SS: -0.026705 ns (at least 0), occ_data[242] to u_pipe7/occ_data[18]; 94 of 48308 endpoints miss
  fail setup/capture/SS: -0.082532 ns (at least 0), ring_in_data[28] to u_ring_master.in_for_block$_DFF_P_/D; 130 of 48190 endpoints miss
  fail port_skew/capture/SS/core_clk: 0.19717 ns (at most 0.04165), u_tap.tdo$_DFF_N_/CLK at 0.8368, mean 0.6396; 100 of 1141 port registers over
  fail slew/func/SS: 40 pins over; worst u_test_ctrl.u_ring_clock_mux.u_mux/B2 2.49 ns (at most 0.32), _074190_/Y 2.386 ns (at most 0.32)

2 Results
=========

The figures of the layout are given in the following table. Both runs
read the same layout and gave the same figures.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
cells, buffers and ties aside   68,293 (60,000 planned, at most 90,000)
synthesized cells               68,440
cell area, top's own cells      15,889 um2
die                             853.47 x 133.65 um
wire length                     1.073 m
setup, func and BIST at SS      -26.7 ps, 94 endpoints
setup, capture at SS            -82.5 ps, 130 endpoints
setup, shift                    met
hold, every mode and corner     +11.6 ps
static drop, VDD and VSS        1.45% and 1.46% (limit 2.0%)
power, workload at TT           235.7 mW
router and DRC                  0 opens, shorts and rule violations; DRC
                                deck of 258 rules passed
LVS                             0 opens of 110,892 nets, 0 shorts
lines, branches covered         99.2%, 98.5%
mutants caught                  90% all (27 of 30), 80% control (16 of 20)
gate simulation                 9 tests on the synthesized and the final
                                netlist, 4 starts each, all pass
==============================  ==========================================

Shift mode meets setup and every mode meets hold, where the first routed
pass of the top missed shift hold by 917 ps and capture hold by 856 ps.
The ring trunk, the paired synchroniser stages and the repair of all four
modes in the flow made the difference (Top core clock tree, sections 3 to
5). The flow's own reading against the partition's views was far worse
(-432.0 ps), and the flat strip far better (-35.5 ps in capture mode only,
Flat timing of the strip, section 5).

3 Open
======

The checks that stay open are listed in ``signoff/pending`` with their
figures. They are the setup misses above, the port skew of the TAP
registers in capture mode, whose TCK tree hangs below the core trunk's
first tap, and the slew on the ring clock multiplexer's select pins, which
moved with the ring trunk while their drivers stayed at the west end, on
the stretches of the ``test_mode`` repeater chain and on partition scan
inputs behind hold cells.

4 Not checked here
==================

The DRC deck ran on a sample of the die's windows, as the sign-off command
chooses. The register files and the partitions are read through their
views, so paths through a partition are timed against its timing model.
The hold-buffer target (under 7% of the cell area) is judged by the layout
target check, which the top failed at 9.16% on that layout.

5 Sign-off pass from a clean checkout
=====================================

After the timing correlation (``runs/timing-correlation.rst``), the west
end's own taps, the tap balance, the local select drivers and the
finishing rounds (Top core clock tree, section 7), ``make signoff`` ran on
a clean clone of commit 614c49b with an empty build folder. It built both
levels from RTL to GDS (the same DEF files as the working build), and its
whole sign-off runs with ``--record`` ended as follows::

  SIGNOFF PASS kurtatsch_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS kurtatsch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run took 36 minutes, most of it in the clocks, constraint and
DRC checks. Its figures are given in the following table, beside those of
the second run of section 1.

==============================  ======================  ======================
Figure                          Flow of d1e8ece         Commit 614c49b
==============================  ======================  ======================
synthesized cells               68,440                  68,512
placed cells                    not kept                83,797
cell area, top's own cells      15,889 um2              14,076 um2
die                             114,066 um2             114,066 um2 (goal 115,200)
setup, every mode at SS         -82.5 ps                met (0 ps at a lockup
                                                        latch that borrows)
hold, every mode and corner     +11.6 ps                +7.5 ps
port skew, capture at SS        197 ps                  21.6 ps (limit 41.65)
port skew, func at SS           39.9 ps                 14.0 ps
slew, pins over at SS           40                      0
static drop, VDD and VSS        1.45%, 1.46%            1.44%, 1.44%
power, workload at TT           235.7 mW                233.1 mW
wire length                     1.073 m                 1.052 m
router and DRC                  0                       0 (deck on 241 of
                                                        1,204 windows)
lines, branches covered         99.2%, 98.5%            99.2%, 98.5%
mutants caught                  90%, 80%                90%, 80%
hold buffers (flow)             9.16%                   2.31%
==============================  ======================  ======================

The own checks that ``make signoff`` runs after the two sign-off runs
passed: layout targets of both levels, scan chain checks and shift
simulation (12 and 96 chains), memory BIST through the TAP on the routed
netlists (good models pass, the stuck bit is flagged in pipe 5, macro 2)
and the four-state reset check with TCK running and stopped. The flat
timing of the strip then failed on hold at FF by up to 4.2 ps (Flat timing
of the strip, section 6), and ``make signoff`` stopped there. The hand-off
views of both levels were built by hand afterwards in the same clone
(``make LEVEL=... handoff``), so the design is not signed off.

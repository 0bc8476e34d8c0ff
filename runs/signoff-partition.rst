.. -----------------------------------------------------------------------------
.. signoff-partition.rst  Partition sign-off, first pass
.. -----------------------------------------------------------------------------

==============================
Partition sign-off, first pass
==============================

The partition ``kurtatsch_pipe`` was taken from RTL to GDS with
``make route-pipe`` and judged by a whole ``signoff run
signoff/kurtatsch_pipe.toml --record`` on the flow of commit c703ac4 (the
layout was built from its working tree before the clock tree stage gained
the top's trunk hook, which does nothing at the partition). The run ended
``SIGNOFF PASS kurtatsch_pipe: 28 passed``, and its figures are recorded in
``runs/signoff.csv``.

Both the flow and the whole sign-off run were repeated from an empty build
folder on the checkout of commit 5bfa3ae, whose partition inputs are those
of the first pass. The flow's repair rounds gave the same readings (setup
+1.5 ps, hold +7.9 ps, 3,436 hold buffers), and the run ended ``SIGNOFF
PASS kurtatsch_pipe: 29 passed`` with the figures of the table below, the
extra check being the record check.

1 Flow
======

The layout stages time all four modes from the clock tree on. Capture mode
is sized alone first, since the ring stop logic, built for the 4 ns ring
clock, has to meet 833 ps when the test multiplexer selects ``core_clk``.
Every mode is then a scene of its own at the slow and fast corners for hold
and setup repair, after global routing too. After detailed routing, repair
rounds on extracted wires reroute only the nets that they touch.

The first pass stopped on two faults, which the table below lists with
their fixes.

==========================  ==========================================  ===================================================
Check                       Failure                                     Fix
==========================  ==========================================  ===================================================
electrical (port buffers)   8 ``scan_out`` ports driven by a lockup     a buffer between each chain's last latch and its port
                            latch with no buffer
gatesim, power, ir          the bench required ``scan_out`` low, which  the check was dropped: the interface specification
                            a stitched netlist does not give            ties the ports low only until stitching
==========================  ==========================================  ===================================================

2 Results
=========

The sign-off run gave the following figures. Power and drop are at the
typical corner on the workload run, with the register files' typical views
derived from the kit's single view, so they are estimates.

==============================  ====================
Figure                          Value
==============================  ====================
synthesized cells               36,891
registers                       5,834
placed cells                    43,731
cell area                       5,208 um2
die                             94.392 x 89.910 um
utilization                     74.2%
setup slack, worst mode/corner  +46.7 ps
hold slack, worst mode/corner   +12.6 ps
clock latency, skew             217 ps, 17 ps
router and DRC violations       0, 0
lines, branches covered         99.5%, 99.0%
mutants caught                  90% all, 95% control
power                           21.1 mW (9.0 mW macros)
static drop                     0.30% (limit 0.4%)
==============================  ====================

The layout tool's own reading at the end of its repair rounds was +1.5 ps
setup and +7.9 ps hold over every mode, with 3,436 hold buffers (4.42% of
the cell area). The layout picture is ``runs/kurtatsch_pipe_final.png``.

3 Not checked here
==================

The DRC deck ran on 36 of the die's 90 windows, as the sign-off command
chooses, and 19,530 markers of 12 rules that stock blocks also break were
not judged. The register files are black boxes with their LEF pins. Flat
timing with the top is a separate check.

4 Repeat on the plain timing aim
================================

The flow was run again after the layout tool's timing was set to read as
sign-off does (``runs/timing-correlation.rst``), with the placement script
buffering every port, on the checkout of commit c4b513f. A first run on the
plain aim without the port buffers failed the electrical check
(``port_buffers: 1 ports meet logic with no buffer or pad between:
ring_in_valid``), since the repair had left that input bare. The whole
``signoff run signoff/kurtatsch_pipe.toml --record`` on the repeated
layout ended ``SIGNOFF PASS kurtatsch_pipe: 28 passed`` in 533 s, with the
outline goal of 8,570 um2 met. The figures of both runs are compared in the
following table.

==============================  ================  ================
Figure                          Commit 5bfa3ae    Commit c4b513f
==============================  ================  ================
cell area                       5,208 um2         4,994 um2
die                             8,487 um2         8,487 um2
setup slack, worst              +46.7 ps          +32.1 ps
hold slack, worst               +12.6 ps          +8.3 ps
hold buffers (flow)             4.42%             1.88%
flow reading, setup and hold    +1.5, +7.9 ps     +14.2, +7.5 ps
lines, branches covered         99.5%, 99.0%      99.5%, 99.0%
mutants caught                  90%, 95%          90%, 95%
power                           21.1 mW           21.1 mW
static drop                     0.30%             0.31%
==============================  ================  ================

The hold margin at FF (+8.3 ps) is under the 12.6 ps of the earlier pass,
since hold repair no longer pads for crosstalk that sign-off does not read.

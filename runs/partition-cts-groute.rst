.. -----------------------------------------------------------------------------
.. partition-cts-groute.rst  Partition clock tree and global routing
.. -----------------------------------------------------------------------------

==========================================
Partition clock tree and global routing
==========================================

The partition ``kurtatsch_pipe`` was taken from placement through a first
clock tree and global routing with ``make groute-pipe`` on commit 7cf666b,
to judge the floorplan and the timing before detailed routing. The clock
tree stage builds ``core_clk`` and ``ring_clk`` with BUFx4 to BUFx12 cells
in RVT, clusters of 20 registers within 30 um, clock wire values of M5 and
a skew limit of 40 ps. The macros' clock pins are held off the tree while
it is built. The constraints are then read again, so that the port budgets
follow the tree, and setup and hold are repaired with the slow corner for
setup and the fast corner for hold (hold margin 5 ps). Global routing uses
M2 to M6 for signals with adjustments of 0.5 on M2, 0.3 on M3 and 0.2 on
M4 to M6.

Macro clock gates
=================

The first tree clocked the four macros about 240 ps after the registers.
Each macro clock pin hangs behind an ``ICGx1`` from its wrapper, which drove
the 25 fF of pin and wire with a slew of 387 ps at the slow corner::

   1039.14 ^ clkbuf_leaf_24_core_clk/Y (BUFx8_ASAP7_75t_R)
   1213.74 ^ u_packet_sram.u_write_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)   slew 386.67

Hold repair then padded every register path into the macros, took 1,946
buffers and pushed setup to -3.7 ps as it moved cells to make room. The
stage now swaps each macro clock gate for ``ICGx4`` before the tree is
built. The macro pins are then clocked 100 to 130 ps after the registers
(the gate's own delay), and hold repair needs 1,390 buffers.

Global-route parasitics
=======================

On global-route parasitics the byte counter macro's write data missed setup
by 63 ps. The path runs from the counter clear register through a fanout
tree and a ``HB1xp67`` that setup repair had placed as a buffer on a long
net to the east macro::

   1097.10 ^ rebuffer2513/Y (HB1xp67_ASAP7_75t_R)   slew 264.80
   1106.57 ^ u_byte_sram.g_macro.u_macro/wdata_in[37] (fakeregfile_32x46)
    -63.04   slack (VIOLATED)

The routing stage now repairs design rules, setup and hold inside an
incremental global route, legalizes, and routes again in full for the
guides and the overflow on record. Setup came to +5.0 ps.

Results
=======

The following table gives the figures at each step. Setup is at the slow
corner and hold the worst over both corners, in mission mode.

===========================  =========  ==========  ============  ===========
Figure                       placed     clock tree  global route  global route
                                        stage       before fix    after fix
===========================  =========  ==========  ============  ===========
setup WNS (ps)               +39.0      +0.6        -63.0         +5.0
setup TNS (ps)               0          0           -692.9        0
hold WNS (ps)                not timed  +5.1        -1.5          +6.1
hold buffers                 0          1,390       1,390         2,055
hold buffer area (um2)       0          98.8        98.8          137.2
hold buffer share of cells   0          1.96%       1.96%         2.69%
cell area (um2)              5,665      5,842       5,842         5,898
utilization                  70%        72%         72%           73%
overflowing gcell edges      n/a        n/a         3             2
===========================  =========  ==========  ============  ===========

The first tree with ``ICGx1`` gates gave setup -3.7 ps, hold +5.1 ps and
1,946 hold buffers (3.00% of the cell area).

The tree of ``core_clk`` holds 407 buffers over 5,856 sinks, the ring
registers included, which the test clock multiplexer passes. The builder
reports::

   [INFO CTS-0901]  Latency 208.8 - 232.2 ps, skew 23.4 ps, largest slew at a register 38.3 ps, wire 9193 um
   [WARNING CTS-0928] By the timer the registers of core_clk lie 61.1 ps apart, over all ways and edges, derates included.
   [WARNING CTS-0928] By the timer the registers of ring_clk lie 45.0 ps apart, over all ways and edges, derates included.

After global routing the earliest register of ``core_clk`` is clocked at
186 ps at the slow corner, and the macro clock pins are the latest sinks at
about 330 ps. The setup skew report therefore reads 147 ps between a
macro read clock and a counter register, and the hold skew report -69 ps
from a counter register to a macro. ``ring_clk`` shows 184 to 223 ps of
latency and 40 ps of setup skew. ``scan_en`` reaches 5,858 scan enable
pins through 301 buffers and inverters, seven levels deep, with at most 45
loads on a net. Global routing ends with two gcell edges one track over
their adjusted capacity, at x = 66 um and y = 25 um in the south half of
the partition. Before the repair three edges were over, at x = 55 um. No slew, capacitance or fanout limit is violated.

The worst paths after global routing are listed below.

========================================================  ==========================================  ========
Start                                                     End                                         Slack
========================================================  ==========================================  ========
``u_occupancy.occupancy[392]``                            ``u_decision_unit.s4_free[175]``            +5.0 ps
``u_pipe_regs.request_addr[4]``                           ``u_pipe_regs.core_rdata[8]``               +8.3 ps
``u_prefix_sum.s4_quantile[7]``                           ``u_decision_unit.s5_negated_sum[33]``      +11.2 ps
``ring_in_data[8]`` (hold, fast corner)                   ``u_ring_stop.in_data[8]``                  +6.1 ps
========================================================  ==========================================  ========

The hold buffer limit of the stage was seen to stop it with
``HOLD_AREA_LIMIT=1.0`` on the command line (1.96% against 1.0%).

Not checked
===========

Only mission mode is repaired in the flow. A check of the global-route
database on placement estimates in the other modes found capture mode at
-351 ps, on ring stop logic that is sized for the 4 ns ring clock and has
to meet 833 ps when the multiplexer selects ``core_clk``, and BIST mode at
-123 ps setup and -89 ps hold on the byte counter macro's address and mask
pins behind the BIST multiplexers. Shift mode was not timed on its own.
Two trials on the routed database point to the fix. Setup repair in
capture mode alone brought it from -351 ps to +1.7 ps by sizing. A repair
with scenes for the capture and BIST modes added beside mission mode
brought hold to +1.2 ps and BIST setup to +9.3 ps, but left capture at
-296 ps on the ring stop and added 1,706 hold buffers, so the flow does not
use it yet. Every mode needs repair before detailed routing. M1 is left to the
cell pins and rails, so signals are routed on M2 to M6. Nothing was routed
in detail or extracted, and the figures rest on the macros' typical-only
Liberty with the doubled derate, so they are estimates. The layout picture
(``build/flow/kurtatsch_pipe/groute/kurtatsch_pipe.png``) shows the cells
and grid of the routed database, not the route guides.

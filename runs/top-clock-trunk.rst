.. -----------------------------------------------------------------------------
.. top-clock-trunk.rst  Top core clock tree
.. -----------------------------------------------------------------------------

===================
Top core clock tree
===================

The top is an 853 x 134 um strip with ``core_clk`` entering at the middle
of its north edge. Its 23,000 registers lie in the spine along the north
edge and at the west end, and the eight partitions' clock pins each carry
their own tree of about 290 ps at the slow corner (``max_clock_tree_path``
in the partition's timing view).

1 Tree builder alone
====================

The layout tool's tree builder, given the whole clock, built a tree of 20
and more levels. Its first buffers stood far from their loads, so single
stages drove up to 87 fF of wire (262 and 342 ps a stage), and the builder
then padded every other branch with chains of small buffers to meet the
slowest one. The 312 FIFO entry clock gates added branches that were not
balanced against the plain registers. The builder reported::

   [INFO CTS-0901]  Latency 811.6 - 1513.0 ps, skew 701.4 ps, largest slew at a register 63.2 ps, wire 103535 um

Hold repair stopped at its limit of 13,532 buffers. Options of the builder
did not mend it, as the following table shows (latency and skew as the
builder reports them).

=====================================  ===================  ==========
Builder options                        Latency (ps)         Skew (ps)
=====================================  ===================  ==========
stock, skew limit 40 ps                811.6 to 1513.0      701.4
skew limit 126 ps                      1128.3 to 1516.7     388.3
no timing                              962.1 to 1789.8      827.7
no insertion delay                     817.1 to 1791.8      974.7
root buffer at the pin                 931.3 to 1687.9      756.6
buffers at most 50 um apart            1281.1 to 1873.0     591.9
spine fences made inclusive            811.6 to 1513.0      701.4
=====================================  ===================  ==========

2 Trunk and enable-loaded FIFOs
===============================

The clock stage of the top now builds its own trunk before the builder
runs (``flow/kurtatsch/trunk.tcl``). A balanced binary trunk of
``BUFx16f`` cells runs from the pin along the spine to 16 taps. Each tap
feeds its registers behind one ``HB4xp67`` delay cell, and each partition's
clock pin hangs on the trunk level above the taps through a buffer of its
own, so that the partition's own tree takes the place of the tap's tree and
delay cell. The trunk cells are fixed on the site grid where they are put,
because the legalizer had moved a delay cell 100 um away in the full spine.
The builder then grows only the local trees below the taps.

With the clock gates in place the trunk still left the gated registers 200
to 300 ps after the plain ones (1,000 to 1,180 ps against about 800 ps). The
FIFO entries therefore load on their write enables now (commit eab2a4a).
The clock stage then gave the figures below, at the slow corner on
placement wires.

==============================  ===================  ===================
Figure                          builder alone        trunk, no gates
==============================  ===================  ===================
top register clock arrival      780 to 1,179 ps      725 to 816 ps
partition pin arrival           852 to 991 ps        355 to 367 ps
hold buffers after the tree     13,532 (limit hit)   12,714 (6.03%)
setup WNS after the tree        -443.9 ps            -275.7 ps
==============================  ===================  ===================

The worst setup paths run from a lane's bus register to pair FIFO entries
two partitions away. Hold repair put two ``HB3xp67`` cells (250 ps) on the
shared part of that net, ahead of a fanout of 29, for the sake of entries
clocked later than the bus register.

3 Ring trunk
============

The ring and TCK trees behind the test multiplexers at the west end were
left to the builder, and in capture mode clocked the ring registers at
about 1,670 ps against about 700 ps for the core registers. The clock stage
now moves the ring clock multiplexer to the core clock pin, where it takes
the core clock ahead of the core trunk, and builds a second trunk of the
same shape from its output. The functional ring clock reaches the
multiplexer from its west pin through a repeater every 100 um (five
``BUFx16f``). The partitions' ring clock pins hang on the level above the
taps, as their core clock pins do, and taps without sinks are removed. The
TCK multiplexer stays at the west end, on the core trunk's first tap, since
its 158 registers lie there. The clock stage of the top gave the local tree
latencies below the taps in the following table (slow corner, placement
wires).

==========================  ================  ==================
Trees                       Taps with sinks   Local latency
==========================  ================  ==================
core trunk                  16                141 to 216 ps
ring trunk                  10                64 to 194 ps
TCK, below core tap 0       1                 111 ps
==========================  ================  ==================

With both trunks in place the flow repairs capture and shift modes beside
mission and BIST modes. BIST mode is read first, because a mode's port
budgets refer to the register nearest the mean clock arrival in the mode
read before it. Read after capture mode, that register was a ring
register, which ``core_clk`` does not reach in BIST mode, and BIST mode
then showed -528 ps of hold at the lane inputs and -745 ps of setup at the
decision outputs.

4 Spine segments and global routing
===================================

With the FIFO entries loading on enables, an entry's write enable drives
61 flops. The fences placed a logic cell with its loads only on nets of up
to 32 pins, so the enable gates followed their drivers to the lane's
segment, and the enable crossed up to 250 um of the strip twice (setup
-550.7 ps after placement). Loads on nets of up to 80 pins now decide,
and the placement's worst setup slack became -22.1 ps. Letting drivers on
nets of up to 80 pins decide as well pulled the wide bus logic about, and
that variant's first global route held 11,113 congested cells against 746
with the old limits.

The repair of slews and loads on the global routes then buffered about
32,000 nets with 44,000 buffers, mostly against wires over the partitions,
and the following global route overflowed along the south strip under
the partitions (72,177 over capacity). Where the rows had no room, the
repair was taken back, which is why earlier runs routed. The top now leaves
that repair out, and keeps the one after the clock tree and the timing
repairs on the global routes.

These comparisons come from runs in build folders of their own at four
threads, with the limits given on the make command line. The following
table lists them (setup at the slow corner on placement wires, congestion
as the count of congested global routing cells before the repair).

=====================================  ===============  ==============  ==========
Run                                    Place setup      Modes setup     Congested
=====================================  ===============  ==============  ==========
loads 32, drivers 32, BIST only        -550.7 ps        -1,109 ps       746
loads 80, drivers 80, BIST only        -22.1 ps         -186.9 ps       11,113
loads 80, drivers 32, all test modes   -22.1 ps         -314.9 ps       429
=====================================  ===============  ==============  ==========

5 Routed result
===============

``make LEVEL=kurtatsch gds`` on the flow of commit d1e8ece routed the top
with no router violation, and its repair rounds on extracted wires ended
with the readings in the following table (worst over the scenes that the
flow reports, at the slow corner for setup and at both corners for hold).

=================================  =========================================  ==================
Figure                             Measured                                   Stage
=================================  =========================================  ==================
setup, func and BIST               -326.2 ps, a lane bus repeater input       repair rounds
setup, capture                     -432.0 ps, ``u_pipe4/ring_in_data``        repair rounds
setup, shift                       met                                        repair rounds
hold, every mode                   -12.1 ps at FF, a pair FIFO entry          repair rounds
hold buffers                       22,655, 9.16% of the top's cell area       repair rounds
router violations                  0                                          detailed routing
global routing                     535 congested cells, overflow cleared      global routing
=================================  =========================================  ==================

The repair rounds did not gain: the routed top read -382.7 ps setup and
-2.4 ps hold before them, and -432.0 ps and -12.1 ps after two rounds.

6 Open
======

The capture-mode miss is a ring hop between partitions. ``u_pipe3``'s
ring output leaves its pin 803 ps after the partition's ring clock in the
partition's slow view, and ``u_pipe4`` takes 64 ps of setup, so the hop
cannot fit the 833 ps that capture mode gives it. The func and BIST misses
are lane bus hops of four partition pitches and the BIST status bits into
their synchroniser at the west end, which the partition's own output delay
(589 ps at ``bist_fail``) leaves little of the 833 ps bound to.

A trial on the same commit moved the TCK multiplexer to the core clock pin
as a second branch (one delay cell at its taps, none at the ring trunk's),
drove both multiplexers' selects from the nearest repeater of the
``test_mode`` chain, and cut that chain into 40 um stretches. Its build
folder and an ``--only clocks,electrical,slack`` run on it (stopped before
the clocks check ended) gave the figures below, so it was not adopted.

==================================  ======================  ===========================
Figure                              Adopted layout          Trial
==================================  ======================  ===========================
router violations after repair      0                       6
layout tool's setup, hold           -432.0 ps, -12.1 ps     -554.0 ps, +0.5 ps
sign-off slew, pins over at SS      40                      1 (ring trunk level 1)
sign-off setup, func at SS          -26.7 ps                -369.7 ps (``tap_trst_n``
                                                            into the BIST run
                                                            synchroniser)
sign-off setup, capture at SS       -82.5 ps                -196.3 ps (``tap_tms``
                                                            into the TAP)
==================================  ======================  ===========================

The select drivers and the shorter stretches cured the slew. The TCK trunk
cost the paths from the TAP's input pins 170 to 340 ps of setup, so a next
attempt would keep the TCK multiplexer at the west end and delay its test
clock there. The trial's scripts are not committed.

7 Port registers and tap balance
================================

After the layout tool's timing was set to read as sign-off does
(``runs/timing-correlation.rst``), a routed top on the flow of this record's
section 5 with sign-off's quick ``--only slack,clocks,electrical`` run met
setup and hold in every mode and corner. Its clocks check then showed the
next two causes.

- The TAP registers hang on the TCK multiplexer, whose own tree is about
  185 ps deep, and the ring master's registers were padded to the far sinks
  of their tap. Both now sit on taps of their own on the level above the
  taps, with two and three HB1 delay cells. A first trial with one and two
  cells clocked them 39 and 32 ps before the core registers' mean at SS in
  capture mode. The trunk's first spans of 220 um got a repeater each, which
  took 0.37 ns of slew off the ring trunk's first level.
- Each tap's tree is built on its own, with four to seven levels, and the
  trunk's west half is the more loaded. The core port registers spread to
  51.6 ps from the mean at SS in func, capture and BIST modes (82 of 1,040
  over the 41.65 ps limit), where the pending list had named only the TAP.
  A lower skew bound for the tree builder (20 ps) did not help: at the
  tree stage the lane FIFO registers still spread from -46 to +82 ps
  around the mean, and the bound went back to 40 ps. The taps' delay chains
  are now set after the trees stand (``flow/kurtatsch/balance.tcl``). Each
  tap's chain of up to two HB cells, measured in place (HB1 35.2, HB2 50.2,
  HB3 67.1 and HB4 85.4 ps at SS), is chosen so that the mean arrival of
  its registers meets the mean of all the core clock's registers. On the
  flow at the tree stage the taps' means spread over 67.5 ps before and
  24.2 ps after.

The clock arrivals at SS and FF on the routed top before the tap balance,
from OpenROAD's timer on sign-off's netlist and SPEF, are given in the
following table (late arrivals, ps).

==============================  =========  =========  ==========  ==========
Group                           func SS    func FF    capture SS  capture FF
==============================  =========  =========  ==========  ==========
core trunk, level above taps    362        224        362         224
core trunk, tap outputs         527        309        527         309
core registers, lane FIFOs      699        399        699         399
core registers, pair FIFOs      698        399        698         399
partition core_clk pins         398        245        398         245
partition ring_clk pins         747        459        441         269
ring trunk, tap outputs         876        522        570         332
ring master registers           972        576        666         385
TAP registers                   151        77         659         381
==============================  =========  =========  ==========  ==========

In func mode the ring and TAP groups are on their own clocks, whose port
registers are judged against their own means. In capture mode every group
is on ``core_clk``. The partitions' ring_clk pins are reached 43 ps after
their core_clk pins at SS in capture mode, which the Design Specification
(section 2.2) states as a limit of the partitions' views.

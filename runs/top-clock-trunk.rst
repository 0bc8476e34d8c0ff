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

3 Open
======

The ring and TCK trees behind the test multiplexers at the west end are
still left to the builder. In capture mode they clock the ring registers
at about 1,670 ps against about 700 ps for the core registers, so capture
mode is not repaired by the flow. A trunk of their own, fed from the core
trunk's root in test mode, is the planned fix.

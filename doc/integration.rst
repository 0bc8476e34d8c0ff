.. -----------------------------------------------------------------------------
.. integration.rst  Rules for placing the block in the chip
.. -----------------------------------------------------------------------------

==============================
Kurtatsch-TM Integration Notes
==============================

1 Block in the chip
===================

Kurtatsch-TM is a strip of 894.78 x 138.51 um in its current floorplan,
between the ingress pipelines and the packet buffer. Its north edge takes
descriptors from the eight ingress lanes, with lane i above pipe i. Its south edge returns
decisions to the packet buffer and takes the occupancy updates of the buffer,
with pipe i under its partition. The configuration ring, the TAP, scan,
the resets and the ring clock use the west edge, and ``core_clk`` enters at
the middle of the north edge. The ports, formats and registers are given
in the Interface Specification.

These notes give the rules that the chip around the block must follow. A
block that is integrated against them decides each descriptor as the
Interface Specification states.


2 Resets
========

2.1 Reset sequence
------------------

The reset pins are asynchronous at the top except ``tap_trst_n``, which is
sampled on ``tap_tck``. The following table gives the sequence at power-up.
After power-up each reset may also be used alone.

====  =========================================================================
Step  Action
====  =========================================================================
1     Start ``core_clk``, ``ring_clk`` and ``tap_tck``, with ``test_mode`` and
      ``scan_en`` low.
2     Hold ``core_rst_n`` low for at least 4 ``core_clk`` cycles,
      ``ring_rst_n`` low for at least 4 ``ring_clk`` cycles and
      ``tap_trst_n`` low for at least 3 ``tap_tck`` cycles. The three may
      overlap in any way.
3     Release the resets in any order.
4     Send the first ring beat no earlier than 8 ``ring_clk`` cycles after
      ``ring_rst_n`` rises. Earlier beats may be lost.
5     Write CAPACITY and RANK_MAP of each pipe. At reset all capacities are
      0, and all descriptors are dropped.
6     Offer descriptors. Each lane raises ``desc_ready`` within 16
      ``core_clk`` cycles of the rise of ``core_rst_n``. The partitions clear
      their counters first and take descriptors from the distributor within
      about 60 cycles.
====  =========================================================================

2.2 TRST needs TCK
------------------

``tap_trst_n`` is sampled on ``tap_tck`` through a two-stage synchronizer.
This departs from the asynchronous TRST of IEEE 1149.1. TCK must run while
TRST is low, or the TAP keeps its power-up state. Where TCK cannot run
during reset, the TAP can be reset later by five TCK cycles with TMS high,
but that reset does not arm memory BIST (section 2.3).

2.3 BIST after a core reset
---------------------------

After each core reset a BIST run needs a TRST pulse with TCK running. The
block also takes the ``tap_trst_n`` pin into the core domain through its
own synchronizer. It arms BIST once it has seen the pin low and then high
since the end of the core reset, and after that the TAP in
Test-Logic-Reset with the run bit low for 4 consecutive core cycles. Until
then a run bit of 1 has no effect. A TAP reset by TMS alone never arms
BIST. The pin must be low after the end of the core reset, so a TRST pulse
that ends within the core reset at power-up does not arm BIST either.

The rule keeps a TAP that powered up in a random state, or whose TCK never
ran, from starting BIST in live traffic. It also keeps ``bist_run`` at a
known 0 in a four-state simulation with TCK stopped. Arming completes a few
core cycles after TRST rises, well before the TAP can load an instruction,
so the host needs no wait between the pulse and the run.

2.4 One reset alone
-------------------

The chip must handle a reset of one domain as follows:

- Core reset. The descriptors in flight in that pipe are lost, and the
  occupancy of all its queues restarts at 0. The packet buffer must discard the
  pipe's packets during the core reset and send no releases for them
  afterwards (section 3.4). CAPACITY and RANK_MAP return to their
  reset values, so the host writes the configuration again. A ring access
  pending at the pipe is performed after the reset, or is undone by it if
  it was performed just before. BIST arming is lost, and the next BIST run
  needs a TRST pulse first (section 2.3).
- Ring reset. Messages in flight are lost. A pending access may or may not
  have taken effect and gets no response. The host resets its beat
  parity, waits as in step 4 of section 2.1 and reads back the register
  before it repeats a write.
- TAP reset. The run bit is cleared, and a BIST run in progress continues.
  A reset by TRST also arms BIST if the core reset has ended (section 2.3).


3 Packet buffer
===============

3.1 Decisions
-------------

The decision port has no backpressure. The packet buffer must take one
decision per cycle on each pipe. A decision carries the handle and length
of its descriptor, the port, the queue and the drop bit.

3.2 Occupancy updates
---------------------

Each pipe takes at most one occupancy update per cycle, for either of its
ports. An update releases bytes from one queue when the buffer frees them.
The buffer releases in total no more bytes than the enqueue decisions of
that queue have charged since the last core reset. A release that exceeds
the occupancy is clamped at 0 and sets the underflow flag of the queue in
STATUS.

3.3 Capacity headroom
---------------------

A decision does not see the charges of the three descriptors accepted just
before it (CHARGE_LAG - 1 = 3). It does see the releases of the updates
sampled in the two cycles after its acceptance (RELEASE_LEAD = 2). The
occupancy that a decision uses can therefore be lower than the occupancy
at its acceptance by the amounts in the following table.

====================================  ====================  ===============
Source                                Count                 Bytes
====================================  ====================  ===============
charges not yet seen                  3 packets of 16,383   49,149
releases seen early                   2 updates of 16,383   32,766
Total                                 5                     81,915
====================================  ====================  ===============

All five can fall on one queue of one port, and at most five fall on one
port. The capacity registers must therefore leave 81,915 bytes of headroom.
Each CAPACITY must lie at least 81,915 bytes below the buffer space that the
queue can really use, and the sum of the capacities of a port at least
81,915 bytes below the space of the port. The figure assumes that each
update releases at most one packet. Where the buffer releases more in one
update, the release term is the largest sum of two consecutive updates of
the pipe.

3.4 Core reset
--------------

A core reset of a pipe sets its occupancy to 0. The packet buffer must
discard the pipe's packets during the core reset and send no releases for
them afterwards. Otherwise the release of an old packet would cancel the
charge of a new one and the queue would admit more than its capacity, or
the release would set a false underflow flag. The packets concerned are
those enqueued before the reset and those whose descriptors were accepted
before it. Updates sent during the reset and the initialization after it
are discarded by the block.

3.5 Memory BIST
---------------

A BIST run keeps the occupancy and goes on applying occupancy updates, so
the buffer sends its releases as usual. The pipe takes no descriptors while
BIST runs, for up to 16,384 ``core_clk`` cycles. Descriptors already
accepted are decided before BIST starts.


4 Ring host
===========

The ring host must follow these rules:

- The whole ring has at most one request outstanding, writes included. The
  host sends nothing more until the response has returned. A second request
  for this block is dropped without a response and sets RING_STATUS[0],
  which the host clears by writing 1.
- The two beats of a message go on consecutive ``ring_clk`` cycles.
- A response normally returns within 64 ``ring_clk`` cycles. A request to a
  pipe in core reset waits until its initialization has ended, and a
  counter read during BIST waits until BIST has ended, up to about 3,500
  ring cycles. A host timeout of 4,096 ring cycles covers both outside a
  held core reset.
- A counter is read with word 0 first, which takes the snapshot, and then
  words 1 to 3 from the same snapshot.
- A configuration write under traffic takes effect at some point between
  the request and the response. A port whose decisions must switch cleanly
  is kept idle during the write.


5 Memory BIST
=============

5.1 Procedure
-------------

BIST is run and read through the TAP in these steps:

1. After the last core reset, hold ``tap_trst_n`` low for at least 3 TCK
   cycles with TCK running. A TAP reset by TMS alone does not arm BIST.
2. Load MBIST_CTRL (1000) into the instruction register, shift 1 into the
   run bit and pass Update-DR. All partitions start BIST.
3. Load MBIST_STATUS (1001) and capture and shift its 40 bits until bits
   [7:0] are all 1. The fail bits of that capture are final.
4. For another run, shift 0 and then 1 into the run bit.

5.2 Effect on the pipes
-----------------------

BIST clears the packet and byte counters and the histograms of all pipes.
It keeps the occupancy, CAPACITY, RANK_MAP and STATUS. After BIST the
histograms fill again over the next 1,024 arrivals of each port, starting
from the reset state. The distributor goes on accepting descriptors at the
lanes until its FIFOs are full, and then the lanes lower ``desc_ready``
until BIST has ended.


6 Test
======

``test_mode`` is static. It is 0 in mission mode and in BIST, and 1 only in
scan test, where all registers are clocked from ``core_clk``. ``ring_clk``
and ``tap_tck`` are not needed in scan test. The 96 scan chains enter and
leave on the west edge, shift at 100 MHz and capture at 1.2 GHz. Each
passes 233 or 234 flops of the top and one chain of a partition (485 or
486 flops), so no chain holds more than 720 flops. A lockup latch sits at
each hop between clock trees, including every hop between the top and a
partition. The order and length of each chain are in the scan chain
definitions of the hand-off.


7 Hand-off
==========

The hand-off views will be built from the routed databases of both levels into
``build/handoff/``, one folder per level. The views are listed in the
following table.

==================  ==================================================================
View                Content
==================  ==================================================================
GDS                 layout of the partition, and of the top with the partitions merged
LEF                 abstract of each level, pins and obstructions
Liberty             timing view of each level at the slow, typical and fast corners
Netlist             routed Verilog netlist of each level
SPEF                parasitics of each level at each corner
SDC                 constraints of each level for func, shift, capture and bist
Database            routed database of each level, as DEF
Scan chains         chain definitions of each level, in shift order
Simulation          results of the netlist BIST and scan shift simulations
==================  ==================================================================

Nothing has been routed yet, so no hand-off view exists, and the Makefile
has no target for them yet. The block is not signed off. Its sign-off runs
so far cover the lock, design, bench and early checks only.

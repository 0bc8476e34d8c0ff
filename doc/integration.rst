.. -----------------------------------------------------------------------------
.. integration.rst  Rules for placing the block in the chip
.. -----------------------------------------------------------------------------

==============================
Kurtatsch-TM Integration Notes
==============================

1 Block in the chip
===================

Kurtatsch-TM is a hard block in ASAP7 that sits between the ingress
pipelines and the packet buffer. Its top ``kurtatsch`` holds the descriptor
distributor, the configuration ring master, the TAP and the reset and test
control, and places eight copies of the hardened partition
``kurtatsch_pipe`` (``u_pipe0`` to ``u_pipe7``, west to east) in one row.
Each partition contains four register files, so the block contains 32. The
north edge takes descriptors from the eight ingress lanes, with lane i
above pipe i. The south edge returns decisions to the packet buffer and
takes its occupancy updates, with pipe i under its partition. The
configuration ring, the TAP, scan, the resets and ``ring_clk`` use the west
edge, and ``core_clk`` enters on the north edge near the middle. The ports,
formats and registers are given in the Interface Specification.

These notes give the rules that the chip around the block must follow. A
block that is integrated against them decides each descriptor as the
Interface Specification states. Each figure names the run that gave it.
"The sign-off run" stands for the runs of both levels made in one build
folder on commit 4f5a5a5. They are ``make signoff-pipe`` for the partition,
then ``signoff run signoff/kurtatsch.toml --record`` for the top, and the
own checks, the flat timing and the hand-off sets from the same folder. The
layouts they judge are those of the flow of commit 951ae03. The hand-off
views were built from these layouts (section 9).

1.1 Outline
-----------

The outlines of both levels, from the sign-off run, are given in the
following table.

==============  ===================  ===================  ============
Level           Die (um)             Core (um)            Die area
==============  ===================  ===================  ============
kurtatsch       853.524 x 133.65     851.364 x 131.49     114,073 um2
kurtatsch_pipe  94.446 x 89.910      92.286 x 87.750      8,492 um2
==============  ===================  ===================  ============

The die origin is the lower left corner of the LEF abstract. Inside the
top, partition ``u_pipe<i>`` is placed in orientation R0 with its origin at
x = 21.168 + 104.544 i um and y = 6.480 um. The partitions' placement and
the strips around them, read from the final DEF of the sign-off run, are
listed in the following table.

=====================  ==========  ===============================================
Item                   Size        Content
=====================  ==========  ===============================================
partition pitch        104.544 um  eight partitions in one row
channels               10.098 um   wires only, no cells
spine                  36.18 um    lane FIFOs, lane buses, pair FIFOs, arbiters,
                                   clock trunks, above the partitions
south strip            5.40 um     port buffers of the decision and occupancy pins
west end               20.088 um   ring master, TAP, BIST and reset control
east end               5.022 um    ring return of ``u_pipe7``
=====================  ==========  ===============================================

1.2 Pins
--------

All signal pins of the top lie on its die edge. Those on M5 are 0.024 um
wide and 0.084 um deep, those on M4 0.084 um deep and 0.024 um wide, and
neighbouring pins are 0.096 um apart. The pins of the top by edge and
layer, from the hand-off LEF of the sign-off run, are given in the
following table.

=======  =====  ======  ==========================================================
Edge     Layer  Pins    Signals
=======  =====  ======  ==========================================================
north    M5     529     ``desc_valid``, ``desc_data`` and ``desc_ready`` of each
                        lane, ``core_clk`` at x = 433.836 um in the channel
                        between ``u_pipe3`` and ``u_pipe4``
south    M5     664     ``dec_valid``, ``dec_data``, ``occ_valid`` and
                        ``occ_data`` of each pipe
west     M4     268     ring, TAP, scan, ``test_mode``, resets, ``ring_clk``,
                        from y = 26.304 to 113.376 um
top      M9     213     supply straps, 106 VDD and 107 VSS (section 1.4)
=======  =====  ======  ==========================================================

The pins of lane and pipe i lie within the width of ``u_pipe<i>``. Their
x ranges, from the same LEF, are given in the following table.

====  =====================  =====================  =====================
i     North pins, x (um)     South pins, x (um)     ``u_pipe<i>``, x (um)
====  =====================  =====================  =====================
0     107.328 to 113.568     32.496 to 91.536       21.168 to 115.614
1     211.872 to 218.112     137.040 to 196.080     125.712 to 220.158
2     290.304 to 296.544     241.584 to 300.624     230.256 to 324.702
3     397.920 to 404.160     346.128 to 405.168     334.800 to 429.246
4     469.536 to 475.776     450.672 to 509.712     439.344 to 533.790
5     589.152 to 595.392     555.216 to 614.256     543.888 to 638.334
6     651.936 to 658.176     659.760 to 718.800     648.432 to 742.878
7     755.040 to 761.280     764.304 to 823.344     752.976 to 847.422
====  =====================  =====================  =====================

The west pins are grouped from south to north as listed in the following
table, from the same LEF.

==============================================  ======  ====================
Pins                                            Count   y (um)
==============================================  ======  ====================
``ring_in_valid``, ``ring_in_data``             33      26.304 to 29.376
``ring_out_valid``, ``ring_out_data``           33      32.448 to 35.520
``ring_clk``, ``ring_rst_n``                    2       58.656 to 58.752
``tap_tck``, ``tap_tms``, ``tap_tdi``,          5       69.024 to 69.408
``tap_trst_n``, ``tap_tdo``
``core_rst_n``, ``test_mode``, ``scan_en``      3       74.592 to 74.784
``scan_in``                                     96      92.352 to 101.472
``scan_out``                                    96      104.256 to 113.376
==============================================  ======  ====================

The partition's pins face the top only. Its LEF places 102 pins on the
north edge and 83 on the south edge on M5, ``ring_in_*`` (33) on the west
edge and ``ring_out_*`` (33) on the east edge on M4, and 17 VDD and 17 VSS
straps on M6 across its width as supply pins. The LEF gives each strap as
three shapes, the full strap and a short piece at either end.

1.3 Blockages and keep-outs
---------------------------

The hand-off LEF of the top obstructs M1 to M9 and the threshold-voltage
layers over the whole die. The chip places no cell and routes no wire over
the block, and reaches its signal pins from outside the outline on M4 and
M5. Supply enters only through the M9 straps under the bumps of section
1.4.

The block's own routing stays inside it. The top routes signals up to M7
and its supply on M1, M2 and M5 to M9, and each partition's LEF obstructs
M1 to M6 over the partition. The channels between partitions carry wires
only, rows stop 1.08 um (x) and 0.27 um (y) short of each partition, and
the register files sit inside the partitions behind a 1.08 um halo. None of
this asks anything of the chip.

No keep-out ring around the block's outline was derived or checked. The
chip chooses its own spacing for access to the edge pins.

1.4 Supply grid and bumps
-------------------------

The block has one supply, VDD and VSS, at 0.7 V at the typical corner. The
grid layers of both levels, as set in the floorplan settings and held by
the layout target check of the sign-off run, are given in the following
table.

==============  =======  ========  =========  =====================================
Level           Layer    Width     Pitch      Region
==============  =======  ========  =========  =====================================
kurtatsch_pipe  M1, M2   rails     rows       whole core
kurtatsch_pipe  M5       0.12 um   5.376 um   whole core, 2.688 um over the
                                              register files' M4 supply pins
kurtatsch_pipe  M6       0.288 um  5.376 um   whole core, the partition's supply
                                              pins
kurtatsch       M1, M2   rails     rows       spine, west end, south strip
kurtatsch       M5       0.12 um   5.376 um   spine, west end, south strip
kurtatsch       M6       0.288 um  5.376 um   spine, west end, south strip
kurtatsch       M7       0.544 um  10.752 um  whole strip, onto the partitions'
                                              M6 pins
kurtatsch       M8       1.6 um    8 um       whole strip
kurtatsch       M9       1.6 um    8 um       whole strip, the block's supply pins
==============  =======  ========  =========  =====================================

On M9 the VDD and VSS straps alternate every 4 um. The bumps sit on a
50 um grid of 17 columns and 3 rows, centred on the die, with pads of
16 um on M9. The bump map, from the bump list of the sign-off run, is
given in the following table.

==============  ================================================================
Item            Value
==============  ================================================================
columns c       x = 26.762 + 50 c um, c = 0 to 16
rows r          y = 16.825 + 50 r um, r = 0 to 2
net             VDD where c + r is even (26 bumps), VSS where it is odd (25)
feed points     three on each of the two straps of the bump's own net under
                its pad, 156 for VDD and 150 for VSS
==============  ================================================================

The static drop of section 1.5 takes these feed points as ideal sources.
The chip's bumps must land on these positions, or the drop figures do not
apply. The list is written from the top's floorplan by
``make LEVEL=kurtatsch bumps``.

1.5 Power and static drop
-------------------------

Power was measured at the typical corner in mission mode on the workload
run, which offers full-rate random-rank arrivals on all pipes. The figures
of the sign-off run are given in the following table, with 1.25 times each
as computed from them.

==============  ===========  ==============================  =============
Level           Workload     Of which                        1.25 times
==============  ===========  ==============================  =============
kurtatsch       231.4 mW     167.1 mW in the eight           289.2 mW
                             partitions
kurtatsch_pipe  20.89 mW     9.02 mW in the four register    26.12 mW
                             files
==============  ===========  ==============================  =============

The top's workload power is 2.03 W per mm2 of its die. The requirement
allows a static drop of 3% per rail at 1.25 times the workload power, for
both levels together. Static drop scales with current, so each level's
drop at 1.25 times the power is 1.25 times its measured drop. The measured
drops of the sign-off run, and the drops and shares of the 3% limit
computed from them, are given in the following table.

==============  ====  ==================  ========  ==========  ============
Level           Rail  Workload            Limit     1.25 times  Share of 3%
==============  ====  ==================  ========  ==========  ============
kurtatsch_pipe  VDD   0.292% (2.04 mV)    0.4%      0.365%      12.2%
kurtatsch_pipe  VSS   0.288% (2.01 mV)    0.4%      0.360%      12.0%
kurtatsch       VDD   1.424% (9.97 mV)    2.0%      1.780%      59.3%
kurtatsch       VSS   1.499% (10.5 mV)    2.0%      1.874%      62.5%
both            VDD   1.716%              2.4%      2.145%      71.5%
both            VSS   1.787%              2.4%      2.234%      74.5%
==============  ====  ==================  ========  ==========  ============

The partition's drop is taken with its M6 pins as ideal sources, and the
top's drop ends at those pins (its worst VDD point lies in ``u_pipe4``), so
the two add. The sum assumes that the worst points of both levels meet,
which is pessimistic. Dynamic drop was not analysed.


2 Resets
========

2.1 Reset pins and sequence
---------------------------

The reset pins are asynchronous at the top except ``tap_trst_n``, which is
sampled on ``tap_tck``. Their minimum lengths (Interface Specification,
section 12.1) are given in the following table.

==============  =========================================================
Pin             Minimum length
==============  =========================================================
``core_rst_n``  low for 4 ``core_clk`` cycles
``ring_rst_n``  low for 4 ``ring_clk`` cycles
``tap_trst_n``  low for 3 ``tap_tck`` cycles with ``tap_tck`` running,
                and before a BIST run for 3 cycles after the end of the
                core reset (section 2.3)
==============  =========================================================

A shorter pulse may be lost or may reset only part of the logic. The
following table gives the sequence at power-up. After power-up each reset
may also be used alone (section 2.4).

====  =========================================================================
Step  Action
====  =========================================================================
1     Start ``core_clk``, ``ring_clk`` and ``tap_tck``, with ``test_mode`` and
      ``scan_en`` low.
2     Hold the three resets low for at least their minimum lengths. They may
      overlap in any way.
3     Release the resets in any order.
4     Send the first ring beat no earlier than 8 ``ring_clk`` cycles after
      ``ring_rst_n`` rises. Earlier beats may be lost.
5     Write CAPACITY and RANK_MAP of each pipe. At reset all capacities are
      0, and all descriptors are dropped.
6     Offer descriptors. Each lane raises ``desc_ready`` within 16
      ``core_clk`` cycles of the rise of ``core_rst_n``. The distributor
      holds what it takes until the partitions have cleared their counters.
      A partition is ready within 48 cycles of the first edge at which it
      samples its own ``core_rst_n`` high (Interface Specification, section
      12.4).
====  =========================================================================

2.2 TRST needs TCK
------------------

``tap_trst_n`` is sampled on ``tap_tck`` through a two-stage synchronizer.
This departs from the asynchronous TRST of IEEE 1149.1. TCK must run while
TRST is low, or the TAP keeps its power-up state. Where TCK cannot run
during reset, the TAP can be reset later by five TCK cycles with TMS high,
but that reset does not arm memory BIST, and neither does a TRST pulse with
TCK stopped (section 2.3).

2.3 BIST after a core reset
---------------------------

After each core reset a BIST run needs a TRST pulse with TCK running. The
block also takes the ``tap_trst_n`` and ``tap_tck`` pins into the core
domain through synchronizers of their own. It arms BIST once it has seen,
since the end of the core reset, at least 3 falling edges of TCK while
TRST was low and then TRST high, and after that the TAP in Test-Logic-Reset
with the run bit low for 4 consecutive core cycles. Until then a run bit
of 1 has no effect. A TAP reset by TMS alone never arms BIST, and neither
does a TRST pulse with TCK stopped. Of a pulse that starts within the core
reset only the TCK edges after its end count, so a pulse that ends within
the core reset at power-up does not arm BIST either. The host therefore
holds TRST low for at least 3 TCK cycles with TCK running after the core
reset has ended, and changes TRST within its port budget after a rising
edge of TCK (section 6.2).

The rule keeps a TAP that powered up in a random state, or whose TCK never
ran, from starting BIST in live traffic. The TAP enters Test-Logic-Reset at
the third rising edge of TCK that samples TRST low. Each falling edge seen
while TRST is low is followed by such a rising edge, so 3 of them seen in
the core domain show that the TAP took the reset. The rule also keeps ``bist_run`` at a known 0 in a
four-state simulation with TCK stopped, with or without a TRST pulse.
Arming completes a few core cycles after TRST rises, well before the TAP
can load an instruction, so the host needs no wait between the pulse and
the run.

2.4 One reset alone
-------------------

Each reset may be asserted alone, at any time and in any phase of the
other clocks. The chip must handle a reset of one domain as follows:

- Core reset. The descriptors in flight in that pipe are lost, and the
  occupancy of all its queues restarts at 0. The packet buffer must discard the
  pipe's packets during the core reset and send no releases for them
  afterwards (section 3.4). CAPACITY, RANK_MAP and STATUS return to their
  reset values, so the host writes the configuration again. A ring access
  pending at the pipe is performed after the reset, or is undone by it if
  it was performed just before. BIST arming is lost, and the next BIST run
  needs a TRST pulse first (section 2.3).
- Ring reset. Messages in flight are lost, and one that the reset cuts,
  the response of a pending access included, may leave ``ring_out_*`` as
  its header alone at the sixth ``ring_clk`` edge after the top samples the
  reset (Interface Specification, section 12.3). A pending access may or
  may not have taken effect. The next block on the ring, and the host,
  restart their beat parity with the first beat after that edge. The host
  waits as in step 4 of section 2.1 and reads back the register before it
  repeats a write.
- TAP reset. The run bit is cleared, and a BIST run in progress continues.
  A TRST pulse with TCK running after the end of the core reset also arms
  BIST (section 2.3). A TRST pulse with TCK stopped has no effect.

When resets overlap, each has the effect it has alone, and the block is in
its reset state once the last has ended.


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
accepted are decided before BIST starts. In the BIST simulation of the
sign-off run on the routed netlists, each partition raised ``desc_ready``
again 3,626 core cycles after its ``bist_run`` rose.
The length of a run is fixed (Design Specification, section 3.7): from the
edge at which a partition sees ``bist_run`` rise, ``bist_done`` rises after
3,590 edges and ``desc_ready`` after 3,625 with an empty pipeline, and after
3,602 and 3,637 edges under full-rate traffic.


4 Ring host
===========

The ring host must follow these rules:

- The whole ring has at most one request outstanding, writes included. The
  host sends nothing more until the response has returned. A second request
  for this block is dropped without a response and sets RING_STATUS[0],
  which the host clears by writing 1. The ring has no backpressure and no
  slot kept free for responses, which is why the rule covers other blocks
  on the ring too.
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


5 Clocks
========

5.1 Clock pins
--------------

The three clocks are asynchronous to each other. They are listed in the
following table.

============  =========  =======================  ===============================
Clock         Pin        Period                   Registers
============  =========  =======================  ===============================
``core_clk``  north, M5  833 ps, 10 ns in scan    distributor, partitions, MBIST,
                         shift                    and every register in test mode
``ring_clk``  west, M4   4.0 ns                   ring master, ring return, the
                                                  partitions' ring stops and the
                                                  ring side of their register
                                                  bridges, in mission mode and
                                                  BIST
``tap_tck``   west, M4   20 ns                    TAP, in mission mode and BIST
============  =========  =======================  ===============================

In test mode (``test_mode`` = 1) the top's test clock multiplexers select
``core_clk`` for the ring and TAP registers, so ``ring_clk`` and
``tap_tck`` reach no register. The top's ring clock multiplexer also drives
the partitions' ``ring_clk`` pins. A partition has no clock multiplexer of
its own and clocks its ring registers from its ``ring_clk`` pin in every
mode, so in test mode they run on ``core_clk`` through the top's ring
trunk. The ring clock multiplexer stands at the ``core_clk`` pin, and the
functional ring clock is carried there from its west pin through five
repeaters, which is why the ring clock's latency exceeds the core clock's.

The block's constraints include a clock uncertainty of 25 ps for setup and
8 ps for hold and a derate of 5% on cells and wires. The clock slew at the
top's registers is at most 26.2 ps at TT (limit 60 ps) in the sign-off run.

The partition's own constraints create ``ring_clk`` on its pin in every
mode. In capture mode it has the period of ``core_clk``, 833 ps. In shift
mode both of the partition's clocks are timed at 4.0 ns, the specified ring
clock period, which is tighter than the top's 10 ns shift clock. In test
mode the top's ring trunk reaches the partitions' ``ring_clk`` pins later
than its core trunk reaches their ``core_clk`` pins (61 ps at FF at
``u_pipe7`` in the flat timing of the layouts of commit dcd3cf5). The
partition's capture and shift constraints therefore add 100 ps of clock
uncertainty to the register bridge's paths between the two domains, for
hold from ``core_clk`` to ``ring_clk`` and for setup from ``ring_clk`` to
``core_clk``.

5.2 Insertion latency
---------------------

The insertion latency is the mean clock arrival at a level's registers,
counted from the edge at the clock pin and taken midway between early and
late arrival. The port budgets of section 6 count from it. The latencies
of the top, from the sign-off run, are given in the following table in ps.

============  =======  ======  ======  ======
Clock         Mode     SS      TT      FF
============  =======  ======  ======  ======
``core_clk``  func     633.7   460.9   360.4
``core_clk``  capture  633.7   460.9   360.4
``core_clk``  shift    633.7   460.9   360.4
``core_clk``  bist     633.7   460.9   360.4
``ring_clk``  func     923.3   684.8   543.2
``ring_clk``  bist     923.3   684.8   543.2
``tap_tck``   func     135.8   93.5    69.9
``tap_tck``   bist     135.8   93.5    69.9
============  =======  ======  ======  ======

In capture and shift modes the mean takes in the ring and TAP registers,
which are then on ``core_clk``. The spread of the port registers around
the mean, from the clocks check of the same run, is given in the following
table in ps.

============  ================  =====  =====  =====  ======
Clock         Modes             SS     TT     FF     Limit
============  ================  =====  =====  =====  ======
``core_clk``  func, bist        14.4   10.3   7.9    41.65
``core_clk``  capture           21.5   13.6   9.5    41.65
``core_clk``  shift, every      68.5   50.1   38.9   500
              register
``ring_clk``  func, bist        26.7   17.4   11.8   200
``tap_tck``   func, bist        7.9    2.9    0.7    1,000
============  ================  =====  =====  =====  ======

The partition's latencies, from its sign-off in the same run, are given in
the following table in ps. They count from the partition's own pins, which
the top's trunks drive. The ring registers are clocked from the
``ring_clk`` pin in every mode, so that clock has a latency in the test
modes as well.

============  ================  ======  ======  ======
Clock         Modes             SS      TT      FF
============  ================  ======  ======  ======
``core_clk``  func, bist        214.4   149.7   113.4
``core_clk``  capture, shift    214.4   149.7   113.4
``ring_clk``  func, bist        157.3   113.7   88.6
``ring_clk``  capture, shift    157.3   113.7   88.6
============  ================  ======  ======  ======

The hand-off timing views also carry the minimum and maximum clock tree
paths of each clock pin at each corner, in mission mode only.


6 Port timing
=============

6.1 Reference
-------------

Each budget is counted from the clock edge at one reference register. That
register is, among the level's registers on the port's clock in that mode,
the one nearest the mean clock arrival at every corner. The hand-off
constraints pick it on the slow corner's parasitics. The edge at the
reference therefore lies one insertion latency (section 5.2) after the edge
at the clock pin, within the spread of the port registers. An input must
arrive at its pin no later than its budget after the edge at the
reference, and must not change before that edge (minimum budget 0). An
output leaves the chip its budget for the path to the chip's register,
setup included, before the next edge at the reference, and the chip must
not need it held past that edge (minimum budget 0).

For example, at SS in mission mode the edge at the reference lies about
633.7 ps after the ``core_clk`` edge at the pin. ``desc_data`` must then
arrive by 1,008.7 ps after the pin edge that launched it, which is 175.7 ps
after the next pin edge, and must not change before 633.7 ps after the
launching pin edge.

The reference registers of the top, from the hand-off constraints built
from the layouts of the sign-off run, are given in the following table.

================  ============  =================================================
Modes             Clock         Reference register
================  ============  =================================================
func, bist        ``core_clk``  ``g_spine[4].g_pair[2].u_pair_fifo.g_entry[1].``
                                ``word[27]``
func, bist        ``ring_clk``  ``u_ring_master.held_data[2]``
func, bist        ``tap_tck``   ``u_bist_sync.u_status_sync.sync_stage1[34]``
capture, shift    ``core_clk``  ``g_spine[5].g_pair[5].u_pair_fifo.g_entry[3].``
                                ``word[60]``
================  ============  =================================================

The budgets assume inputs driven by a ``BUFx4_ASAP7_75t_R`` and outputs
loaded with 10 fF. The hand-off timing views leave the driver out, so the
chip's own driver is timed once.

6.2 Budgets by mode
-------------------

The top's budgets in each mode are given in the following table, in ps of
the maximum delay outside the block. Every minimum budget is 0. In capture
and shift modes all ports are timed against ``core_clk``.

=================================  ====  ==================  ==================  ==================
Ports                              Dir   func, bist          capture             shift
=================================  ====  ==================  ==================  ==================
``desc_valid``, ``desc_data``      in    375                 375                 375
``desc_ready``                     out   375                 375                 375
``dec_valid``, ``dec_data``        out   335                 335                 335
``occ_valid``, ``occ_data``        in    415                 415                 415
``ring_in_*``, ``ring_rst_n``      in    1,600 on ring_clk   333.2               4,000
``ring_out_*``                     out   1,600 on ring_clk   333.2               4,000
``tap_tms``, ``tap_tdi``,          in    8,000 on tap_tck    333.2               4,000
``tap_trst_n``
``tap_tdo``                        out   8,000 on tap_tck    333.2 from the      4,000 from the
                                                             falling edge        falling edge
``scan_in``, ``scan_en``           in    not timed           not timed           4,000
``scan_out``                       out   not timed           not timed           2,500
``core_rst_n``                     in    0, at most 833 to   0, at most 833 to   0, at most 10,000
                                         its synchronizer    its synchronizer    to its synchronizer
``test_mode``                      in    static 0            static 1            static 1
=================================  ====  ==================  ==================  ==================

The ring and TAP budgets are 40% of the period of the clock they are timed
against, and the scan budgets 40% in and 25% out. Each chain ends at a
flop of the ``core_clk`` tree that drives ``scan_out`` without a lockup
latch. Where ``scan_out`` joins a chain on another clock tree, the chip
must place a lockup latch. The descriptor, decision and occupancy budgets
keep their mission-mode values in shift mode, because the neighbouring
blocks drive and sample them from the same registers. In capture mode TDO
leaves on the falling edge of ``core_clk``, and the tester strobes it a
full period after that edge. In mission mode and BIST, ``scan_en`` is held
at 0, so no register samples ``scan_in`` and ``scan_out`` carries no data.
In capture mode ``scan_en`` is held at 0 as well. ``tap_trst_n`` also
enters the BIST arming synchronizer, on a path bounded to its budget plus
833 ps, and ``tap_tck`` enters the same synchronizer as data.

6.3 Timing results
------------------

The worst slack of each level over all four modes, from the sign-off run,
is given in the following table in ps. A setup slack of 0 is a lockup
latch that borrows time.

==============  =====  ======  ======  ======
Level           Check  SS      TT      FF
==============  =====  ======  ======  ======
kurtatsch       setup  0.0     0.0     0.0
kurtatsch       hold   +18.1   +11.5   +5.2
kurtatsch_pipe  setup  +32.4   +94.8   +120.4
kurtatsch_pipe  hold   +24.4   +15.6   +7.9
==============  =====  ======  ======  ======

The top's hold slack of +5.2 ps at FF is that of shift mode, and it is
the thinnest margin of the block. Mission mode, capture mode and BIST have
+6.4 ps there.

At the top's output pins the worst setup slack at SS is +95.6 ps
(``dec_data[322]``) in mission mode and BIST, +95.7 ps (``dec_data[322]``)
in capture mode and +5,602.8 ps (``ring_out_data[14]``) in shift mode. The
worst output hold slack at FF is +58.1 ps (``dec_data[3]``) in mission
mode and BIST, +58.6 ps (``dec_data[3]``) in capture mode and +55.9 ps
(``scan_out[0]``) in shift mode.

The strip was also timed flat, with both levels' netlists and parasitics
and the budgets counted from the top's reference registers. It meets
setup and hold in every mode and corner. Its worst hold slack, from the
flat timing of the sign-off run, is given in the following table in ps.

=====================  ======  ======
Modes                  SS      FF
=====================  ======  ======
func, capture, bist    +18.1   +6.4
shift                  +18.1   +5.2
=====================  ======  ======


7 Memory BIST
=============

7.1 Procedure
-------------

BIST is run and read through the TAP in these steps:

1. After the last core reset, hold ``tap_trst_n`` low for at least 3 TCK
   cycles with TCK running. A TAP reset by TMS alone, or a TRST pulse with
   TCK stopped, does not arm BIST.
2. Load MBIST_CTRL (1000) into the instruction register, shift 1 into the
   run bit and pass Update-DR. All partitions start BIST.
3. Load MBIST_STATUS (1001) and capture and shift its 40 bits until bits
   [7:0] are all 1. The fail bits of that capture are final.
4. For another run, shift 0 and then 1 into the run bit.

``test_mode`` stays 0 throughout, and all three clocks run. The whole run
takes at most 16,384 core cycles per partition.

7.2 Result register
-------------------

MBIST_STATUS holds the synchronized results of all pipes (Interface
Specification, section 10.3). The done and fail outputs of every partition
are registered once in the core domain at the top (``u_bist_status_west``
for ``u_pipe0`` to ``u_pipe3``, ``u_bist_status_east`` for ``u_pipe4`` to
``u_pipe7``) and then synchronized into the TCK domain. The fields are
given in the following table, with p the pipe.

==========  ==========================================================
Bit         Field
==========  ==========================================================
[p]         done of pipe p, p = 0 to 7
[8+4p]      fail, window ring register file of port 0
[8+4p+1]    fail, window ring register file of port 1
[8+4p+2]    fail, packet counter register file
[8+4p+3]    fail, byte counter register file
==========  ==========================================================

A capture that shows a done bit set also shows the final fail bits of that
pipe. The result holds until the next core reset or the next run.

7.3 Effect on the pipes
-----------------------

BIST clears the packet and byte counters and the histograms of all pipes.
It keeps the occupancy, CAPACITY, RANK_MAP and STATUS. After BIST the
histograms fill again over the next 1,024 arrivals of each port, starting
from the reset state. The distributor goes on accepting descriptors at the
lanes until its FIFOs are full, and then the lanes lower ``desc_ready``
until BIST has ended.

7.4 Netlist runs
----------------

BIST was run through the TAP pins on the routed netlists of both levels in
the sign-off run, with TCK at 20 ns and without timing.
The results are given in the following table.

=====================  ================  =============================================
Run                    MBIST_STATUS      Result
=====================  ================  =============================================
good register files    ``00000000ff``    pass, done 3,591 and ``desc_ready`` 3,626
                                         core cycles after ``bist_run`` rose
stuck bit, pipe 5,     ``00400000ff``    pass, bit 30 flags the packet counter of
packet counter                           pipe 5
=====================  ================  =============================================


8 Test
======

8.1 TAP
-------

The TAP follows IEEE 1149.1 in its controller, instruction register, TDO
timing and BYPASS and IDCODE registers. It has no boundary-scan register,
so a board test that loads SAMPLE/PRELOAD or EXTEST gets BYPASS, as for
every unused code. TRST departs from the standard (section 2.2). The
instruction register has 4 bits and captures 0101. TMS and TDI are sampled on the
rising edge of TCK, and TDO changes on the falling edge, is always driven
and is 0 outside Shift-IR and Shift-DR. Data registers shift out bit 0
first. The instructions (Interface Specification, section 10.1) are listed
in the following table.

======  ==============  ======  ================================================
Code    Instruction     Bits    Use
======  ==============  ======  ================================================
0001    IDCODE          32      0x14B54001, selected in Test-Logic-Reset
1000    MBIST_CTRL      1       Update-DR writes the BIST run bit, Capture-DR
                                loads its present value
1001    MBIST_STATUS    40      BIST results, read only (section 7.2)
1111    BYPASS          1       and every unused code
======  ==============  ======  ================================================

8.2 Scan
--------

Scan test is run with ``test_mode`` at 1 for its whole length, so that every
register is clocked from ``core_clk``. The partitions' ring registers
receive it on their ``ring_clk`` pins through the top's ring clock
multiplexer (section 5.1). A partition tested alone takes the scan clock
on both of its clock pins. ``scan_en`` at 1 shifts at 100 MHz
(10 ns), and ``scan_en`` at 0 captures at 833 ps (1.2 GHz). In test mode
the register file wrappers return a registered copy of their write data,
so the logic around the register files is scan-tested and the register
files themselves are covered by BIST.

The 96 chains enter on ``scan_in[k]`` and leave on ``scan_out[k]`` at the
west edge. Chain k first passes chain k mod 12 of ``u_pipe<k/12>`` and then
245 or 246 top flops in the spine above that partition. A lockup latch sits
wherever a chain changes clock tree, which includes every hop between the
top and a partition. Both latches at a hop are open in the low phase of
the clock, so a chain shifts in as many cycles as it holds flops. Some
chains invert their data. The chain figures, from the chain check and
shift simulation of the sign-off run on the routed layouts, are given in
the following table.

=========================  ==================  ==================
Figure                     kurtatsch           kurtatsch_pipe
=========================  ==================  ==================
chains                     96                  12
scan flops                 23,596 own          5,835
chain length               731 to 733 flops    486 to 487 flops
lockup latches on chains   232, 2 to 5 each    14, 1 to 3 each
inverting chains           28                  3
shift simulation           847 cycles, pass    pass
=========================  ==================  ==================

The top's lengths include the partition chain that each one passes, and
its lockup latches those of the partitions. The order, length and
inversion of each chain are in the chain files (section 9).

8.3 What the tester holds and masks
-----------------------------------

The tester must hold the following during scan test:

- ``test_mode`` at 1 from before the first shift to after the last
  capture. It is static and is not timed.
- ``ring_clk`` and ``tap_tck`` still. They reach no register in test mode
  (section 5.1), and the shift simulation of the top held them at 0.
- ``core_rst_n``, ``ring_rst_n`` and ``tap_trst_n`` high during shift, as
  the shift simulation did. In capture mode they are timed as inputs
  (section 6.2), so patterns may drive them.
- ``scan_en`` at 0 in every capture cycle. The hops between clock trees
  are not timed in capture mode.

No capture pattern was generated or simulated, so the capture values that
the tester must mask and the fault coverage are not known. ``tap_tdo`` is
strobed a full period after the falling edge of ``core_clk``.


9 Hand-off
==========

The hand-off views of both levels were built with
``make LEVEL=... handoff`` from the layouts of the sign-off run, into
``build/handoff/`` with one folder per level and a
``manifest.txt`` that gives each file's checksum, the commit and the flow
run that built it. The views are listed in the following
table.

==================  ==================================================================
View                Content
==================  ==================================================================
GDS                 layout of the partition, and of the top with the partitions merged
LEF                 abstract of each level, pins and obstructions
Liberty             timing view of each level at the slow, typical and fast corners,
                    in mission mode
Netlist             routed Verilog netlist of each level
SPEF                parasitics of each level at each corner
SDC                 constraints of each level for func, capture, shift and bist, with
                    the reference registers of section 6.1
==================  ==================================================================

The same run also wrote the routed DEF of each level, the chain files of
both levels in shift order, and the logs of the BIST and shift simulations
of sections 7.4 and 8.2. Test-mode timing at the chip level uses the
netlist, SPEF and mode SDC, because the timing views are written in
mission mode. The hand-off SPEF and the timing views come from the same
extraction and rules as the sign-off parasitics.


10 Estimates and known limits
=============================

The following figures rest on estimates:

- The register files have typical-only timing views (0.7 V, 25 C), which
  sign-off applies at SS and FF with a 10% derate. Every timing figure on a
  path to or from a register file, at either level and in every mode, is
  an estimate, and so are the arcs of the hand-off timing views that pass
  through them.
- Each register file counts its power budget (3.0 mW for a
  ``fakeregfile_128x64``, 1.5 mW for a ``fakeregfile_32x46``) in place of
  the kit's placeholder energy. The power and static drop figures of
  section 1.5 are therefore estimates.
- The kit gives M8 and M9 no resistance, so the grid analysis takes values
  set in the top's floorplan settings. The top's static drop rests on them.

The known limits are the following:

- The port budgets count from the top's registers (section 6). A chip
  timing that counts the descriptor inputs from the partitions' registers
  instead sees less hold. In the flat timing at commit 151d615, the
  partitions' registers were clocked about 24 ps ahead of the top's
  reference register at FF. With such a reference, the FIFO entries of
  ``g_lane[3]`` missed hold by 3.9 ps behind ``desc_data``, where they had
  +20.0 ps against the top's reference. These figures come from the
  release 1.0 layouts and were not measured on those of the sign-off run.
- The partition's timing views are written in mission mode. The partition
  clocks its ring registers from its ``ring_clk`` pin in every mode, so
  the views also apply in the test modes, in which the top drives that
  pin from ``core_clk``. The views are written from OpenROAD's extraction
  of the partition, the same as that of the sign-off parasitics. Against
  the flat strip, the top's timing through the views reads every group
  within 4.6 ps in every mode. The decision outputs read 4.6 ps optimistic
  in setup at SS, the occupancy inputs 4.6 ps optimistic in hold at FF and
  the ``lane_ready`` (``desc_ready``) outputs 1.8 ps optimistic (Partition
  timing views against the flat strip, section 13).
- The typical corner is not timed flat.
- The DRC deck ran on 241 of the top's 1,204 windows and on 36 of the
  partition's 90 windows. ASAP7 has no LVS deck, so the LVS check traced
  the GDS's metal and vias to the cells' pins and extracted no device.
- BIST and shift were simulated without timing. Capture was not simulated,
  no pattern was generated and fault coverage is not known. The BIST runs
  cover stuck-at-1 bits only.
- Dynamic drop, electromigration, power at SS and FF and a keep-out around
  the block were not measured.

.. -----------------------------------------------------------------------------
.. interface.rst  Ports, formats, timing and registers
.. -----------------------------------------------------------------------------

=====================================
Kurtatsch-TM Interface Specification
=====================================

Kurtatsch-TM assigns each packet descriptor of the traffic manager to one of
the eight strict-priority queues of its egress port, or drops it. The block
is seen from outside at two levels. The top level ``kurtatsch`` serves eight
egress pipes and connects to eight ingress lanes, the packet buffer, the
configuration ring and a test access port. The partition
``kurtatsch_pipe`` serves one pipe of two ports and is instantiated eight
times in the top as ``u_pipe0`` to ``u_pipe7``.

This document gives everything that is seen at the ports and registers of
both levels. A testbench and a reference model can be written from it
alone.


1 Conventions
=============

Edges are numbered rising edges of ``core_clk`` unless another clock is
named. A signal is sampled at edge k when its value just before edge k is
taken, and a register loads at edge k when its new value appears just after
it. Bit 0 is the least significant bit of each field. Signals whose names
end in ``_n`` are active low, and all others are active high.

The top packs its eight lanes and pipes into vectors. Lane or pipe i
occupies bits [W*i+W-1 : W*i] of a vector whose element width is W.

The sizes that this document uses come from the design package
``kurtatsch_pkg``. They are listed in the following table.

=================  ======  ==============================================
Name               Value   Meaning
=================  ======  ==============================================
HIST_BINS          64      histogram bins per port (PIPE_INFO reports it)
BANK_BINS          8       bins per histogram bank
WINDOW             1,024   arrivals in the window of a port
NUM_QUEUES         8       queues per port
PIPE_SCAN_CHAINS   12      scan chains of one partition
SCAN_CHAINS        96      scan chains at the top pins
BLOCK_ID           0x4B    ring block id of this block
DEC_LATENCY        7       edges from acceptance to the decision register
CHARGE_LAG         4       age of the oldest charge a decision includes
RELEASE_LEAD       2       lead of the newest release a decision includes
=================  ======  ==============================================

HIST_BINS may be set between 16 and 128 after the first synthesis. The
rules below hold for any value in that range.


2 Ports
=======

2.1 Top level
-------------

The ports of ``kurtatsch`` are listed in the following table. The clock
column names the clock that samples or launches the port.

==================  ===  =====  ========  ======  =======================================
Port                Dir  Width  Clock     Edge    Meaning
==================  ===  =====  ========  ======  =======================================
core_clk            in   1      none      north   core clock, 833 ps, enters at the middle
core_rst_n          in   1      async     west    core reset, asynchronous
ring_clk            in   1      none      west    configuration ring clock, 4 ns
ring_rst_n          in   1      async     west    ring reset, asynchronous
tap_tck             in   1      none      west    TAP clock, 20 ns
tap_tms             in   1      tap_tck   west    TAP mode select
tap_tdi             in   1      tap_tck   west    TAP data in
tap_trst_n          in   1      tap_tck   west    TAP reset, sampled on tap_tck
tap_tdo             out  1      tap_tck   west    TAP data out, changes on the falling
                                                  edge of tap_tck, always driven
test_mode           in   1      static    west    1 in scan test, 0 in mission mode
                                                  and BIST
scan_en             in   1      core_clk  west    scan shift enable
scan_in             in   96     core_clk  west    scan chain inputs
scan_out            out  96     core_clk  west    scan chain outputs (0 until the
                                                  chains are stitched)
desc_valid          in   8      core_clk  north   descriptor valid of lane i, whose
                                                  pins lie above ``u_pipe<i>``
desc_data           in   512    core_clk  north   descriptor of lane i (section 3.1)
desc_ready          out  8      core_clk  north   lane i takes a descriptor, from a
                                                  register
dec_valid           out  8      core_clk  south   decision valid of pipe i, below
                                                  ``u_pipe<i>``
dec_data            out  392    core_clk  south   decision of pipe i (section 3.2)
occ_valid           in   8      core_clk  south   occupancy update valid of pipe i
occ_data            in   256    core_clk  south   occupancy update of pipe i
                                                  (section 3.3)
ring_in_valid       in   1      ring_clk  west    ring beat valid
ring_in_data        in   32     ring_clk  west    ring beat
ring_out_valid      out  1      ring_clk  west    ring beat valid, from a register
ring_out_data       out  32     ring_clk  west    ring beat, from a register
==================  ===  =====  ========  ======  =======================================

The ``dec_*`` and ``occ_*`` pins of pipe i connect through port buffers
only to the pins of ``u_pipe<i>``. A decision therefore leaves the top in
the cycle in which it leaves the partition, and an occupancy update is
sampled by the partition at the edge at which it is present at the top
pins.

2.2 Partition
-------------

The ports of ``kurtatsch_pipe`` are listed in the following table. Each
input goes straight into a register, and each output comes straight from
one.

==================  ===  =====  ========  ======  =======================================
Port                Dir  Width  Clock     Edge    Meaning
==================  ===  =====  ========  ======  =======================================
core_clk            in   1      none      north   core clock
core_rst_n          in   1      core_clk  north   core reset, synchronous
ring_clk            in   1      none      north   ring clock; the test clock in test mode
ring_rst_n          in   1      ring_clk  north   ring reset, synchronous
test_mode           in   1      static    north   scan test mode
scan_en             in   1      core_clk  north   scan shift enable
scan_in             in   12     core_clk  north   scan chain inputs
scan_out            out  12     core_clk  north   scan chain outputs (0 until stitched)
desc_valid          in   1      core_clk  north   descriptor valid
desc_data           in   64     core_clk  north   descriptor (section 3.1)
desc_ready          out  1      core_clk  north   descriptor taken at the next edge
                                                  if valid
dec_valid           out  1      core_clk  south   decision valid
dec_data            out  49     core_clk  south   decision (section 3.2)
occ_valid           in   1      core_clk  south   occupancy update valid
occ_data            in   32     core_clk  south   occupancy update (section 3.3)
ring_in_valid       in   1      ring_clk  west    internal ring beat valid
ring_in_data        in   32     ring_clk  west    internal ring beat
ring_out_valid      out  1      ring_clk  east    internal ring beat valid
ring_out_data       out  32     ring_clk  east    internal ring beat
bist_run            in   1      core_clk  north   a rising edge starts memory BIST
bist_done           out  1      core_clk  north   BIST has ended
bist_fail           out  4      core_clk  north   failing macros of the last BIST run
==================  ===  =====  ========  ======  =======================================

The partition ignores ``desc_data[63:61]``. The top drives the pipe number
there.


3 Word formats
==============

3.1 Descriptor
--------------

A descriptor is 64 bits wide. Its fields are given in the following table.

=======  ===========  =========================================================
Bits     Field        Meaning
=======  ===========  =========================================================
63:61    pipe         egress pipe, routes the descriptor at the top
60       port         port within the pipe
59:44    rank         16-bit rank, unsigned
43:30    length       packet length in bytes, 0 to 16,383
29:0     handle       buffer handle, carried to the decision
=======  ===========  =========================================================

3.2 Decision
------------

A decision is 49 bits wide. Its fields are given in the following table.

=======  ===========  =========================================================
Bits     Field        Meaning
=======  ===========  =========================================================
48       drop         1 when the packet is dropped
47:45    queue        queue of an enqueue, or the counting queue of a drop
                      (section 5.3)
44       port         port of the descriptor
43:30    length       length of the descriptor
29:0     handle       handle of the descriptor
=======  ===========  =========================================================

3.3 Occupancy update
--------------------

An occupancy update reports bytes that the packet buffer has released from
one queue. It is 32 bits wide, and its fields are given in the following
table.

=======  ===========  =========================================================
Bits     Field        Meaning
=======  ===========  =========================================================
31       port         port within the pipe
30:28    queue        queue within the port
27:0     bytes        bytes released
=======  ===========  =========================================================


4 Descriptor and decision transfer
==================================

4.1 Acceptance
--------------

A descriptor is accepted at edge k when ``desc_valid`` and ``desc_ready``
are both high at edge k. The partition input register (S0) loads it at
edge k. A descriptor that is offered while ``desc_ready`` is low is not
taken, and the source may hold it, change it or withdraw it. The same rule
holds for each lane at the top.

4.2 Partition ready
-------------------

The partition drives ``desc_ready`` low in these cases only:

- during core reset and the initialization that follows it (section 12),
- from shortly after a BIST start until the initialization after BIST has
  ended (section 11),
- for one cycle for each counter snapshot that a ring read takes (section 7).

In all other cycles ``desc_ready`` is high, so the partition takes one
descriptor per cycle. A descriptor accepted while ``desc_ready`` was high
always receives its decision unless a core reset discards it.

4.3 Decision timing
-------------------

The decision register (S7) of the descriptor accepted at edge k loads at
edge k + DEC_LATENCY, which is k + 7. ``dec_valid`` is high for the
one cycle after that edge. Decisions leave in the order of acceptance, and
``dec_valid`` is never high without an accepted descriptor. The decision
port has no backpressure, so the packet buffer must take a decision in
each cycle.

4.4 Routing at the top
----------------------

Each lane at the top has a separate ``desc_ready``, which is registered. A
descriptor accepted at lane i goes to the pipe named by its pipe field and
is decided by that partition. The distributor keeps the order of
descriptors from one lane to one pipe. Descriptors from different lanes to
one pipe are interleaved by a round-robin arbiter, and their order is free.
The latency from a lane to its partition is not fixed.

A decision at the top pins of pipe i belongs to the descriptor accepted by
``u_pipe<i>`` seven edges before the decision register loaded. A testbench
of the top therefore finds the acceptance edge k of each decision by
counting back DEC_LATENCY edges, and applies the partition rules of
sections 5 to 7 with that k. Each descriptor accepted at a lane receives
one decision at its pipe, unless a core reset discards it.


5 Decision function
===================

The rules of this section apply to each port of a partition separately.
Arrivals are the descriptors accepted by the partition, in the order of
acceptance. All arrivals count, including those that are dropped and
those of length 0.

5.1 Bin
-------

Each port has a rank map with a 16-bit offset and a 4-bit shift (RANK_MAP,
section 9.3). The bin of an arrival is found as follows:

1. d = rank - offset, as a signed 17-bit difference.
2. If d is negative, the bin is 0.
3. Otherwise the bin is d >> shift, limited to HIST_BINS - 1.

Ranks below the offset therefore land in bin 0, and ranks above the range
of the map land in bin HIST_BINS - 1. After reset the offset is 0 and the
shift is 16 - log2(HIST_BINS), which is 10 for 64 bins, so the full rank
range spreads evenly over the bins.

5.2 Window and quantile
-----------------------

The window of a port holds the bins of its last 1,024 arrivals. After a
core reset, and after each BIST run, the window is filled with 1,024
entries in bin HIST_BINS - 1. Each arrival then replaces the oldest entry.

The quantile q of an arrival is the number of entries of its port's window
whose bin is strictly below the bin of the arrival, taken before the
arrival enters the window. q lies between 0 and 1,024. It counts all
earlier arrivals of the port, including the one accepted at the edge
before, both for the entry that it added and for the entry that it removed.

5.3 Queue selection
-------------------

For queue i of the port (0 to 7), cap(i) is its CAPACITY register and
occ(i) its occupancy as section 6 defines it for this decision. The
following quantities are formed:

- F(i) = max(cap(i) - occ(i), 0), the free capacity of queue i,
- C(i) = F(0) + F(1) + ... + F(i), the cumulative free capacity,
- B = cap(0) + cap(1) + ... + cap(7), the total capacity (31 bits).

Queue i passes the quantile test when q x B <= C(i) x 1,024, and it fits
when F(i) >= length. The arithmetic is exact. The decision is:

- an enqueue to the lowest queue that passes the quantile test and fits,
- otherwise a drop, whose queue field is the lowest queue that passes the
  quantile test, or 7 if none passes.

A descriptor of length 0 is always dropped, with its queue field found as
for any drop. An enqueue adds its length to occ(i) (section 6). A drop
changes no occupancy.

As an example, with all capacities at 10,000 bytes and all queues empty,
queue i passes the quantile test for q up to 128 x (i + 1). Arrivals are
then spread over the eight queues by their quantile in bands of 128. With
all capacities at 0, which is the state after reset, B is 0 and all
queues pass the quantile test, but none fits, so each descriptor is
dropped with queue field 0.


6 Occupancy
===========

6.1 Charges and releases
------------------------

The partition keeps a 28-bit occupancy per port and queue. An enqueue
charges its length to its queue. An occupancy update with ``occ_valid``
high releases its bytes from the queue it names. One update can be
sampled per cycle, for either port.

The decision of the descriptor accepted at edge k uses an occupancy that
includes:

- the releases of all updates sampled at edges up to k + RELEASE_LEAD,
  which is k + 2,
- the charges of all descriptors accepted at edges up to k - CHARGE_LAG,
  which is k - 4.

The charges of the descriptors accepted at k - 3, k - 2 and k - 1 are not
yet included.

6.2 Order and saturation
------------------------

The occupancy moves in one step per cycle. The step that takes in the
charge of the descriptor accepted at edge j also takes in the update
sampled at edge j + 6. For a queue that has a charge c and a release r in
one step (either may be 0), the new occupancy is

    occ_next = min(max(occ + c - r, 0), 2^28 - 1).

A release that exceeds the occupancy (occ + c < r) leaves the queue at 0
and sets its sticky underflow flag, bit port*8 + queue of STATUS. A charge
that would pass 2^28 - 1 saturates there and sets no flag.

6.3 Updates around reset and BIST
---------------------------------

An update is applied when it is sampled at an edge at which the partition
is running. The partition starts running at the first edge at which
``desc_ready`` is high after a core reset, and stops at the first edge at
which ``core_rst_n`` is sampled low. Updates sampled while the partition is
in reset or in the initialization after reset are discarded. Updates keep
being applied during BIST and during a counter snapshot, although
``desc_ready`` is low then.


7 Counters
==========

The partition counts the packets and bytes of each decision on one of 32
counters, indexed by {kind, port, queue}, where kind is 0 for an enqueue
and 1 for a drop and queue is the queue field of the decision. Each decision
adds 1 to the packet count and its length to the byte count of its counter.
Both counts are 46 bits wide and wrap. No decision is missed, including
decisions of one counter on consecutive edges. A drop of length 0 adds 1
packet and 0 bytes.

The counters are cleared to 0 by the initialization after a core reset and
after each BIST run.

A ring read of a counter returns a snapshot. The snapshot holds the packet
and byte counts of one counter over a prefix of the decisions in
acceptance order. The prefix contains all descriptors accepted before the
first beat of the request entered ``ring_in`` and no descriptor accepted
after the last beat of the response left ``ring_out``. The packet and byte
counts of one snapshot cover the same prefix. Each snapshot lowers
``desc_ready`` for one cycle. Section 9.4 gives the words of a counter and
when a read takes a new snapshot.


8 Configuration ring
====================

8.1 Messages
------------

A message is two beats on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high. Beat 0 is the header and beat 1 is the data. Each
receiver finds the header by beat parity, which starts at 0 after a ring
reset and toggles with each valid beat. A gap between the two beats of a
message is not allowed, and the next valid beat after a header is taken as
its data beat whatever the gap.

The header fields are given in the following table.

=======  ===========  =========================================================
Bits     Field        Meaning
=======  ===========  =========================================================
31:24    block        block id, 0x4B for this block
23       response     1 in a response, 0 in a request
22       write        1 for a write, 0 for a read
21:16    reserved     0
15:0     address      register address (section 9.1)
=======  ===========  =========================================================

The data beat carries the write data in a write request, 0 in a read
request, the read data in a read response and the write data again in a
write response.

8.2 Top level
-------------

At the top, messages whose block id is not 0x4B, and all responses, pass
from ``ring_in_*`` to ``ring_out_*`` with a fixed latency of 2 ``ring_clk``
cycles. A beat sampled at ``ring_in_*`` at edge e is sampled by the next
block at edge e + 2.

A request with block id 0x4B is consumed, and its two slots on
``ring_out_*`` stay idle. The access is performed, and the response is sent
on the first two consecutive free cycles of ``ring_out_*`` once it is done.
The response header is the request header with bit 23 set. Each request
receives a response, including requests to unmapped or read-only
addresses. The response latency is not fixed, but a response leaves within
64 ``ring_clk`` cycles of the request unless the addressed partition is in
core reset, in initialization or (for a counter read) in BIST.

A request for this block is outstanding from the edge at which its header
is sampled until the last beat of its response leaves. A request for this
block whose header is sampled while another is outstanding is dropped.
It receives no response, and it sets bit 0 of RING_STATUS. Such a request
may also delay the waiting response by one cycle. A header that arrives in
the cycle in which the last response beat leaves may be taken or dropped.
Messages for other blocks pass through while a request is outstanding.

8.3 Internal ring at the partition pins
---------------------------------------

Inside the top, requests for pipe p travel from the ring master through
``u_pipe0`` to ``u_pipe7`` and back to the master. The internal messages use
the same two-beat format, with header bits [15:12] holding a hop count. The
master sends a request for pipe p with hop count p and restores the
address of the response before it leaves the top.

A partition handles the internal beats as follows:

- A request (bit 23 clear) with hop count 0 is consumed, and its two slots
  on ``ring_out_*`` stay idle.
- Any other request is forwarded with its hop count decreased by 1.
- A response is forwarded unchanged.
- The block id is neither checked nor changed.

A forwarded beat sampled at ``ring_in_*`` at edge e is driven on
``ring_out_*`` from edge e + 1 and so reaches the next partition at edge
e + 2. When a response is inserted into a stream of forwarded beats, the
forwarded beats are delayed by one cycle until the next gap.

The response of a partition is the request header with bit 23 set and the
data of section 8.1, sent on the first two consecutive free cycles of
``ring_out_*``. Bits [15:12] of the response are 0. A request with hop
count 0 that arrives while the partition has an access or a response
pending is dropped without a response.


9 Registers
===========

9.1 Address map
---------------

The 16-bit ring address selects a register as shown in the following
table.

================  ==============================================================
Address [15:12]   Target
================  ==============================================================
0                 top registers (section 9.2)
1 to 8            registers of pipe 0 to 7, offset address [11:0] (section 9.3)
9 to 15           unmapped
================  ==============================================================

Offsets that the tables of sections 9.2 and 9.3 do not list are unmapped.
Reads of unmapped addresses, and of unused bits of any register, return 0.
Writes to unmapped addresses and to read-only registers or bits are
ignored. The register of pipe p at offset A has the ring address
(p + 1) x 0x1000 + A, so CAPACITY of pipe 0, port 0, queue 0 is at 0x1020.

9.2 Top registers
-----------------

The top registers are in the ``ring_clk`` domain and are reset by
``ring_rst_n`` alone. They are listed in the following table.

======  ===========  ======  ===========  ==================================================
Offset  Name         Access  Reset        Fields
======  ===========  ======  ===========  ==================================================
0x000   BLOCK_INFO   RO      0x0001084B   [7:0] block id 0x4B, [15:8] pipes (8),
                                          [23:16] version (1)
0x001   RING_STATUS  RW1C    0x00000000   [0] a request was dropped (section 8.2)
0x002   SCRATCH      RW      0x00000000   [31:0] free for the host
======  ===========  ======  ===========  ==================================================

9.3 Pipe registers
------------------

The registers of each pipe are in the core domain and are reset by its
core reset. They are listed in the following table, where port is 0 or 1
and queue is 0 to 7.

======================  ===========  ======  ===========  =======================================
Offset                  Name         Access  Reset        Fields
======================  ===========  ======  ===========  =======================================
0x000                   PIPE_INFO    RO      HIST_BINS    [7:0] HIST_BINS (0x40)
0x001                   STATUS       RW1C    0x00000000   [15:0] release underflow, bit
                                                          port*8 + queue (section 6.2)
0x010 + port            RANK_MAP     RW      see fields   [15:0] offset, reset 0
                                                          [19:16] shift, reset
                                                          16 - log2(HIST_BINS)
0x020 + port*8 + queue  CAPACITY     RW      0x00000000   [27:0] capacity in bytes
0x040 + port*8 + queue  OCCUPANCY    RO      0x00000000   [27:0] occupancy in bytes
0x100 to 0x17F          COUNTER      RO      0x00000000   counter words (section 9.4)
======================  ===========  ======  ===========  =======================================

A write of 1 to a bit of STATUS or RING_STATUS clears it. A flag that is
set in the cycle of a clearing write stays set.

A read of OCCUPANCY under traffic returns a value that the occupancy held
in some cycle between the request entering ``ring_in`` and the response
leaving ``ring_out``.

9.4 Counter words
-----------------

Each counter has four 32-bit words at offset
0x100 + kind x 64 + port x 32 + queue x 4 + word, whose fields are given in
the following table.

======  ===========================
Word    Field
======  ===========================
0       packet count [31:0]
1       packet count [45:32]
2       byte count [31:0]
3       byte count [45:32]
======  ===========================

A holding register holds the last snapshot and the counter it belongs to.
A read of word 0, or of any word of a counter other than the held one,
first takes a new snapshot of that counter (section 7). All four words are then
returned from the holding register. A reader that takes words 0 to 3 in
order therefore gets one consistent 46-bit value of each count. The
holding register holds no counter after a core reset and after each BIST
run.


10 Test access port
===================

10.1 Instructions
-----------------

The TAP follows IEEE 1149.1 in its controller, its 4-bit instruction
register, which captures 0101, its TDO timing and its BYPASS and IDCODE
registers. It has no boundary-scan register, so SAMPLE/PRELOAD and EXTEST,
which the standard requires, are not implemented, and their codes select
BYPASS like every unused code. TRST departs from the standard as stated in
section 12.1. The TAP is at the top only and runs on ``tap_tck``. TMS and
TDI are sampled on the rising edge, and TDO changes on the falling edge.
TDO is driven at all times, and its value outside Shift-IR and Shift-DR is
0. The instructions are listed in the following table.

======  ==============  ==============  ======  =========================================
Code    Instruction     Data register   Bits    Use
======  ==============  ==============  ======  =========================================
0001    IDCODE          IDCODE          32      selected in Test-Logic-Reset
1000    MBIST_CTRL      run             1       Update-DR writes the BIST run bit
1001    MBIST_STATUS    status          40      read-only BIST results
1111    BYPASS          bypass          1       and all unused codes
======  ==============  ==============  ======  =========================================

All data registers shift out bit 0 first. Capture-DR loads the current run
bit into the MBIST_CTRL register, the value 0x14B54001 into IDCODE and 0
into BYPASS.

10.2 IDCODE
-----------

The IDCODE value is 0x14B54001. Its fields are given in the following
table.

=======  ===========  ================================
Bits     Field        Value
=======  ===========  ================================
31:28    version      1
27:12    part         0x4B54
11:1     maker        0 (not assigned)
0        fixed        1
=======  ===========  ================================

10.3 MBIST status
-----------------

Capture-DR with MBIST_STATUS loads the synchronized BIST results of all
pipes. Its fields are given in the following table.

================  ========================================================
Bits              Field
================  ========================================================
[p]               done of pipe p (p = 0 to 7)
[8+4p]            fail of pipe p, window ring macro of port 0
[8+4p+1]          fail of pipe p, window ring macro of port 1
[8+4p+2]          fail of pipe p, packet counter macro
[8+4p+3]          fail of pipe p, byte counter macro
================  ========================================================

A capture that shows a done bit set also shows the final fail bits of that
pipe.

10.4 Reset and run bit
----------------------

The TAP enters Test-Logic-Reset after five rising edges of ``tap_tck`` with
TMS high, or while the synchronized ``tap_trst_n`` is low (section 12).
Test-Logic-Reset selects IDCODE and clears the run bit. A core reset does
not change the TAP.


11 Memory BIST
==============

11.1 Start
----------

The run bit of the TAP reaches the ``bist_run`` pins of all partitions once
BIST is armed. BIST is armed in two steps after the end of the last core
reset. First, the core domain sees at least 3 falling edges of ``tap_tck``
while ``tap_trst_n`` is low, and then ``tap_trst_n`` high. Both pins pass
synchronizers into ``core_clk``, only the edges after the end of the core
reset count, and the count starts again with each pulse. Second, the TAP is
seen in Test-Logic-Reset with the run bit low for 4 consecutive core
cycles. A TAP reset by TMS alone never arms BIST, and neither does a TRST
pulse with ``tap_tck`` stopped. Until BIST is armed ``bist_run`` stays low
at all partitions, whatever the run bit. The host therefore starts BIST
after each core reset as follows:

1. After the core reset has ended, hold ``tap_trst_n`` low for at least 3
   ``tap_tck`` cycles with ``tap_tck`` running.
2. Load MBIST_CTRL into the instruction register.
3. Shift 1 into the run bit and pass Update-DR.

A partition starts BIST on a rising edge of its ``bist_run`` after its core
reset has ended. The partition sees a rising edge at edge e when it samples
``bist_run`` low at edge e - 1 and high at edge e. The edge counts when e
is at or after the first edge at which ``core_rst_n`` is sampled high. A
rising edge during the initialization after a core reset is kept, and BIST
starts when the initialization is complete. A rising edge while BIST or
the initialization after it runs is ignored, and a falling edge has no
effect. A second run needs the run bit to be cleared and set again.

A rising edge seen at edge e that starts BIST or is kept clears
``bist_done`` and ``bist_fail[3:0]`` at edge e + 1, without waiting for
the drain of step 1 below. An ignored rising edge leaves both unchanged.

11.2 Sequence
-------------

A partition runs BIST in these steps:

1. ``desc_ready`` falls. Descriptors already accepted are decided and
   counted.
2. The four macros are tested with March C- and the window macros also with
   a byte-mask test.
3. ``bist_done`` rises and ``bist_fail[3:0]`` shows the failing macros (bit 0
   window port 0, bit 1 window port 1, bit 2 packet counters, bit 3 byte
   counters). Both hold until a core reset or the next rising edge of
   ``bist_run`` that counts (section 11.1).
4. The partition initializes as after a core reset. The windows restart
   filled with bin HIST_BINS - 1 (section 5.2), the counters are cleared
   and the holding register is emptied.
5. ``desc_ready`` rises.

The whole run, from the rising edge at ``bist_run`` to ``desc_ready``
high, takes at most 16,384 core cycles.

11.3 State kept through BIST
----------------------------

Occupancy, CAPACITY, RANK_MAP and STATUS are kept. Occupancy updates are
applied during BIST as at any other time, so an underflow during BIST sets
its STATUS bit. Register accesses other than counter reads are served
during BIST, also after a ring reset has cut a counter read that was
waiting. A counter read waits until the initialization after BIST has
ended and then returns the cleared counter.


12 Resets and initialization
============================

12.1 Minimum lengths
--------------------

Each reset must be held for the minimum length given in the following
table. A shorter pulse may be lost or may reset only part of the logic.

==============  ===============  ===============================================
Pin             Level            Minimum length
==============  ===============  ===============================================
core_rst_n      top              low for 4 ``core_clk`` cycles
ring_rst_n      top              low for 4 ``ring_clk`` cycles
tap_trst_n      top              low for 3 ``tap_tck`` cycles with ``tap_tck``
                                 running
core_rst_n      partition        sampled low at 3 consecutive edges
ring_rst_n      partition        sampled low at 3 consecutive ``ring_clk`` edges
==============  ===============  ===============================================

``tap_trst_n`` is sampled on ``tap_tck``, which departs from the
asynchronous TRST of IEEE 1149.1. Without ``tap_tck`` it neither resets the
TAP nor arms BIST (section 11.1).

12.2 Each reset alone
---------------------

Each reset may be asserted alone, at any time and in any phase of the other
clocks. Its effect is given in the following table.

===========  ===================================================================
Reset        Effect
===========  ===================================================================
core         Resets the distributor, histograms, windows, occupancy, CAPACITY,
             RANK_MAP, STATUS, the counters (cleared after reset), the holding
             register, BIST state and BIST arming. Descriptors in flight are
             lost. A ring access pending at a partition waits and is
             performed after the initialization.
ring         Resets the ring master, the top registers, the ring stops and
             the ring side of each register bridge. Messages in flight are
             lost or end after their header (section 12.3). A pending access
             may or may not take effect, and its response is lost or ends
             after its header.
TAP          Puts the TAP in Test-Logic-Reset with IDCODE selected and the
             run bit 0. A running BIST continues to its end.
===========  ===================================================================

When resets overlap, each has the effect given above. The block is in its
reset state once the last of them has ended.

12.3 Ports in reset and initialization
--------------------------------------

No port accepts a transfer while the logic behind it is in reset or
initializing:

- ``desc_ready`` is low at the top lanes during the core reset of the
  distributor, and at a partition during its core reset and initialization.
- Occupancy updates are discarded during core reset and initialization
  (section 6.3).
- Ring requests to a partition that is in core reset or initialization wait
  at its register bridge.
- Ring beats that arrive while the ring master is in reset are lost, and
  ``ring_out_valid`` is low during ring reset.

The ring reset reaches the ring master and the ``ring_rst_n`` pin of every
partition through the same number of flops. Let r be the first ``ring_clk``
edge at which the top samples ``ring_rst_n`` at a new level. The ring
master and every partition sample the new level from edge r + 6. After a
release, the first beat that the master takes is the one sampled at
``ring_in_*`` at edge r + 6. After an assertion, the next block may sample
beats on ``ring_out_*`` up to edge r + 6 and samples it idle from edge
r + 7 on. Beats sampled at ``ring_in_*`` up to edge r + 4 still pass. A
message that the reset cuts, a response included, may end after its header
at edge r + 6, so the next block must restart its beat parity with the
first beat after edge r + 6.

12.4 Core reset at a partition
------------------------------

Let e0 be the first edge at which a partition samples ``core_rst_n`` low.
The descriptors accepted at edges up to e0 - 7 receive their decisions. The
descriptors accepted after e0 - 7 receive none, and ``dec_valid`` stays low
from edge e0 + 1 until new descriptors are decided.

After the reset, the partition clears its counters and then raises
``desc_ready``. It rises within 48 edges of the first edge at which
``core_rst_n`` is sampled high. At the top, each lane ``desc_ready`` rises
within 16 edges of the rise of the ``core_rst_n`` pin, before the
partitions are ready, and the distributor holds the descriptors that it
takes until its partition is ready.

A ring access that is pending at a partition when its core reset begins is
performed after the initialization. An access that had already been
performed but not yet answered may be performed a second time. This is
harmless, because only a counter read has a side effect, which is a new
snapshot. A write whose request and response both overlap a core reset
may therefore take effect after the reset or be undone by it, and the
outcome is free.


13 Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on
one address or resource, or states that their order is free.

=============================  =====================================================
Case                           Outcome
=============================  =====================================================
Arrivals of one port in one    Exact. Each quantile counts all earlier arrivals,
bin on consecutive edges       including the one of the edge before (section 5.2).
Decisions of one counter on    Exact. Each decision is counted (section 7).
consecutive edges
Ring read of a counter under   The snapshot covers a prefix of the decisions that
updates                        starts before the request and ends before the
                               response (section 7).
Release and charge of one      One step, min(max(occ + c - r, 0), 2^28 - 1), with
queue in one cycle             the pairing of section 6.2.
Release larger than the        The occupancy stops at 0 and the STATUS bit of the
occupancy                      queue is set (section 6.2).
Underflow and a clearing       The flag stays set.
STATUS write in one cycle
Configuration write under      Descriptors accepted before the first request beat
traffic (RANK_MAP,             enters ``ring_in`` use the old value, and those
CAPACITY)                      accepted after the last response beat leaves
                               ``ring_out`` use the new value. In between the
                               decision is free (any queue or drop, but a
                               descriptor of length 0 is dropped), and its
                               charge follows the decision that was made.
RANK_MAP write under traffic   Each arrival in that interval is binned with the
                               old or the new map, and that bin stays in the
                               window for the next 1,024 arrivals of the port.
CAPACITY lowered below the     F(i) is 0 for that queue. The occupancy is kept and
occupancy                      falls with later releases.
OCCUPANCY read under traffic   A value held in some cycle of the request's
                               interval (section 9.3).
BIST start under traffic       Accepted descriptors are decided and counted, and
                               new ones wait (section 11.2). Afterwards windows
                               and counters restart, and occupancy and
                               configuration are kept (section 11.3).
BIST start during the          BIST starts when the initialization is complete.
initialization after reset
Counter read during BIST       Waits until BIST and its initialization end, and
                               returns the cleared counter.
Second ring request while      Dropped without a response, RING_STATUS[0] set
one is outstanding             (section 8.2). At a partition pin it is dropped
                               without a response.
Ring request during core       Waits and is performed after the initialization
reset                          (section 12.4).
Length 0                       Dropped, queue field as for any drop, counted as a
                               drop of 0 bytes, and enters the window.
Rank outside the bins          Bin 0 below the offset, bin HIST_BINS - 1 above
                               the range (section 5.1).
=============================  =====================================================

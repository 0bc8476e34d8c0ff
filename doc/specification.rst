.. -----------------------------------------------------------------------------
.. specification.rst  Design specification, floorplan and clocking
.. -----------------------------------------------------------------------------

==================================
Kurtatsch-TM Design Specification
==================================

1 Design
========

1.1 Function
------------

Kurtatsch-TM is the rank-to-queue admission block of the traffic manager in
a 12.8 Tb/s switch. For each packet descriptor it chooses one of the eight
strict-priority queues of the egress port, or drops the packet. The choice
compares the quantile of the packet rank among the last 1,024 ranks of
its port with the cumulative free capacity of the queues of that port, so that
packets of low rank go to the lower-numbered queues while those have room. The
packet buffer reports released bytes, and the block tracks the occupancy of
each queue from those reports and from the enqueues it decides.

The chip has eight egress pipes of 1.6 Tb/s, each with two 800GbE ports.
The block takes one descriptor per cycle per pipe at 1.2 GHz and returns
each decision seven cycles after its input register. It is built in ASAP7
as a strip of about 6.5:1 between the ingress pipelines to the north and the
packet buffer to the south.

The exact behaviour at the ports and registers is given in the Interface
Specification. This document describes how the block is built and derives
its sizes and margins.

1.2 Levels
----------

The block has two levels, which are listed in the following table. The
cell counts are sign-off's counts of the flow's synthesized netlists at 64
histogram bins, with registers kept as the RTL has them. The requirements
estimated 37,000 cells for a partition and 30,000 for the top.

===========  ==================  ===========  ==============================  =========  ===================
Level        Module              Cells        Macros                          Signal     Supply layers
===========  ==================  ===========  ==============================  =========  ===================
Partition    ``kurtatsch_pipe``  36,891       2 ``fakeregfile_128x64``,       M1 to M6   M1, M2, M5, M6
                                              2 ``fakeregfile_32x46``
Top          ``kurtatsch``       68,512 own   8 partitions (32 macros)        M1 to M7   M1, M2, M5, M6 in
                                                                                         the spine, M7 to M9
                                                                                         over the strip
===========  ==================  ===========  ==============================  =========  ===================

The partition serves one pipe and is hardened once. The top places it eight
times as ``u_pipe0`` to ``u_pipe7`` from west to east. A partition has
5,826 registers and 5,140 um2 of area, of which 766 um2 are macros. The top
has 22,369 registers of its own, most of them in the 64 pair FIFOs of
section 4.1, which hold 18,056 flops. The requirements' top estimate left
these out, and they and their write selects make most of the difference
between its 30,000 cells and the 68,512 synthesized.

The histogram size ``HIST_BINS`` moves the partition size most. It may lie
between 16 and 128 and was set from the first full-size syntheses, which
are listed in the following table.

==========  ==========================
HIST_BINS   Cells, flow's synthesis
==========  ==========================
64          37,478
80          39,504
96          42,043
==========  ==========================

The value of 64 comes nearest the estimate of 37,000 cells. A trial
synthesis with full-adder cells allowed gave fewer cells (31,331 at 64 bins
and 35,821 at 96), but the flow bars those cells for timing, so its own
count decides. Later RTL changes brought the partition to 39,236 cells.
At 16 bins a partition loses about a third of its cells, and the
throughput is unchanged.

1.3 Targets
-----------

The targets of the block are listed in the following table.

===============================  =============================================
Item                             Target
===============================  =============================================
Corner                           SS, 0.63 V, 100 C, 5% OCV, hold also at FF
Core clock                       1.2 GHz (833 ps)
Ring clock                       250 MHz (4 ns)
TAP clock                        50 MHz (20 ns)
Clock uncertainty                25 ps setup, 8 ps hold
Throughput                       1 decision per cycle per partition, 8 at the
                                 top
Latency                          7 cycles from the input register to the
                                 decision register
Utilization                      62% in the partitions at the start
Channels between partitions      at most 12 um
SLVT cells                       at most 28% of cells
Hold buffers                     under 7% of cell area
Static IR drop                   3% per rail at 1.25 times the workload power
Scan chains                      within 2% of each other in a partition, at
                                 most 1,000 flops
===============================  =============================================


2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The three clocks are mutually asynchronous. Each is created on the port of
the same name. They are listed in the following table.

============  ==========  =======  ============================================
Clock         Port edge   Period   Domain
============  ==========  =======  ============================================
core_clk      north       833 ps   distributor, partitions, MBIST
ring_clk      west        4.0 ns   ring master, ring stops, ring side of the
                                   register bridges
tap_tck       west        20 ns    TAP and its registers, top only
============  ==========  =======  ============================================

``core_clk`` enters at the middle of the north edge, so that the tree
reaches both ends of the strip with equal latency. The partitions
receive ``core_clk`` and ``ring_clk`` on their north edge from the spine.

In test mode (``test_mode`` = 1) all registers are clocked from
``core_clk``. The top's ring and TCK domains receive their clock through a
test clock multiplexer (``kt_clock_mux``) that selects ``core_clk``: one
for the ring clock, which feeds the ring master, the ring returns and the
partitions' ``ring_clk`` pins, and one for the TAP. A partition has no
multiplexer of its own. It clocks its ring registers from its ``ring_clk``
pin in every mode, so that its timing views time the ring pins from the
pin that clocks them in every mode; timed or tested alone, it takes the
test clock on both clock pins. Scan shift and capture therefore use
``core_clk`` in all domains, and the ring and TCK logic is designed to meet
833 ps as well.

2.2 Modes
---------

Timing is closed in four modes. The following table gives the clock period
and the values that each mode holds by case analysis.

=========  ========  =========  ========  ===============  ==========================
Mode       core_clk  test_mode  scan_en   MBIST enable     Use
=========  ========  =========  ========  ===============  ==========================
func       833 ps    0          0         0                mission mode, all three
                                                           clocks
shift      10 ns     1          free      0                scan shift at 100 MHz
capture    833 ps    1          0         free             at-speed capture
bist       833 ps    0          0         1                memory BIST at 1.2 GHz,
                                                           TAP running
=========  ========  =========  ========  ===============  ==========================

The MBIST enable is the register in each partition that switches the
macros from the functional ports to the BIST controller. Capture leaves it
free, because scan patterns can load it with 1, and the paths from the SRAM
test bypass to the BIST comparators must then be timed. Shift leaves
``scan_en`` free so that the scan enable tree and the paths around the last
shift cycle are timed at 100 MHz.

In capture mode the tester drives and samples every port from the scan
clock. The ring and TAP ports are therefore timed against ``core_clk``
with the budgets that they have against their own clocks in mission mode,
40% of the period in and out, counted from the mean clock arrival of the
top's registers. TDO leaves on the falling edge, and the tester strobes it
a full period after that edge. The ring master's and the TAP's registers
hang on taps of their own on the core trunk, which bring them within the
port skew limit of that mean.

A partition's own constraints create ``ring_clk`` on its pin in every
mode, with the waveform that the top gives the pin: 833 ps in capture mode.
In shift mode both of its clocks are timed at 4.0 ns, the specification's
ring clock period, which is shorter than the top's 10 ns shift clock. At
the top the ring trunk, which starts behind the ring clock multiplexer,
reaches the ``ring_clk`` pins about 60 ps after the core trunk reaches the
``core_clk`` pins, so in capture and shift mode the partition times its
register bridge with 100 ps of added clock uncertainty, on hold from
``core_clk`` to ``ring_clk`` and on setup from ``ring_clk`` to
``core_clk``. Its
timing views are written in mission mode and time the ring paths from the
``ring_clk`` pin, which clocks the ring registers in every mode, so the
top's timing of the ring paths into and out of the partitions in capture
and shift mode holds as it does in mission mode (Partition timing views
against the flat strip, section 10).

2.3 Resets
----------

Each register has a synchronous reset or none. There is no asynchronous
reset, because the ASAP7 scan flops have none. The three reset pins of the
top are handled as follows:

- ``core_rst_n`` passes a two-stage synchronizer (``kt_sync``) at the west
  end and then a balanced tree of repeater flops. Each consumer sits two
  flops behind the synchronizer: a trunk flop at the west end or above
  ``u_pipe4``, then a leaf flop next to the consumer. Each distributor
  segment, each lane FIFO and each partition's ``core_rst_n`` pin therefore
  sees reset assert and release at the same edge.
- ``ring_rst_n`` passes a separate synchronizer and then ring-domain relay
  flops in the spine above ``u_pipe1``, ``u_pipe3`` and ``u_pipe5``. Each
  spine segment pads its leaf chain from the nearest relay, so every ring
  consumer sits four flops behind the synchronizer. The ring master, each
  ring return stage and each partition's ``ring_rst_n`` pin therefore see
  reset assert and release at the same ring edge.
- ``tap_trst_n`` passes a two-stage synchronizer clocked by ``tap_tck``.
  The TAP also resets after five TCK cycles with TMS high. A second
  synchronizer, clocked by ``core_clk``, takes the pin and the ``tap_tck``
  pin, sampled as data, into the BIST arming logic of section 4.3.

The partition pins ``core_rst_n`` and ``ring_rst_n`` are synchronous and
active low in their clock domains. Each partition registers them once more
before use.

2.4 Minimum reset lengths
-------------------------

The minimum lengths are given in the Interface Specification, section 12.1.
They are derived as follows.

A register that has a reset needs it at one edge. Valid bits, pointers,
credit counters and handshake registers all have resets, so no pipeline
needs to be flushed by a longer reset. A reset pin that is asynchronous at
the top is sampled by a synchronizer, and a low level of L cycles is
sampled low at no fewer than L - 1 consecutive edges. Only an edge that
falls within the setup and hold window of one of the two transitions can
resolve either way. The balanced trees behind the synchronizers pass the
level on unchanged. The following table shows how each minimum is used.

=============  ============  ===============  ========================================
Reset          Pin minimum   Seen by logic    Use of the cycles
=============  ============  ===============  ========================================
core_rst_n     4 core        at least 3       1 edge to reset, 2 for a pulse that the
                                              pad or board shortens by up to a cycle
                                              at each end
ring_rst_n     4 ring        at least 3       as for the core reset, in ring cycles
tap_trst_n     3 TCK         at least 2       1 edge to enter Test-Logic-Reset, 1 for
                                              a shortened pulse
=============  ============  ===============  ========================================

No reset has to outlast a handshake between clocks. The register bridge
recovers by its handshake rules. Its ring side raises a new request only
once its synchronized acknowledge is low, and its core side serves a request
that is still high after a core reset as a new access. The TAP reset needs
TCK, because it is sampled on TCK. This departs from the asynchronous TRST
of IEEE 1149.1, and the Integration Notes state it. The BIST arming needs
3 falling edges of TCK inside the pulse as the core domain sees it, which a
pulse of 3 TCK cycles (72 core cycles) holds with 2 ns to spare at each end
(section 4.3).

2.5 Resets alone and together
-----------------------------

Each reset may come alone, in mid-traffic and in any phase of the other
clocks. The Interface Specification, section 12.2, lists what each resets.
The design keeps the other domains consistent as follows:

- A core reset alone leaves the ring side running. A ring access pending
  at a partition waits at its bridge and is performed after the
  initialization, possibly twice, which is harmless because only a counter
  read has a side effect. The packet buffer must discard the pipe's packets
  in flight and send no releases for them afterwards, or the releases of
  old packets would cancel the charges of new ones. BIST arming is lost,
  so a TRST pulse with TCK running is needed before the next BIST run.
- A ring reset alone loses the messages in flight, or cuts them after
  their header (Interface Specification, section 12.3). The core side of
  each bridge completes or abandons its access, the register file drops an
  abandoned access (section 3.6), and the host sends again.
- A TAP reset alone clears the run bit, which has no effect on a running
  BIST, because a fall of ``bist_run`` is ignored.

When resets overlap, each has the effect it has alone, and the block is
in its reset state once the last has ended. No port accepts a transfer while the
logic behind it is in reset or initializing. ``desc_ready`` is low,
occupancy updates are discarded, and ring requests wait at the bridge.

2.6 Clock domain crossings
--------------------------

Each crossing passes ``kt_sync`` synchronizers, on single control bits
or on bits that are held stable while the other side uses them. The
crossings are listed in the following table.

=======================  ================  ==========================================
Crossing                 Place             Scheme
=======================  ================  ==========================================
core_rst_n, ring_rst_n   west end          two-stage synchronizer per pin
tap_trst_n, tap_tck      west end          two-stage synchronizer of TRST on TCK,
                                           and one of both pins on ``core_clk``
                                           for the arming filter of section 4.3,
                                           where TCK is sampled as data
ring to core             each partition    four-phase req and ack. Address, write
                                           bit and write data are held in ring
                                           registers while req is high.
core to ring             each partition    ack synchronized, read data held in a
                                           core register while ack is high
TCK to core              west end          run bit and Test-Logic-Reset flag, each
                                           from a TCK register, then the arming
                                           filter of section 4.3
core to TCK              west end          done and fail of each pipe. Done passes
                                           one more stage, so a capture that shows
                                           done also shows the final fail bits.
=======================  ================  ==========================================

The data paths of each crossing are bounded to one ``core_clk`` period with
a maximum delay and carry no hold check. The two synchronizer stages that
follow give the data at least one more period to settle. The path from the
``tap_trst_n`` pin into the core-domain synchronizer is bounded from the
pin, by its input budget plus the same period. A bound from the TCK clock
took in the pin's 8 ns budget and missed by 7.2 ns.


3 Partition
===========

3.1 Units
---------

The units of the partition are listed in the following table in the order
of the data flow.

====================  ===================================================  ===================
Unit                  Function                                             Storage
====================  ===================================================  ===================
Rank unit             bin from rank, offset and shift                      rank maps
Window ring           last 1,024 bins of each port, one byte each,         2 macros, word
                      written with byte masks, read one word ahead         buffers
Histogram             HIST_BINS counters of 11 bits per port, in banks     about 1,600 flops
                      of 8 bins with an 11-bit total per bank
Prefix-sum unit       quantile q, 0 to 1,024                               pipeline
Decision unit         free and cumulative free capacity, q x B against     16 queues
                      C(i) x 1,024, queue select
Occupancy             28-bit occupancy per queue, charges and releases     16 registers
Counter unit          packet and byte counts of enqueues and drops,        2 macros
                      read-modify-write with forwarding
Ring stop, bridge     ring-clock stop, handshake into the core domain      none
Register file         RANK_MAP, CAPACITY, STATUS, counter holding          flops
                      register
MBIST controller      March C- on the four macros, byte-mask test on the   none
                      window rings
Reset control         reset, counter clear, BIST drain and refill          none
SRAM wrappers         macro, clock gates, BIST multiplexers, test bypass   none
====================  ===================================================  ===================

3.2 Pipeline
------------

The partition decides in seven stages from its input register to its
decision register. The stages are listed in the following table.

=====  ======================================================================
Stage  Work
=====  ======================================================================
S0     input register at the north pins
S1     rank unit
S2     histogram update and registered state read (the quantile loop)
S3     prefix sum in carry-save form
S4     q, and the partial products of q x B
S5     q x B reduced to two rows
S6     C(i) x 1,024 folded into each pair of rows, the sign of each sum,
       F(i) against length, queue select, occupancy charge
S7     decision register at the south pins
=====  ======================================================================

The multiply and the compares never resolve a full carry chain in one
stage. The product q x B has 42 bits and is kept in carry-save form from S3
to S6. Each compare q x B <= C(i) x 1,024 is taken as the sign of one folded
sum. A propagated 42-bit add followed by eight compares in one stage would
take about 1,200 ps at the slow corner.

3.3 Quantile loop
-----------------

Each quantile must count all earlier arrivals of its port. The histogram
update of arrival n and the state read for arrival n + 1 of the same port
both take place in S2, in consecutive cycles. The read takes the bank
counts and bank totals from registers, so the adder tree that follows is
outside the loop. No stage can be added inside the loop without forwarding
of the arrivals in flight.

The leaving bin of arrival n comes from a word buffer that is filled one
word ahead. An arrival writes its bin into byte pos[2:0] of word pos[9:3]
of its port's macro with a byte mask, and the byte that it replaces is the
leaving bin. The buffer of word w is read while arrivals still write word
w - 1, so the macro never reads and writes one word at one edge.

Until a port has had 1,024 arrivals since reset or BIST, its leaving bin is
HIST_BINS - 1, and the reset histogram holds 1,024 entries in that bin. The
macro contents are therefore not used before they are written, and the
macros need no clearing.

3.4 Decision and occupancy
--------------------------

The decision rule and the occupancy timing are given in the Interface
Specification, sections 5 and 6. The occupancy of the 16 queues is held in
flops and is read by the decision unit in its last stages. By then it holds
the charge of the descriptor accepted four edges earlier, but not the
charges of the three descriptors in between (CHARGE_LAG = 4). An occupancy
update passes the port register at the south pins and reaches the
occupancy registers in time for the decision of a descriptor accepted two
edges before it was sampled (RELEASE_LEAD = 2). In each cycle one step
combines the charge and the release of a queue, with saturation at 0 and
at 2^28 - 1.

The capacity registers must leave headroom for the charges that are not
yet seen. The Integration Notes, section 3, derive the amount.

3.5 Counter unit
----------------

The counter unit trails the decision and is off the decision path, so it
takes as many stages as its timing needs. Each decision reads the word
{kind, port, queue} of both counter macros, adds 1 and its length, and
writes the words back. Consecutive decisions of one counter would read a
word at the edge at which the previous one writes it, so each write still
in flight is forwarded to a later read of its word. The macro never reads a
word at the edge that writes it.

A ring read of a counter takes one decision slot, because the read ports of
the counter macros are busy in each cycle at full rate. The partition
lowers ``desc_ready`` for one cycle, and the snapshot is served in the
first cycle in which no update needs the read port. It reads both macros'
words into a holding register, with in-flight writes forwarded, and all
four ring words of that counter are served from it. This keeps a 46-bit
count from tearing across the two 32-bit words. The workload has no
counter reads.

After a core reset the counter unit clears all 32 words of both macros in
32 cycles, with ``desc_ready`` low.

3.6 Register access
-------------------

The ring stop runs on ``ring_clk``. It consumes requests with hop count 0,
forwards the others with the hop count decreased, and forwards responses.
The register bridge carries the access into the core domain by a
four-phase handshake. The core-domain register file serves it, holds
``core_done`` low during reset and initialization, and for a counter read
also during BIST.

When a ring reset cuts the request of an access, the bridge abandons the
access and drops ``core_valid``. The register file then drops the access
in whatever state it waits. The access is neither performed nor answered,
and a counter snapshot already in flight completes without a reply. The
next access is taken as usual, so accesses other than counter reads are
served during BIST within the 64-cycle response bound (Interface
Specification, section 8.2) even after a ring reset has cut a waiting
counter read.

3.7 Memory BIST in a running partition
--------------------------------------

A rising edge of ``bist_run`` starts BIST. The reset control lowers
``desc_ready`` and waits until S0 to S7 and the counter pipeline are empty,
so that all accepted descriptors are decided and counted. The MBIST
controller then takes the four macros through their wrappers and runs
March C-, with a byte-mask test on the window macros. When it ends, the
partition sets ``bist_done`` and ``bist_fail`` and initializes as after a
core reset (window fill state, histograms, counter clear) before
``desc_ready`` rises.

A run has a fixed length, so a tester can wait for it instead of polling
the status. Let e be the edge at which the partition sees the rising edge
of ``bist_run`` (Interface Specification, section 11.1). The March elements
take 3,584 cycles, 28 for each window word. The edges at which
``bist_done`` and ``desc_ready`` rise are given in the following table. A
descriptor accepted after edge e - 11 is decided and counted first and
moves both edges, and under full-rate traffic the last descriptor is
accepted at edge e + 1. The first three rows hold when no counter snapshot
is in progress at the start, and the last row is the bound with one.

=================================  ===============  ===============
Pipeline at the start              bist_done        desc_ready
=================================  ===============  ===============
empty                              e + 3,590        e + 3,625
last accepted at a > e - 11        a + 3,601        a + 3,636
full-rate traffic                  e + 3,602        e + 3,637
any traffic, snapshot at start     e + 3,604 at     e + 3,639 at
                                   the latest       the latest
=================================  ===============  ===============

The test starts when DRAIN ends, 13 edges after the last acceptance or at
e + 2 with an empty pipeline. ``bist_done`` rises 3,588 edges and
``desc_ready`` 3,623 edges after that start.

A snapshot is given by the edge s at which ``desc_ready`` falls for its
slot (section 3.5), or would fall if it were not already low. The register
unit can start one only while RUN lasts, so s is at most e + 2. The
snapshot enters the counter pipeline in the first cycle without an update.
DRAIN also waits until the register unit has received the snapshot, 5 edges
after it enters, so the test starts 6 edges after the snapshot enters. With
an empty pipeline it enters at s, and a snapshot with s from e - 3 to e + 2
is served before the test, so ``desc_ready`` rises at s + 3,629 and the
ring read returns the counts from before the test. Under traffic it enters
at s + 9 at the latest, in the gap that its own slot leaves, and at e + 10
at the latest, after the update of a descriptor accepted at e + 1. The test
therefore starts at e + 16 at the latest, two edges after the full-rate
start of e + 14, which gives the last row. Under full-rate traffic a
snapshot with s up to e - 1 moves neither edge, one with s = e moves both
by one edge, and one with s = e + 1 or e + 2 by two. A later snapshot waits
through BIST (Interface Specification, section 11.3).

Without that initialization the window bytes would keep their last March
values while the histogram flops kept their counts. For the next 1,024
arrivals the leaving bins would be wrong, bin counts would wrap and about
seven eighths of the traffic would be dropped with free queues. BIST
therefore clears the statistics and the histograms. It keeps the occupancy,
the capacities, the rank maps and STATUS, and releases keep being applied
while it runs.

3.8 Reset control
-----------------

The reset control of the partition steps through the states listed in the
following table.

========  =================================================  ===============
State     Action                                             desc_ready
========  =================================================  ===============
RESET     partition held in reset                            low
CLEAR     counter clear, window fill state                   low
RUN       mission mode                                       high, low for
                                                             one cycle per
                                                             snapshot
DRAIN     wait for S0 to S7 and the counters to empty        low
TEST      MBIST controller owns the macros                   low
========  =================================================  ===============

CLEAR follows RESET and TEST. A rising edge of ``bist_run`` during the
CLEAR after a reset is kept and leads to DRAIN when the clear ends. During
DRAIN, TEST and the CLEAR after TEST a rising edge is ignored.


4 Top
=====

4.1 Distributor
---------------

Each ingress lane has a two-entry skid FIFO at its north pins with a
registered ``desc_ready``. Two entries are needed because ``desc_ready`` is
set for the next edge before the lane knows whether the present edge takes
a descriptor. The lane counts the present edge as taking one, so with a
single entry it could take a descriptor at most every other edge. The head of the lane FIFO goes onto the lane bus when the pair of
that lane and the descriptor's pipe has a credit. A lane whose head has no
credit waits, and the other lanes go on.

Each lane bus carries a valid bit and the 64-bit descriptor, 65 wires, and
runs the length of the spine in both directions from the lane. Above each
partition sit eight pair FIFOs, one per source lane, which store 61 bits
(the pipe field is implied). A round-robin arbiter takes the head of one
pair FIFO into the spine register that drives the partition's ``desc_*``
pins, whenever that register is empty or its content is accepted. Each pop
returns a credit to its lane. Order is kept per lane and pipe, and the
order of a port's arrivals is the order in which its partition's input
register takes them.

The 61 stored bits are read in four slices of 16 bits. Each slice has its
own copy of every pair FIFO's read pointer and of the arbiter's grant state
and valid bit, so that no select flop or grant drives more than 16 bits of
the read multiplexers. The copies always hold the same values.

One flop stage drives at most four partition pitches of lane bus, about
440 um. At the slow corner a repeated M4 or M6 wire takes about 1 ps per um,
which leaves about 350 ps of the period for clock-to-output, the FIFO write
decode, setup and uncertainty. A pair whose lane and pipe are four or more
pitches apart therefore has one repeater stage on its bus and one on its
credit wire. The budget is tight. At the top's placement, with global-route
wire estimates, lane 7's bus to its repeater is among the worst paths at
-94 ps (section 8.3).

The depth of each pair FIFO equals its credit round trip, so that one lane
can stream to one pipe at one descriptor per cycle. The round trip of a
pair without repeaters is given in the following table.

=======  ===================================================================
Edge     Event
=======  ===================================================================
t        lane register drives the descriptor onto the bus, credit taken
t + 1    pair FIFO writes it
t + 2    arbiter pops it into the spine register, credit register set
t + 3    credit reaches the lane's credit counter
t + 4    the same credit is used again
=======  ===================================================================

A pair with h repeater stages has a round trip of 4 + 2h cycles and as many
entries. The sizes that result are listed in the following table.

=====================  =====  ======  =========  =============
Pairs                  h      Depth   Count      Entries
=====================  =====  ======  =========  =============
lane and pipe 0 to 3   0      4       44         176
pitches apart
4 to 7 pitches apart   1      6       20         120
Total                                 64         296 (18,056
                                                 flops)
=====================  =====  ======  =========  =============

The entries load on their write enables from the free-running core clock.
Clock gates per entry were tried first, and the 312 gates along the strip
left 300 to 400 ps between gated and plain registers in the top's clock
tree, which hold repair could not absorb.

4.2 Ring master
---------------

The ring master sits at the west end and terminates the configuration ring.
It passes messages for other blocks and all responses through with a
latency of 2 ``ring_clk`` cycles, serves the top registers itself and
answers unmapped addresses. A request for pipe p is sent around the
internal ring from ``u_pipe0`` to ``u_pipe7`` with hop count p, and pipe 7's
``ring_out`` returns to the master along the spine. The return crosses the
whole strip in four ring-domain repeater stages, above ``u_pipe7``,
``u_pipe5``, ``u_pipe3`` and ``u_pipe1``.

The ring logic must meet 833 ps in capture mode, when it runs on
``core_clk``, but the placement repairs its wires for the functional 4 ns
only. In the first placement such a wire, buffered for slew, took about
1.8 ps per um. A ring stage has 833 ps less 25 ps of uncertainty, about
80 ps from clock to output and 30 ps of setup, which leaves about 700 ps or
390 um of wire. The return stages and the ring reset relays therefore span
at most two partition pitches (about 220 um), which leaves room for where a
stage lands in its segment. The first return stage takes pipe 7's
``ring_out`` after its 55% budget inside the partition, across about 100 um.

The ring has no backpressure and no reserved slot for a response. The
interface rule is therefore one request outstanding on the whole ring,
writes included. The master drops a second request for this block and sets
RING_STATUS[0], and each ring stop drops a second request likewise.

A response goes out only in two consecutive free slots of ``ring_out``. The
master looks at the beat on the ``ring_in`` pins, which would leave in the
slot after the response header, and holds the header back while that beat
is to pass. Passing beats therefore keep their latency of 2 cycles at all
times. A header at the pins is taken as passing without its block id
compare, which arrives too late in capture mode. Only a request that breaks
the one-request rule is mistaken for a passing header, and it delays the
response by one cycle. The block id compare loads a register instead, so
that the passing decision of the next cycle starts from a flop.

4.3 TAP and BIST control
------------------------

The TAP has the instructions IDCODE, MBIST_CTRL, MBIST_STATUS and BYPASS
(Interface Specification, section 10). Its run bit, a registered
Test-Logic-Reset flag and the ``tap_trst_n`` pin cross into the core domain
at the west end (``kt_bist_sync``). The BIST control arms in two steps
after the end of each core reset:

1. It waits until it has seen at least 3 falling edges of the ``tap_tck``
   pin while ``tap_trst_n`` was low, and then ``tap_trst_n`` high.
2. It then waits until it has seen the TAP in Test-Logic-Reset with the run
   bit low for 4 consecutive core cycles.

Until armed it holds the core-domain ``bist_run`` low. A TAP reset by TMS
alone never arms BIST, and neither does a TRST pulse with TCK stopped, so a
BIST run after a core reset needs a TRST pulse with TCK running.

Arming is needed because TRST is sampled on TCK. A TAP whose TCK was
stopped keeps its power-up state, and a random state in Exit1-DR with a 1
shifted into the run register reaches Update-DR at the first TMS-high
cycle of a TMS reset. A random state can also show Test-Logic-Reset with a
run bit of 0 while the controller sits in Shift-DR with MBIST_CTRL
selected, and the first two TCK cycles of a TMS reset then set the run bit.
Without arming either would start BIST in live traffic.

The first step therefore counts TCK edges during the pulse. The TAP takes
TRST through a two-stage synchronizer on TCK and enters Test-Logic-Reset at
the third rising edge that samples it low. TRST changes within its port
budget, 40% of the TCK period, after a rising edge, so a falling edge seen
while TRST is low is followed by a rising edge that samples it low, and 3
falling edges seen while TRST is low show that the TAP took the reset.
Falling edges lie half a period from the rising edges at which TRST
changes, so a pulse of 3 TCK cycles holds 3 of them with a tenth of a
period (2 ns) to spare at each end, against one core cycle of uncertainty
in each synchronizer. Both pins pass two-stage synchronizers into ``core_clk``. The
TCK pin is sampled there as data, and it is held low in the test modes,
where TCK clocks no register. The count starts again when TRST rises, and
only edges after the end of the core reset count, so a pulse that starts
within the core reset counts only its later edges.

Because the first step reads only the two pins until it has seen a pulse
with TCK running, the arming stays at a known 0 in a four-state simulation
with TCK stopped, with or without a TRST pulse. Armed from the TAP state
alone, ``bist_run`` would go unknown at every partition in that
simulation, and no decisions would be made.

The armed run bit reaches the partitions' ``bist_run`` pins through
repeater flops, with one more stage for ``u_pipe4`` to ``u_pipe7``. Done and
fail of every partition pass one core-domain repeater flop in the spine
(``u_bist_status_west`` for ``u_pipe0`` to ``u_pipe3``,
``u_bist_status_east`` for the others) and are then synchronized into the
TCK domain for the MBIST_STATUS capture. Each crossing into the TCK domain
therefore starts at a top register, and its latency-free bound does not
depend on a partition's internal clock latency, which a timing view can
only give folded into its output arcs.

The TAP controller is one-hot, and ``tap_tms`` and ``tap_tdi`` enter its
next-state and shift logic at the last gates, so that they meet the input
budget of capture mode (40% of 833 ps). The bit that TDO shows after the
next falling edge is chosen at the rising edge into a register of its own,
and the falling-edge flop that drives ``tap_tdo`` only retimes it. In the
test modes TCK is ``core_clk``, so the half cycle between the two edges is
417 ps, and it holds no logic.

4.4 Reset tree
--------------

The reset tree of section 2.3 puts each core consumer two flops behind the
synchronizer. A staggered release would let a lane send against a credit
into a pair FIFO still in reset, which loses the descriptor and the credit.
With the balanced tree all distributor segments and partitions leave reset
at the same edge.

The ring reset tree puts each ring consumer four flops behind its
synchronizer, so that the ring master, the return stages and every ring
stop start their beat parity at the same ring edge. The relays carry the
reset two partition pitches a cycle, for the reason given in section 4.2.
The ring master therefore takes its first beat at the sixth ring edge
after the first edge that samples ``ring_rst_n`` high (Interface
Specification, section 12.3).


5 Floorplan
===========

5.1 Strip
---------

The die is a strip with the partitions in one row along the south edge and
the spine along the north edge. All partitions are placed in orientation
R0. The main sizes of the current floorplans are listed in the following
table. The top rounds its offsets and pitch up to 0.432 um in x (sites and
M5 tracks) and 2.16 um in y (rows and M4 tracks), so that the partitions'
pins land on the top's tracks.

==================  ================  ==================================================
Item                Size              Derivation
==================  ================  ==================================================
Partition core      93.96 x 89.10 um  (cell area + 766 um2 macros) / 0.62, height
                                      over width 0.95 (section 5.2)
Partition outline   96.12 x 91.26 um  core plus 1.08 um on each side for pins and
                                      the ends of the grid
Partition pitch     109.728 um        abstract width plus a 10 um channel, rounded
                                      up
Channels            10.314 um         plain routing, at most 12 um, no cells
Spine               36.18 um          wires at the widest cut over the tracks left
                                      by the straps (section 5.3), 36 um rounded up
South strip         5.4 um            port buffers of the decision and occupancy
                                      pins, 4 um rounded up
West end            20.088 um         ring master, TAP, reset and test control,
                                      268 west pins
East end            about 5 um        pipe 7's ring output turns north into the
                                      spine
Die                 894.78 x 138.51   a strip of 6.46:1
                    um
==================  ================  ==================================================

The top's floorplan was made from an earlier abstract of the partition,
99.414 x 94.770 um, which sets the pitch and die above. The partition as
placed now is 96.12 x 91.26 um, and the strip will be redrawn around its
rebuilt abstract. By the same rules that gives channels of 10.152 um and a
die of about 867 x 135 um.

Tap cells stand every 25 um along each row at both levels. The channels
hold no cells. Rows shorter than 14 um beside a macro get no taps, so
cells there would fail the tap check. The ring hop from one
partition to the next crosses its channel as a plain wire.

5.2 Partition area
------------------

The partition area follows from its cells and macros. The requirements'
estimate of 37,000 cells, at an average of 0.138 um2 a cell in the
7.5-track library (a flop is 0.29 um2), gives 5,100 um2. The macros are
listed in the following table.

======================  =====  ===============  ========
Macro                   Count  Size (um)        Area
======================  =====  ===============  ========
fakeregfile_128x64      2      8.36 x 33.60     562 um2
fakeregfile_32x46       2      6.08 x 16.80     204 um2
Total                                           766 um2
======================  =====  ===============  ========

At 62% utilization the estimate gives a core of (5,100 + 766) / 0.62 =
9,460 um2, about 100 x 95 um. The floorplan script computes the core from
the synthesized cell area instead. The netlist that the current floorplan
was made from has 4,425 um2 of cells, so the core is
(4,425 + 766) / 0.62 = 8,372 um2, which at a height over width of 0.95 is
330 rows and 93.96 x 89.10 um. After placement, with the scan flops,
buffers and sizing, the cells and macros fill 69.7% of the core.

5.3 Spine width
---------------

The spine carries the lane buses, the credit wires, the ring return, the
scan chains of the partitions and the BIST status. The widest cut lies
between ``u_pipe0`` and ``u_pipe1``, where the scan and status wires of
seven partitions still run west. The wires that cross it are counted in the
following table.

========================  ==========================================  =======
Group                     Count                                       Wires
========================  ==========================================  =======
Lane buses                8 x 65                                      520
Credit wires              pairs with the lane and pipe on opposite    14
                          sides of the cut, 1 x 7 x 2
Ring return               valid and 32 data bits                      33
Scan                      in and out of 12 chains, 7 partitions       168
BIST status and run       done and 4 fail bits of 7 partitions, run   36
Resets, test, clocks      trunk lines and trees                       8
Total                                                                 779
========================  ==========================================  =======

At the middle cut the credit wires peak at 32, but scan and status fall to
116, so that cut carries 710 wires. The spine routes east-west on M4 (48 nm
pitch, 20.8 tracks per um) and M6 (64 nm pitch, 15.6 tracks per um). Its M6
straps take about 14% of the M6 tracks, which leaves 34.2 tracks per um.
The spine was sized at 60% track use for 10 chains a partition, which
leaves room for vias and the pins of the cells in the spine, and came to
about 36 um. With 12 chains the 779 wires of the widest cut take 779 /
(36.18 x 34.2) = 63% of the tracks of the 36.18 um spine. The top's first
routing will show whether that cut needs about 2 um more. The top's cells
(10,025 um2 at the floorplan) fill about a quarter of the spine, west end
and south strip, so the width is set by the wires.

5.4 Pins
--------

The pin sides follow the data flow. They are listed in the following table.

==========  ======  ===========================================================  ======
Level       Edge    Pins                                                         Layer
==========  ======  ===========================================================  ======
Partition   north   clocks, resets, ``test_mode``, ``scan_*``, ``desc_*``,        M5
                    ``bist_*`` (102 pins)
Partition   south   ``dec_*``, ``occ_*`` (83 pins)                               M5
Partition   west    ``ring_in_*``, between the west macros                       M4
Partition   east    ``ring_out_*``, between the east macros                      M4
Top         north   ``desc_*`` of lane i above ``u_pipe<i>``, ``core_clk`` at     M5
                    the middle
Top         south   ``dec_*`` and ``occ_*`` of pipe i under ``u_pipe<i>``         M5
Top         west    ring, TAP, scan, ``test_mode``, resets, ``ring_clk`` (268     M4
                    pins on 136 um)
==========  ======  ===========================================================  ======

5.5 Macros
----------

Inside a partition the data flows from north to south. The macros sit on
the side edges next to the logic that uses them, with their pins facing the
core. Their placement is given in the following table.

==================  ====================  =====  =====  ======  ==========
Macro               Master                Edge   Half   Orient  Pins face
==================  ====================  =====  =====  ======  ==========
window, port 0      fakeregfile_128x64    west   north  MY      east
window, port 1      fakeregfile_128x64    east   north  R0      west
packet counters     fakeregfile_32x46     west   south  MY      east
byte counters       fakeregfile_32x46     east   south  R0      west
==================  ====================  =====  =====  ======  ==========

Each macro is flush with its edge of the core and centred at three quarters
(window rings) or one quarter (counters) of the core height, next to the
histograms and the counter logic respectively. Macro origins lie on
multiples of 2.16 um in y from the die origin. That step is 45 M4 tracks,
and from the core edge at 1.08 um it is a whole number of rows, so that the
M4 pins sit on tracks and the rows stop cleanly at the macro edges. In the
current floorplan the window macros sit at y = 51.84 um and the counter
macros at y = 15.12 um. A 1.08 um halo surrounds each macro.

The macro inputs need hold buffers at the fast corner. In front of the
pins a strip is therefore kept free of logic by a soft blockage, sized for
five hold buffers per macro input at 70% fill. The strips are given in the
following table.

==================  ======  ========
Macro               Inputs  Strip
==================  ======  ========
fakeregfile_128x64  144     2.23 um
fakeregfile_32x46   104     3.22 um
==================  ======  ========

After placement the four strips are 18% filled.

The input registers sit at the north pins and the decision registers at the
south pins.

5.6 Partition port budgets
--------------------------

The port budgets of the partition are derived from those of the top, so
that meeting both levels meets the flat path. The top pins have 375 ps
for descriptor inputs and ``desc_ready``, 415 ps for occupancy inputs,
335 ps for decision outputs and 40% of the period for the ring and TAP
ports. The partition budgets are given in the following table.

========================  ==========  ============================================
Ports                     Budget      Derivation
========================  ==========  ============================================
desc_valid, desc_data,    417 ps in   from a spine register just north of the
core_rst_n, bist_run                  partition. The register-to-register path
                                      is split in half between the top (clock
                                      to output and up to 100 um of wire) and
                                      the partition (input buffer and wire to
                                      S0).
bist_done, bist_fail      417 ps out  into a repeater flop in the spine, split
                                      in half as above
desc_ready                450 ps out  the top's arbiter pops a pair FIFO and
                                      loads the spine register from it, so the
                                      top gets the larger share
dec_valid, dec_data       420 ps out  335 ps at the top pins plus 85 ps for the
                                      south strip port buffer, 5 um of wire and
                                      the skew between the partition's
                                      registers and the top's clock
occ_valid, occ_data       500 ps in   415 ps at the top pins plus the same 85 ps
ring_in, ring_out         55% in and  partition to partition through a 10 um
                          out         channel. Both ends are budgeted, so the
                                      two budgets must add to more than the
                                      period plus the channel.
ring_rst_n                50% in      from a ring-domain leaf flop in the spine
scan_in, scan_en          65% in      from the top's ``scan_in`` port buffer or
                                      the scan enable tree
scan_out                  25% out     from the lockup latch at the end of the
                                      partition's chain, into the top
========================  ==========  ============================================

The ring budgets are fractions of the ring domain clock, which is
``core_clk`` in capture mode. Each scan chain ends in a lockup latch, which
passes its data on in the low phase of the clock, so scan data crosses each
hop half a period late and the two scan budgets add to 90% of the period.
The desc_*, dec_* and occ_* paths have no logic before the first or after
the last register at either level.


6 Power
=======

6.1 Grid
--------

The grid of each level is listed in the following table.

==========  ====================================  ===========================================
Level       Region                                Layers
==========  ====================================  ===========================================
Partition   whole core                            M1 and M2 rails, M5 and M6 straps, M5 over
                                                  the macros' M4 supply pins, supply pins
                                                  on M6
Top         spine, west end, south strip          M1 and M2 rails, M5 and M6 straps
Top         whole strip                           M7 straps onto the partitions' M6 pins,
                                                  M8 and M9 mesh
==========  ====================================  ===========================================

The straps are given in the following table. The partition's M6 straps are
its supply pins, and the top's M7 straps land on them.

==========  =====  ========  =========  ====================================
Level       Layer  Width     Pitch      Place
==========  =====  ========  =========  ====================================
Partition   M5     0.12 um   5.376 um   whole core
Partition   M5     0.12 um   2.688 um   over the macros
Partition   M6     0.288 um  5.376 um   whole core, supply pins
Top         M5     0.12 um   5.376 um   spine, west end, south strip
Top         M6     0.288 um  5.376 um   spine, west end, south strip
Top         M7     0.544 um  10.752 um  whole strip
Top         M8     1.6 um    8 um       whole strip
Top         M9     1.6 um    8 um       whole strip
==========  =====  ========  =========  ====================================

6.2 Bumps
---------

Bumps sit on a 50 um pitch over the whole strip, with VDD and VSS
alternating in both directions. On the 894.78 x 138.51 um die that gives 18
columns and 3 rows centred on the die, 27 bumps of each net. The bumps are
the supply sources of the top, taken as the footprints of their 16 um pads
on M9. A script reads the feed points off the floorplan's M9 straps under
each pad into the file that the top's sign-off configuration includes, so
that they follow the floorplan.

6.3 Static drop
---------------

The requirements allow a static drop of 3% per rail at 1.25 times the power
of full-rate random-rank arrivals on all pipes. Static drop scales with
current, so sign-off at the workload power allows 3% / 1.25 = 2.4%.
The drops of the two levels add, and the limit is shared as 0.4% in the
partition and 2.0% at the top.

The top spreads the current of each bump over 50 um of mesh to the
partitions' M6 pins. At about 2.5 W/mm2 (an estimate until the workload
power is measured) that gives about 2.0% with the pad footprints as
sources. A partition is fed over all of its M6 pins, and its grid drops
about 0.2%, so its 0.4% leaves a margin of two. At 0.7 V, the supply of
the typical corner, the shares are 2.8 mV and 14 mV.

6.4 Macro power
---------------

Each ``fakeregfile_128x64`` is budgeted at 3.0 mW and each
``fakeregfile_32x46`` at 1.5 mW, which gives 9.0 mW per partition and
72 mW for the block. The kit's Liberty views of these macros carry a
placeholder internal energy of 1.345 pJ at each edge of each clock pin. A
counter macro accessed in each cycle would then read 2 pins x 2 edges x
1.345 pJ x 1.2 GHz = 6.5 mW against its 1.5 mW budget, and sign-off adds the
budget on top. The macros' power views are therefore run-time copies of
the kit's Liberty without internal power, made by a committed script, and
each macro counts its budget and no more. The macro clocks are still gated to
their accesses.


7 Test
======

7.1 Scan
--------

Each register is a scan flop with a synchronous reset, so a reset does not
disturb a shift. Chains are stitched by placement after the first global
placement. The chains of both levels are given in the following table.

==========  ======  ==================  =============
Level       Chains  Flops per chain     Lockup latches
==========  ======  ==================  =============
Partition   12      485 or 486          14
Top         96      233 or 234 own,     110
                    719 or 720 in all
==========  ======  ==================  =============

Each top chain carries one partition chain and a share of the top-level
flops in the spine segment above that partition, so that no chain leaves
its segment of the strip. No chain may exceed 1,000 flops. The 22,369
top-level flops, mostly the pair FIFOs, add 233 or 234 to each chain, so a
partition chain may hold at most 766 flops. The 5,826 flops of a partition
in 12 chains give at most 486, well inside that limit and within 2% of each
other.

A lockup latch (``DLLx1``, added by the stitching) sits wherever a chain
crosses between clock trees. That includes the hop out of each partition
chain into the top's flops and each crossing between the core tree and the
trees behind the ring and TCK multiplexers. A top chain enters its
partition chain straight from its ``scan_in`` port, with no latch. The partition's clock
gates in front of the register files are opened by ``scan_en`` during
shift.

In test mode the SRAM wrappers return a registered copy of their write data
on the read-data output, so the logic around the macros is scan-tested. The
macros themselves are tested by memory BIST. The test multiplexer on the
SRAM read path is one of the known timing risks of the block and is timed
in all four modes.

7.2 Memory BIST
---------------

Each partition has an MBIST controller, which tests its four macros at
1.2 GHz with March C- and a byte-mask test on the window rings. BIST is run
and read through the TAP at the top (Interface Specification,
sections 10 and 11). It must pass in simulation of the routed netlist and
must fail with a macro model that has a stuck bit.

The kit's Verilog models of the fakeregfile macros have other ports than
their LEF or do not compile, and they OR their writes. The project
therefore writes models with the pins of the LEF: two clocks, a per-bit
write mask, overwrite, random contents at start, a failed assertion on a
read of a word written at the same edge, and a stuck-bit variant of each.
Both sign-off configurations name them as the macros' models.

7.3 Background
--------------

The reference document "IDDQ testing outline" is background only. The
block has no IDDQ mode.


8 Verification
==============

8.1 Model and benches
---------------------

The specification and a reference model (a SystemVerilog package) come
before the RTL. The model predicts each decision of a partition from the
rules of the Interface Specification. Each level has a self-checking bench
written from the Interface Specification by another author than the RTL's.
The workload run of each bench offers full-rate random-rank arrivals (lane i
to pipe 7 - i at the top) with releases that keep the queues partly free,
and prints ``FIGURE decisions_per_cycle`` over a steady-state window. The
goals are 1.0 at the partition and 8.0 at the top.

The runs of both benches are listed in the following table.

=================  ==================  ==================================================
Bench              Run                 Purpose
=================  ==================  ==================================================
partition          workload            throughput and activity for power
partition          same_bin            back-to-back arrivals of one port in one bin
partition          counters            back-to-back enqueues and drops of one queue, and
                                       an A-B-A pattern
partition          counter_read        ring reads of counters under update, a byte count
                                       across a carry of bit 31
partition          bist_traffic        BIST started in mid-traffic, decisions checked
                                       against a model restarted at the fill phase, a
                                       BIST request during the init after a core reset,
                                       the run length of section 3.7 to the edge, and
                                       one stuck read bit in each macro in turn
partition          resets              each reset alone and together at minimum length,
                                       in mid-traffic, with an access in the first cycle
                                       after each
partition          ring_reset_sweep    ring and core resets in each cycle of a bridge
                                       transfer
partition          config              configuration writes under traffic
partition          ring_reset_bist     a ring reset that cuts a counter read waiting
                                       through BIST, then a PIPE_INFO read and a CAPACITY
                                       write and read-back in the same BIST, each answered
                                       within 64 ring cycles, and a ring reset in each
                                       cycle of a counter read after BIST
top                workload            throughput at 8 decisions per cycle
top                random_routing      random lanes to random pipes, per-pair order
top                ring                top registers, pass-through, a second request while
                                       one is outstanding
top                tap_bist            BIST through the TAP under traffic, status read,
                                       the decision pause of section 3.7, a counter read
                                       through BIST in every pipe with one stuck read
                                       bit per pipe and the status read back
top                tap_random_state    random TAP state with TCK stopped, then core reset
                                       and traffic, no BIST start, and a TRST pulse with
                                       TCK stopped that does not arm BIST
top                tap_stopped_trst    a TRST pulse with TCK stopped after core reset
                                       under full-rate traffic, then TCK with TMS high,
                                       and a second pulse with TCK stopped before the run
                                       bit is set: no BIST starts
top                queues              every queue of every pipe at small capacities, rank
                                       maps, counters and STATUS read back from every
                                       pipe, a counter read through a long core reset
top                reset_release       core reset release with traffic queued in all
                                       distributor segments
top                resets              each reset alone and together, random start state
top                timing              distributor latency, charge lag and release lead
                                       seen from the pins
top                bist_snapshot       BIST of an empty pipeline with a counter snapshot
                                       open at the start, once for every pipe, its run
                                       length of section 3.7 to the edge and the counter
                                       words read back
top                ring_reset_bist     a ring reset that cuts a counter read waiting
                                       through BIST, then register accesses other than
                                       counter reads served during the same BIST
=================  ==================  ==================================================

8.2 Project checks
------------------

The project scripts cover what the sign-off command does not measure.
They are listed in the following table. Each of them is seen to fail on
the bad inputs kept in ``tests/cases/``, and their results are recorded in
``runs/``.

======================  ==========================================  ====================
Check                   Content                                     Command
======================  ==========================================  ====================
Scan chains             chain files traced from the layout, chain   ``make scan-chains``
                        lengths, balance and lockup latches
Scan shift              a pattern through each chain of both        ``make scan-sim``
                        levels' netlists
Routed MBIST            BIST through the TAP on the routed          ``make mbist-sim``,
                        netlists, passing with the good register    ``make
                        file models and flagging the stuck-bit one  mbist-sim-stuck``
Four-state reset        no control output unknown after reset,      ``make xcheck-pipe``,
                        also with TCK stopped, with and without a   ``make xcheck-top``
                        TRST pulse
TAP power-up state      top bench run tap_stopped_trst from a TAP   ``make
                        that powered up in Shift-DR with            bench-power-up``
                        MBIST_CTRL selected, its Test-Logic-Reset
                        flag at 1 and its run bit at 0
Flat timing             the whole strip in all modes at SS and FF,  ``make flat-timing``
                        across both levels
Layout targets          utilization, channels, pin sides, macro     ``make
                        places and orientation, routing and supply  check-layout-pipe``,
                        layers, SLVT share (at most 28%) and hold   ``make
                        buffers (under 7% of cell area)             check-layout-top``
Flow slack              setup, hold and router faults of the last   ``scripts/ci/``
                        routed stage against the pending list       ``slack.tcl``
======================  ==========================================  ====================

8.3 Estimates and status
------------------------

The kit's fakeregfile Liberty has a typical corner only (0.7 V, 25 C). Its
read data follows ``rclk`` by 218 ps, with 50 ps setup and hold. Sign-off
applies a 10% derate to these views at each corner. All slack on paths to
and from the macros, including the window read into S2 and the counter
read-modify-write, is therefore an estimate.

Both levels have been routed to GDS, and the RTL of both is frozen at
commit eab2a4a. One ``make signoff`` from a clean checkout of commit 614c49b
built both levels from RTL to GDS and gave SIGNOFF PASS for the partition
(setup +32.1 ps, hold +8.3 ps) and for the top (setup met, hold +7.5 ps,
port skew 21.6 ps in capture mode) in all four modes at the slow, typical
and fast corners. Timed flat, the strip misses hold at the fast corner by
up to 4.2 ps at the inputs of one lane FIFO, so the block is not signed
off. The run records in ``runs/`` give the figures and the own checks that
the run includes.

On commit c4ae318 the sign-off design and bench checks pass at both
levels. The workload runs give 1.0 decisions per cycle at the partition
and 8.0 at the top. The Design Review gives the state of each run that
covers a finding. The sizes in section 5 that
rest on the first synthesis and floorplans are measured. The spine width,
the IR drop shares and the power figures are still estimates.

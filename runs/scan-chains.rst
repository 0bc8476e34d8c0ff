.. -----------------------------------------------------------------------------
.. scan-chains.rst  Scan chains and shift through both levels
.. -----------------------------------------------------------------------------

=========================================
Scan chains and shift through both levels
=========================================

1 Runs
======

The chain files were traced from the placed layouts of both levels, the
routed layout of the partition and the top after its clock tree, with the
scan scripts at commit 0114dbb. The top's clock tree stage had stopped on
its hold buffer limit (7.03% of the cell area), but it had written its DEF
and netlist, and the routed top was not yet available. The inputs are
listed below.

=====================  =========================================================
Run                    Input files
=====================  =========================================================
partition, placed      ``build/flow/kurtatsch_pipe/place/kurtatsch_pipe.{def,v}``
top, placed            ``build/flow/kurtatsch/place/kurtatsch.{def,v}`` with
                       the placed partition netlist and chain file
partition, routed      ``build/flow/kurtatsch_pipe/final/kurtatsch_pipe.{def,v}``
top, clock tree        ``build/flow/kurtatsch/cts/kurtatsch.{def,v}`` with the
                       routed partition netlist and chain file
=====================  =========================================================

The commands were ``make LEVEL=kurtatsch scan-chains`` (which traces the
partition first), ``make LEVEL=... scan-sim``, the two case targets
``scan-chains-cases`` and ``scan-sim-cases``, and the same chain and shift
targets with ``SCAN_STAGE=final`` for the routed partition. The top after
its clock tree took ``SCAN_STAGE=cts`` with ``SCAN_PIPE_DEF`` and
``SCAN_PIPE_NETLIST`` set to the routed partition's files.

2 Chains
========

Every check passed at both levels. The chain script reported the following
lines for the top::

  PASS  length    longest chain 733 flops, at most 1000
  PASS  balance   731 to 733 flops, spread 0.27% of the longest, at most 2.0%
  PASS  lockups   236 lockup latches, 0 crossings without one
  PASS  hops      96 partition hops, 0 without a lockup latch
  PASS  coverage  23571 scan flops, 0 on no chain, 0 without scan, 0 latches and 0 partition chains unused
  PASS  ports     194 scan and test ports, 0 off the west edge

The chain figures of each layout are given in the following table. A top
chain's length counts the flops of the partition chain that it passes.

===================  ===========  ===========  ===========  ============
Figure               partition,   partition,   top,         top,
                     placed       routed       placed       clock tree
===================  ===========  ===========  ===========  ============
chains               12           12           96           96
scan flops           5,834        5,834        23,571 own   23,571 own
chain length         486 to 487   486 to 487   731 to 733   731 to 733
spread               0.21%        0.21%        0.27%        0.27%
lockup latches       14           14           124 own      124 own
lockups in a chain   1 to 3       1 to 3       2 to 5       2 to 5
===================  ===========  ===========  ===========  ============

In the partition, 5,547 flops sit on the ``core_clk`` tree and 287 on the
tree of the ring clock multiplexer. Each chain ends in a lockup latch for
the hop to the top, and chain 11 has two more where it enters and leaves
the ring tree. The routed partition keeps the placed flop order. Its scan
nets carry hold buffers, which the trace passes (2,088 buffers and
inverters on the chains against 639 when placed).

A top chain starts at its ``scan_in`` port, passes one partition chain
(chain ``k mod 12`` of ``u_pipe<k/12>``) and then 245 or 246 top flops.
Each top chain has a top latch after the partition pin as well as the
partition's own, and 28 more top latches sit where a chain enters the ring
or TCK tree. Both latches at a hop are open in the low phase of the clock,
so the shift count is unchanged.

The top's chains are held to the same 2% as the partition's. Every chain
shifts in every pattern, so the longest sets the shift cycles of the whole
test, and a larger spread only adds idle cycles to the shorter chains.

3 Shift simulation
==================

Every chain shifted its stream with the predicted length and inversion, and
no bit came out unknown after the chain had filled. The results are given
in the following table.

===================  ========  ==============  ========  =========
Netlist              chains    shift cycles    result    run time
===================  ========  ==============  ========  =========
partition, placed    12        601             pass      2 s
partition, routed    12        601             pass      2 s
top, placed          96        847             pass      10 s
top, clock tree      96        847             pass      4 s
top, routed          96                        not run
===================  ========  ==============  ========  =========

The top run holds the eight partitions as netlists, so it shifts every flop
of the block. The routed partition also passed with the cell models' clock
to output set to zero.

4 Bad inputs
============

Each check was seen to fail on a bad input made from the placed layouts.
The cases are given in the following table.

=======================  ==========================================  ==========
Case                     Change                                      Fails
=======================  ==========================================  ==========
``too_long``             partition chains 0 to 2 joined (1,460)      length
``uneven``               12 flops cut out of partition chain 0       balance
``no_lockup``            latch into the ring tree removed            lockups
``no_hop``               last latch of partition chain 3 removed     hops
``loose_flop``           one flop cut out of partition chain 5       coverage
``fork``                 two scan inputs on one net                  trace
``missing_def``          DEF path that does not exist                inputs
``broken_def``           DEF cut off inside its components           inputs
``top_uneven``           20 flops cut out of top chain 10            balance
``top_hop``              both latches at the hop of chain 0 removed  hops
``top_port``             ``scan_in[5]`` moved to the north edge      ports
``missing_pipe_chains``  partition chain file missing                inputs
``moved_si``             SI of one flop of chain 3 moved back one    shift
=======================  ==========================================  ==========

The shift run on the netlist with the moved scan input reported::

  SCAN chain 3: MISMATCH, 61 of 115 bits wrong, 0 unknown, 486 flops and inversion 0 expected, 485 and 1 seen

5 Not covered
=============

The routed top was not traced or simulated, because its layout did not
exist yet. The run after the top's clock tree stands in for it, with the
top's clock tree buffers and the routed partitions, but without the top's
hold buffers and routing. The shift runs have no timing, so shift hold and setup rest on
the shift mode of static timing. Capture is not simulated and no pattern
was generated, so fault coverage is not known.

.. -----------------------------------------------------------------------------
.. mbist-netlist.rst  Memory BIST on the routed netlists
.. -----------------------------------------------------------------------------

==========================
Memory BIST on the netlist
==========================

1 Runs
======

The netlist bench ``tb/mbist/kt_mbist_netlist_tb.sv`` drives the top netlist
with its eight partition netlists through the TAP pins alone. It pulses
``tap_trst_n`` after the core reset, reads IDCODE, leaves the TAP in
Test-Logic-Reset so that BIST is armed, writes 1 into MBIST_CTRL and polls
MBIST_STATUS until all eight done bits are set. The cells run on the kit's
Verilog models without timing, and the register files on the project's own
models. The stuck-bit run replaces one macro of one partition by the model
whose bit 5 of word 3 reads as 1. All runs are on commit bbca22e, and each
takes 6 to 17 s of wall time with 4 threads for 7.2 us of simulated time.

The runs are listed in the following table.

=====================  ==========  ===========  ============  ================  ==========  ======
Target                 Top         Partition    Stuck macro   MBIST_STATUS      Expected    Result
=====================  ==========  ===========  ============  ================  ==========  ======
``mbist-sim``          placed      placed       none          ``00000000ff``    no fail     pass
``mbist-sim-stuck``    placed      placed       pipe 5, 2     ``00400000ff``    pipe 5, 2   pass
``mbist-sim-bad``      placed      placed       pipe 5, 2     ``00400000ff``    no fail     fails
``mbist-sim``          placed      final        none          ``00000000ff``    no fail     pass
``mbist-sim-stuck``    placed      final        pipe 5, 2     ``00400000ff``    pipe 5, 2   pass
``mbist-sim-bad``      placed      final        pipe 5, 2     ``00400000ff``    no fail     fails
``mbist-sim``          clock tree  final        none          ``00000000ff``    no fail     pass
``mbist-sim-stuck``    clock tree  final        pipe 5, 2     ``00400000ff``    pipe 5, 2   pass
``mbist-sim``          modes       final        none          ``00000000ff``    no fail     pass
``mbist-sim-stuck``    modes       final        pipe 5, 2     ``00400000ff``    pipe 5, 2   pass
``mbist-sim-bad``      modes       final        pipe 5, 2     ``00400000ff``    no fail     fails
=====================  ==========  ===========  ============  ================  ==========  ======

"Final" is the routed partition netlist handed off from ``final/``, with
its clock tree, hold buffers and filler cells. The netlist after detailed
routing and before the last repair passed the good and stuck runs too, and
so did the partition's rebuilt ``final/`` netlist, which was run again with
both top netlists. The top's netlists after the clock tree and after the
following ``modes`` stage were given as ``MBIST_TOP_NETLIST``. The first
clock tree run of the top stopped on the hold-buffer limit (7.03% against
7.0%), and the rebuilt top had reached global routing but not ``final/``
when these runs ended. The stuck run was repeated on the placed netlists
with macro 0 in pipe 0, macro 1 in pipe 2, macro 3 in pipe 7 and macro 2 in
pipe 3, and each set exactly its own fail bit (status ``00000001ff``,
``00000200ff``, ``80000000ff`` and ``00004000ff``). Seeds 1 to 3 of the
good run pass.

Every partition raised ``bist_done`` 3,591 core cycles after its
``bist_run`` rose and ``desc_ready`` 3,626 cycles after it, against the
specification's bound of 16,384.

2 Checks seen to fail
=====================

The stuck macro against an expected pass is kept as ``make mbist-sim-bad``,
which passes only when the bench exits non-zero on the fail bits::

  MBIST 7167.313 ns: status 00400000ff after 5 polls
  MBIST ERROR 7167.313 ns: fail bits 00400000, expected 00000000 (expected: none)
  MBIST FAIL: 1 errors

The first good run failed on IDCODE::

  MBIST ERROR 847.313 ns: IDCODE reads 00000000, expected 14b54001

The bench had lowered TMS on the first falling edge after TRST rose. The
TAP's TRST synchronizer holds it in reset for two more rising edges, so the
TAP stayed in Test-Logic-Reset, then skipped Capture-DR, and shifted nothing.
The bench now keeps TMS high for those two edges, and IDCODE reads
``14b54001``. The same run on the RTL gave the same failure and the same
fix.

The time-out was seen to fail with ``MBIST_PLUSARGS=+poll_timeout=2000``
(done bits ``00000000`` after 2,000 ns). The check for an unknown TDO was
seen to fail once on a run-time copy of the bench that forces ``tap_tdo``
to X from 3 us, which is not kept.

3 Not checked
=============

The following were not checked by these runs:

- Timing. The cells run without delays, so the runs show function only.
- The routed top, which was not yet built. The targets take the routed
  netlists by default once ``final/`` holds them.
- Stuck-at-0 bits and faults between bits, since the stuck model has one
  bit that reads as 1.
- BIST that must not start without a TRST pulse, which the four-state reset
  check covers.

.. -----------------------------------------------------------------------------
.. rtl-freeze.rst  RTL freeze of both levels
.. -----------------------------------------------------------------------------

==========
RTL freeze
==========

The RTL of both levels is frozen at commit eab2a4a, the last commit that
changed ``rtl/``. From the freeze on, the function checks of both levels run
in CI with their coverage bars (90% of lines and branches), and a change to
``rtl/`` needs a reason from a report, a review or a failing test, named in
its commit message.

1 Basis
=======

The freeze rests on the runs in the following table, all on RTL of commit
eab2a4a.

==============================  ===========================================  ==============================
Run                             Result                                       Record
==============================  ===========================================  ==============================
partition sign-off, whole       SIGNOFF PASS, 29 checks                      signoff-partition.rst
top flow, commit d1e8ece        routed to GDS, 0 router violations           top-clock-trunk.rst
top sign-off, whole             23 checks passed; slack, clocks and          signoff-top.rst
                                electrical open
flat strip, routed top          every mode met but capture at SS (-35.5 ps)  flat-timing.rst
function checks, both levels    benches pass on RTL and netlists; coverage   signoff-partition.rst,
                                99.5% and 99.0% (partition), 99.2% and       signoff-top.rst
                                98.5% (top)
==============================  ===========================================  ==============================

The last layout runs of the top called for changes to the layout scripts
and the sign-off configuration only: the ring clock trunk, the
``test_mode`` repeater chain, the pairing of synchroniser stages in the
scan chains, the placement of the FIFO write enables, the order in which
the flow reads the test modes, and the entry for the partitions' scan
inputs in the equivalence checks.

2 Known candidates for a change
===============================

The open misses below are expected to close in the layout, the clock trees
or the partition's timing views. Each could still call for an RTL change,
which would then be made under the rule above.

- Capture mode at SS: the ring input port into the ring master at the west
  end (-82.5 ps in sign-off, -35.5 ps flat). A register stage behind the
  ring input would be the RTL remedy.
- Mission and BIST modes at SS: the occupancy inputs into ``u_pipe7``
  (-26.7 ps in sign-off, met flat), whose budget is split between the top
  and the partition.
- Port skew of the TAP registers in capture mode, a matter of the TCK
  tree alone.

3 Change after the freeze
=========================

The RTL of both levels was changed once after the freeze, at commit
0c64914, taken back at commit 55db95f and applied again at commit 7a572fb
(Partition timing views against the flat strip, sections 10 and 11). The reason came from the boundary
check of the same record, sections 2 and 8. Through its timing views the
top read the test-mode ring hop up to 62.9 ps optimistic, because the
partition's own ring clock multiplexer clocked its ring registers from
``core_clk`` in test mode while its views time them from ``ring_clk``. It
read the BIST status crossing 92.8 ps pessimistic, because a view folds the
partition's internal clock latency into the output arcs that the
crossing's latency-free bound reads. Three forms of views had not closed
the first. The changes are the following:

- ``kurtatsch_pipe`` has no ring clock multiplexer. Its ring registers are
  clocked from the ``ring_clk`` pin in every mode, which the top already
  drives from ``core_clk`` in test mode.
- ``kurtatsch`` registers the done and fail outputs of ``u_pipe0`` to
  ``u_pipe3`` once in the core domain (``u_bist_status_west``), as it
  already did for the other four pipes, so that every status crossing
  into the TCK domain starts at a top register.

Both benches passed on the changed RTL with coverage of 99.5% and 99.0%
(partition) and 99.2% and 98.5% (top), and the mutant draws gave the
survivors of Surviving mutants, section 1. The first layouts of the change
passed both sign-offs, but the flat strip missed hold on the register
bridges in capture and shift mode. With the repairs of commits c3e2181 and
f77d863, which change constraints and the flow but not the RTL, both
sign-offs and the flat strip passed, and main carries the changed RTL.

4 Second change after the freeze
================================

The RTL changed a second time at commits 949372e and 458b324, for two
defects that legal input at the top pins reached:

- ``kt_pipe_regs`` kept an access that the ring bridge had abandoned after
  a ring reset cut a counter read waiting through BIST. It then took no
  later access, answered the next one after BIST with the cut read's
  counter word, and left a write in its place unperformed. The unit now
  drops an access whose ``core_valid`` falls, in any state.
- ``kt_bist_sync`` armed BIST after a TRST pulse with TCK stopped, from
  TAP registers that TCK had never clocked. A TAP that powered up in
  Shift-DR with MBIST_CTRL selected then started BIST in every partition
  under traffic, and a four-state simulation with TCK stopped and a TRST
  pulse made the control outputs unknown. The arming now counts falling
  edges of the TCK pin during the TRST pulse in the core domain, and the
  test modes hold that sample low (``kt_test_ctrl``).

The top bench runs ``ring_reset_bist`` and ``tap_stopped_trst``, the run
``tck_stopped_trst`` of the four-state reset check and ``make
bench-power-up`` fail on the RTL of commit b4422fa and pass on that of
commit 458b324. Both levels were laid out again from the changed RTL, and
their sign-off runs are recorded in Release 1.2 sign-off runs.

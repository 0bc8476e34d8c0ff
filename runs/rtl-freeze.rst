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

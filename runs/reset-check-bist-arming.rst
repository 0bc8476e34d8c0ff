.. -----------------------------------------------------------------------------
.. reset-check-bist-arming.rst  Four-state reset check and the BIST arming
.. -----------------------------------------------------------------------------

==========================================
Four-state reset check and the BIST arming
==========================================

The four-state reset check of the top (``make xcheck-top``) applies every
reset at its minimum length from an unknown start, then sends light traffic
and ring reads, and requires every control output to be known. Its first
run on the RTL failed with TCK stopped, and on the netlist with TCK
running too.

The log of the failing run showed unknown decisions in every pipe::

  XCHECK 65.807 ns: dec_valid is xxxxxxxx
  XCHECK FAIL kurtatsch, TCK stopped: pipe 0 made 0 of 4 decisions in 909 cycles, 991 unknown

The west end armed BIST from the TAP's Test-Logic-Reset flag and run bit,
synchronized into the core domain. With TCK stopped the TAP keeps its
power-up state, so both were unknown, the arming register went unknown,
and so did ``bist_run`` at every partition. Each partition's BIST start
logic then took the partition out of service. On the netlist the same
happened for a few tens of nanoseconds with TCK running, because the core
reset ended before the TAP reset took effect.

The fix takes the TRST pin itself into the core domain through its own
synchronizer. The TAP state counts for arming only once TRST has been seen
low and then high since the end of core reset, so with TCK stopped the
arming stays at a known 0. A BIST run after a core reset therefore needs a
TRST pulse first, which the integration notes state, and a TAP reset by TMS
alone never arms BIST.

The following table gives the results before and after the change.

==================  ============  ============
Run                 before        after
==================  ============  ============
RTL, TCK running    pass          pass
RTL, TCK stopped    fail          pass
netlist             fail          not rerun
==================  ============  ============

The netlist run after the change waits for the next synthesis of the top.
The new path from the TRST pin into the synchronizer needed its own timing
bound, because a bound from the TCK clock took in the pin's 8 ns input
budget and missed by 7.2 ns.

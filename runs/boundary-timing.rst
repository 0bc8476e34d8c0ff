.. -----------------------------------------------------------------------------
.. boundary-timing.rst  Partition timing views against the flat strip
.. -----------------------------------------------------------------------------

==============================================
Partition timing views against the flat strip
==============================================

1 Check
=======

The top's sign-off times each partition through one timing view per
corner, written from the routed partition in mission mode. The check
compares that reading with the flat strip, in which the partitions' own
netlists and SPEF take the place of the views. Both sessions read the
top's sign-off netlist and SPEF and the top's constraints of the mode, with
the port budgets counted from the reference register that the top's
sign-off chose. For each group of partition pins, the worst slack of the
paths through those pins of all eight partitions is taken, setup at SS and
hold at FF, in all four modes. The check fails where the two readings
differ by more than 10 ps, or where a session left no figures.

The run was::

  make -j 3 boundary-timing FLAT_SIGNOFF=<sign-off folder> FLAT_PIPE_VIEW_DIR=<views>

at commit f07c7e2, on the sign-off netlists, SPEF and partition views of
the clean-checkout ``make signoff`` of commit f7f7550, whose routed DEFs
are those of every later layout (``5620b3f2`` and ``5884916a``). Sixteen
sessions, three at a time, took about 25 minutes. The same run on the
outputs of the clean-checkout run of commit 614c49b gave the same table.

2 Results
=========

The results are given in the following table, in ps. Mission and BIST
modes gave the same figures except on the status outputs, as did capture
and shift mode at FF. Shift mode at SS runs at 10 ns and is left out, as
every group there has over 4.8 ns of slack.

=============  ==================  ==================  ==================  ==================
Group          func SS setup       capture SS setup    func FF hold        capture FF hold
               views / flat        views / flat        views / flat        views / flat
=============  ==================  ==================  ==================  ==================
ring_in        3468.0 / 3466.9     301.0 / 238.1       78.7 / 76.9         78.7 / 72.6
ring_out       3451.1 / 3450.4     284.1 / 262.7       78.7 / 76.9         78.7 / 55.6
lane_in        213.9 / 215.3       213.9 / 215.3       102.3 / 102.4       102.3 / 102.4
lane_ready     129.9 / 138.0       129.9 / 138.0       31.9 / 29.2         31.9 / 29.2
occupancy      17.5 / 18.2         17.5 / 18.2         28.0 / 28.1         29.0 / 29.1
decisions      130.3 / 138.2       130.2 / 138.2       65.7 / 61.7         64.7 / 60.7
bist_run       91.8 / 91.5         91.8 / 91.5         134.1 / 134.6       134.1 / 134.6
bist_status    33.8 / 126.6        117.9 / 126.6       149.8 / 146.9       77.8 / 75.3
scan_out       0.0 / 0.0           0.0 / 0.0           385.4 / 384.7       385.4 / 384.7
=============  ==================  ==================  ==================  ==================

The scan inputs are timed in shift mode only (hold 51.0 ps through the
views, 51.4 ps flat). A slack of 0.0 on the scan outputs is a lockup latch
that borrows. In every group but two the views read within 8.7 ps of the
flat strip, and on the descriptor, occupancy, decision and BIST request
paths within 8 ps in every mode. The check fails on the following.

=================================  ===============  ===============  ==========
Item                               Views            Flat             Difference
=================================  ===============  ===============  ==========
ring_in setup, capture and shift   301.0            238.1            +62.9
ring_out setup, capture and shift  284.1            262.7            +21.4
ring_out hold, capture and shift   78.7             55.6             +23.1
bist_status setup, func and bist   33.8             126.6            -92.8
=================================  ===============  ===============  ==========

3 Causes
========

In capture and shift mode the partition clocks its ring registers from its
``core_clk`` pin, through its own ring clock multiplexer (``u_ring_clock``),
so that it can be scan-tested alone (Design Specification, section 2.1).
Its views are written in mission mode and time those registers from the
``ring_clk`` pin. At the top, the ``ring_clk`` pins are fed by the ring
trunk, which in test mode carries ``core_clk`` through the top's own
multiplexer. The path from the ring master into ``u_pipe0`` in capture mode
at SS reads as follows. Through the view, the capture clock is the ring
trunk to ``u_pipe0/ring_clk`` (356 ps after the edge), and launch and
capture share the trunk up to ``trunk_branch0_3_0``, which gives 49.5 ps
of reconvergence credit. Flat, the capture register is reached from the
core trunk (``trunk_u_pipe0``, 324 ps), the partition's ``core_clk`` buffer
and multiplexer and its ring tree (499 ps in all), and the two trunks share
only the clock port, so there is no credit::

   views   u_ring_master.pipe_out_valid -> u_pipe0/ring_in_valid                  305.4  slack
           clock reconvergence pessimism  49.5,  library setup time -74.4
   flat    u_ring_master.pipe_out_valid -> u_pipe0/u_ring_stop.in_header/D        238.1  slack
           clock reconvergence pessimism   0.0,  library setup time -31.7

The ring hop between partitions and the return into the spine differ the
same way at FF, where the views read 23.1 ps more hold than the flat strip.

The status outputs of the partitions cross into the TCK domain through a
synchroniser, under a ``set_max_delay -ignore_clock_latency`` from
``core_clk``. The view folds the partition's internal clock latency into
its clock-to-output arc, which the exception cannot take out again, so the
view reads these paths about 93 ps pessimistic. In capture mode the status
synchroniser is clocked by ``core_clk``, the exception does not apply, and
the two readings agree within 8.7 ps.

4 Decision
==========

Both differences leave the sign-off verdict unchanged. The status paths
are read pessimistic by the views. The ring paths are read optimistic in
the test modes, by up to 62.9 ps of setup and 23.1 ps of hold, and the
flat strip, which ``make signoff`` runs on every layout, meets them with
238.1 ps of setup and 55.6 ps of hold. No single view per corner can time
the ring registers from the right pin in every mode while the partition
has its own ring clock multiplexer. The fix lies in the clock structure:
the top already selects ``core_clk`` for the ``ring_clk`` pins in test
mode, so the partition's multiplexer can be removed and the partition's
test-mode constraints given the test clock on ``ring_clk``. That is an RTL
change to a signed-off partition, with new layouts and sign-off of both
levels, and it was not made for release 1.0. ``make boundary-timing``
stays failing on these items and is not part of ``make signoff``.

5 Trial view
============

A view of the slow corner was written from the routed partition of commit
0223c2b (DEF ``5620b3f2``) in a trial session outside the flow. It held
``test_mode`` at its mission value on every load but the two select pins of
``u_ring_clock``, found by tracing the pin's net through its buffers and
inverters (450 pins held). The ring clock multiplexer then passes both
clocks, and the view gained ``core_clk`` arcs on every ring pin and on
``ring_rst_n``, beside those from ``ring_clk``, and setup and hold arcs on
``test_mode``, which the top holds constant in every mode. No other pin
changed. The clock-to-output arc of ``ring_out_data[13]`` from ``core_clk``
lies 13.3 to 14.5 ps after the one from ``ring_clk``. Through the
``core_clk`` arc the top's timing would also lose the 49.5 ps of
reconvergence credit of section 3, so the two together would account for
the 62.9 ps of the table.

Such a view would time the test-mode ring hop from the right pin without
an RTL change. In mission and BIST mode the top would then need false
paths for the ``core_clk`` arcs, since the partition's ring registers run
on ``ring_clk`` there. The trial view was not timed at the top, and the
flow, the constraints and the layouts were not changed.

6 Checks seen to fail
=====================

The check fails on the four items above on the release layouts, and
``make boundary-timing`` stops with an error. With the flat folder of one
mode and corner removed from a copy of the results, it also names that
session::

  func FF: no boundary figures in .../strip/func/FF
  BOUNDARY FAIL

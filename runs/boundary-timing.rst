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

4 Decision at release 1.0
=========================

Both differences leave the sign-off verdict unchanged. The status paths
are read pessimistic by the views. The ring paths are read optimistic in
the test modes, by up to 62.9 ps of setup and 23.1 ps of hold, and the
flat strip, which ``make signoff`` runs on every layout, meets them with
238.1 ps of setup and 55.6 ps of hold. Release 1.0 went out with these
views, and ``make boundary-timing`` was left out of ``make signoff``.
Removing the partition's ring clock multiplexer would be an RTL change to
a signed-off partition. Sections 6 to 8 give the fixes that were tried in
its place, in the views and the top's constraints, and their outcome.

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
an RTL change, but with the multiplexer free its ``ring_clk`` arcs moved
by up to 3 ps, its ``core_clk`` pin's minimum clock tree path by 6 ps,
and ``test_mode`` gained arcs. The views of section 6 were built another
way, which left the mission arcs exactly as they were.

6 Views of both ring clockings
==============================

At commit 11976a1 each corner's view was built from two views written in
the same session, on the same extracted parasitics (``flow/abstract``):

- the mission view, with ``test_mode`` held at 0, as before. It was
  byte-identical to the view of release 1.0 at the slow and fast corners;
- the test view, with ``test_mode`` held at 1, in which the ring registers
  run on ``core_clk``.

``merge_views.py`` added to the mission view every arc of the test view
whose related clock pin has no arc on that pin in the mission view. At
each corner that was 134 arcs on 67 pins, all from ``core_clk``: setup and
hold on ``ring_in_data``, ``ring_in_valid`` and ``ring_rst_n``, and
clock-to-output on ``ring_out_data`` and ``ring_out_valid``. No other pin
gained or lost an arc. Before the views were written, the session checked
that in each clocking the 78 registers behind the ring inputs and ahead of
the ring outputs are clocked by one clock alone: ``core_clk`` with
``test_mode`` at 1, ``ring_clk`` with it at 0. The session stopped if not.

The top's mode constraints (``ring_clocking.sdc``) then disabled the ring
pins' arcs of the clock pin that clocks no ring register in the mode: the
``core_clk`` arcs in mission and BIST mode, the ``ring_clk`` arcs in
capture and shift mode. The session check above is what showed that each
disabled arc belonged to no path of its mode. A session that reads the
partitions' netlists, as the flat strip does, had no view cell and
disabled nothing.

The boundary comparison was run on the release layouts with these views
and constraints::

  make -j 3 boundary-timing FLAT_SIGNOFF=<sign-off folder of the make signoff of 0223c2b> \
    FLAT_PIPE_VIEW_DIR=<views of 11976a1>

The run was made in a working copy whose files equal those of commit
11976a1 but for the name of the new constraint file (``partitions.sdc``
there); it took 22 minutes beside a run of the top's flow. Its results on
the ring and status groups are given in the following table, in ps, with
the release 1.0 reading before each. Every other group is as in section 2.

=================================  ===============  ===============  ===============
Item                               Release 1.0      Views, 11976a1   Flat
=================================  ===============  ===============  ===============
ring_in setup, capture SS          301.0            236.8            238.1
ring_out setup, capture SS         284.1            262.1            262.7
ring_in hold, capture FF           78.7             74.3             72.6
ring_out hold, capture FF          78.7             55.4             55.6
ring_in setup, shift SS            not taken        9403.8           9405.1
ring_out hold, shift FF            78.7             55.4             55.6
ring_in setup, func SS             3468.0           3468.0           3466.9
ring_in hold, func FF              78.7             78.7             76.9
bist_status setup, func SS         33.8             33.8             126.6
bist_status setup, capture SS      117.9            117.9            126.6
=================================  ===============  ===============  ===============

With these views every ring group read within 1.8 ps of the flat strip in
all four modes, and mission and BIST mode read as before. The status
crossing was unchanged and was the one item on which the check still
failed, 92.8 ps
pessimistic in mission and BIST mode, from the cause given in section 3:
a timing view cannot take the partition's internal clock latency out of a
clock-to-output arc, which ``-ignore_clock_latency`` asks for. The top's
sign-off reads that crossing with 33.8 ps of slack through the views.

With the new views and constraints the top's flow, from synthesis, gave
the same netlist, floorplan, placement and clock tree as release 1.0, and
its repair in the test modes then took another course: in shift mode it
found 95 hold misses and placed 317 hold buffers where release 1.0 placed
977, and its setup repair stopped unfinished. After routing and the ECO
rounds the flow read 0.0 ps of setup, +7.4 ps of hold and no router
violation, with 4,962 hold buffers (2.39% of the cell area, against
2.31%). The routed top DEF has the SHA-256 prefix ``f76bff48``.

7 Sign-off of those views
=========================

``make signoff`` was run on a clean clone of commit 11976a1 with an empty
build folder. It rebuilt the partition with the same routed DEF
(``5620b3f2``) and ``SIGNOFF PASS kurtatsch_pipe: 28 passed``, and the top
with the DEF ``f76bff48`` above. The top's sign-off failed, and the make
stopped there after 110 minutes, before the own checks::

  FAIL  crossings    11 of 13 items passed, 634 s
          fail unlisted/func: 74 crossings with no [[crossing]] entry:
          g_spine[7].u_ring_reset.stage[0] (ring_clk) to u_pipe7.ring_rst_n (core_clk+ring_clk), ...
  FAIL  electrical   21 of 25 items passed, 1043 s
          fail slew/func/SS: 1 pins over; worst load_slew79858/A 0.3229 ns (at most 0.32)
  FAIL  slack        69 of 72 items passed, 1103 s
          fail setup/func/SS: -0.000874 ns (at least 0), desc_data[231] to
          g_lane[3].u_lane_fifo.g_entry[1].word[39]$_DFFE_PP_/D; 1 of 48314 endpoints miss
  SIGNOFF FAIL kurtatsch (not signed off): 26 passed; failed: crossings, slack, electrical

The constraint audit passed with the disabled arcs (``exceptions``,
``constrained``, ``clocks`` and ``sdc``, each mode in about 70 minutes),
and so did every other check. Three causes:

- The crossing check takes the clocks of a view pin from every arc of the
  pin, in every mode. It reads each ring pin as related to both
  ``core_clk`` and ``ring_clk`` and the ring hop, the ring return and the
  ring reset as crossings between them in mission and BIST mode, although
  the mode's constraints disable the ``core_clk`` arcs there and no timed
  path of those modes has them.
- The setup miss of 0.9 ps at SS and the slew of 0.3229 ns come from the
  other course of the test-mode hold repair above; neither is on a ring
  path. The flow read the same endpoint at 0.0 ps.

A third form of the views was tried on the same layout: the merged view
with a ``when`` condition on ``test_mode`` in each arc of the ring pins
(``test_mode`` on the ``core_clk`` arcs, its inverse on the ``ring_clk``
arcs) and no disabled arc in the constraints. The layout tool's timer,
with the top's case analysis on ``test_mode``, then times the ring pins
from ``ring_clk`` alone in mission mode and from ``core_clk`` alone in
capture mode, as with the disabled arcs. The sign-off command's crossing
check, run alone on it, failed with the same 74 crossings in mission and
BIST mode: it does not evaluate the conditions either.

8 Decision after the trials
===========================

Commit 9f805b3 took the views of both clockings and their constraints
back, so that main builds the release 1.0 layouts again; the record of
section 4 holds. Three forms of the views have now been tried: the free
multiplexer (section 5), the merged views with disabled arcs, and the
merged views with conditional arcs (sections 6 and 7). Each times the
test-mode ring hop right through one view per corner, and none passes the
top's sign-off while the partition has its own ring clock multiplexer: the
crossing check reads a view pin's arcs from both clock pins as a crossing.
What is left is the fix in the clock structure of section 4, which takes
the partition's ring clock multiplexer out of the RTL and times its ring
registers from ``ring_clk`` in every mode. A ``[[crossing]]`` entry of
scheme ``other`` for the five ring groups in mission and BIST mode would
be taken by the check on its reason alone, unverified; it was not written.
The status crossing stays 92.8 ps pessimistic through any of these views,
from the cause of section 3.

9 Checks seen to fail
=====================

At commit 11976a1, ``make LEVEL=kurtatsch abstract-cases`` ran the view
checks of section 6 on two bad inputs, and both failed with their own
message: a merge of the mission view
with itself ("the test view adds no arc"), and a view session on the
routed partition with the clock pin of the first register behind
``ring_in_valid`` moved onto the ``core_clk`` net, in which the mission
clocking finds the ring registers clocked by ``core_clk`` and ``ring_clk``
and stops. These checks left with the views at commit 9f805b3.

The boundary check failed on the four items of section 2 on the release
layouts, and ``make boundary-timing`` stopped with an error. With the flat folder of one
mode and corner removed from a copy of the results, it also names that
session::

  func FF: no boundary figures in .../strip/func/FF
  BOUNDARY FAIL

10 Ring registers on the ring clock pin
=======================================

Commit 0c64914 made the change in the clock structure that section 8
left. The partition has no ring clock multiplexer, and its ring registers
are clocked from the ``ring_clk`` pin in every mode. The top, which already
drives that pin from ``core_clk`` in test mode, registers the done and fail
outputs of ``u_pipe0`` to ``u_pipe3`` once in the core domain
(``u_bist_status_west``), as it did for the other four pipes, so that every
status crossing into the TCK domain starts at a top register. The
partition's test modes create ``ring_clk`` on its pin (833 ps in capture
mode, and both clocks at the specification's 4.0 ns ring period in shift
mode), and its scan bench drives the pin with the shift clock. Both
benches passed on the new RTL with the coverage of release 1.0 and the
mutant figures of the top testbench of commit e356e1a (Surviving mutants,
section 1).

The first ``make signoff`` of the change, on a clean clone with an empty
build folder, stopped at the top's clock tree stage: the layout tool moves
a cell's box by one row height when it changes the cell's orientation
after its location, and the ring clock multiplexer, which global placement
had left flipped, ended above the top row (DPL-0033). Commit f7b8f75 sets
the orientation first. The top's trunk cells of the release layouts all
sit on rows of their own orientation, so these layouts were not affected.

The second run, on a clean clone of commit f7b8f75 with an empty build
folder, gave ``SIGNOFF PASS kurtatsch_pipe: 28 passed`` and ``SIGNOFF PASS
kurtatsch: 29 passed`` (routed DEFs ``bf4ac37d`` and ``0820ff3d``). The
partition came out 0.216 um wider (94.608 um, 8,506 um2 against the goal
of 8,570 um2), the strip 3.24 um wider (114,499 um2 against 115,200 um2),
and the top's layout target check then failed on the bump list, which
still held the feed points of the narrower die::

  FAIL  bumps  306 feed points, 39 faults, such as VDD point (119.1, 12.8) on M9 outside every pad

Commit dcd3cf5 wrote the bump list again from the floorplan. On the same
layouts the layout target checks, the scan chain checks and shift
simulation of both levels, memory BIST through the TAP and the four-state
reset check then passed, and the top's drop check passed on the new feed
points; that sign-off run was stopped after its drop check, the other
checks having passed in the run before on the same layout.

The boundary comparison on these layouts gave the following figures, in
ps, for the ring groups and for every other group that differed by more
than 4.2 ps. The four modes read alike on the groups that they share.

=================================  ===============  ===============  ===============
Item                               Release 1.0      Views, dcd3cf5   Flat, dcd3cf5
                                   views / flat
=================================  ===============  ===============  ===============
ring_in setup, capture SS          301.0 / 238.1    268.4            269.9
ring_out setup, capture SS         284.1 / 262.7    346.2            350.4
ring_out hold, capture FF          78.7 / 55.6      30.5             31.2
bist_status setup, func SS         33.8 / 126.6     199.7            206.3
bist_status hold, func FF          149.8 / 146.9    103.0            97.4
decisions setup, func SS           130.3 / 138.2    122.7            132.5
lane_in setup, func SS             213.9 / 215.3    232.8            241.3
lane_ready setup, func SS          129.9 / 138.0    101.6            113.9
lane_ready hold, func FF           31.9 / 29.2      55.3             50.8
=================================  ===============  ===============  ===============

The ring hop now reads within 4.2 ps of the flat strip in every mode, and
the status crossing within 6.5 ps. The check still failed, on the
``lane_ready`` outputs, which the views read 12.3 ps pessimistic (8.1 ps
at release 1.0): a view folds the partition's clock tree into its output
arcs, so the launch loses the reconvergence credit that the flat strip
gives on the shared core trunk.

The flat strip of the same run found a real miss that the partition's own
sign-off cannot see. In capture mode at FF, hold from ``u_pipe7``'s
``u_reg_bridge.response_rdata[5]`` to ``u_reg_bridge.ring_rdata[5]`` failed
by 20.5 ps. The top's ring trunk, which starts behind the ring clock
multiplexer, reaches the ``ring_clk`` pin of ``u_pipe7`` 60.9 ps after its
core trunk reaches ``core_clk`` (247.9 against 187.0 ps), and the register
bridge's paths between the two domains are ordinary timed paths in the
test modes. At release 1.0 both ends of these paths hung on the
partition's core tree::

  trunk_u_pipe7/Y                         187.0
  u_pipe7/...response_rdata[5]/CLK        286.3
  trunk_branch0_u_pipe7/Y                 247.9
  u_pipe7/...ring_rdata[5]/CLK            344.7
  slack (VIOLATED)                        -20.5

Commit c3e2181 gives these paths the lag as clock uncertainty in the
partition's capture and shift constraints: 100 ps on hold from
``core_clk`` to ``ring_clk`` and on setup from ``ring_clk`` to
``core_clk``. The partition's sign-off of that commit then failed on
slew::

  fail slew/func/SS: 8 pins over; worst _47386_/B1 0.3527 ns (at most 0.32)

The eight pins are the bypass selects of a register file's read
multiplexer, behind ``test_mode``. The flow holds ``test_mode`` by case
analysis, under which those nets have no slew, so its repair left the net
alone, while sign-off reads 352 ps. Commit f77d863 frees the port from
case analysis for the slew repair of the finishing rounds. The repair
resized the driver, and the pins then read 115 ps on the flow's
extraction.

11 Repairs carried through
==========================

The flat strip of commit dcd3cf5 missed hold in capture and shift mode at
FF at 259 endpoints of the register bridges (-20.5 ps, total -3,024 ps),
where release 1.0 meets every mode. Commits c3e2181 and f77d863 carry the
two repairs of section 10. One ``make signoff`` of commit f77d863 ran in a
clean clone that reused the build folder of commit c3e2181, whose stages
were redone where their inputs changed. It gave ``SIGNOFF PASS
kurtatsch_pipe: 28 passed`` and ``SIGNOFF PASS kurtatsch: 29
passed``, and its own checks, flat strip and hand-off sets passed. The
flat strip met every mode, with +0.7 ps of hold at FF. Commit 55db95f had
taken the change back while that run went on, and commit 7a572fb applied
it again.

The run ended with exit status 0 after 141 minutes. Its routed DEFs have
the SHA-256 prefixes ``37e11582`` (partition) and ``a561afa4`` (top). Four
of the eight flat strip sessions (capture and shift at FF, mission and
capture at SS) were made by the same make rules in the same build folder
while the top's sign-off ran, and the run's flat timing step reused them.
The hand-off manifests name the commit as ``f77d863 (dirty)``, because the
sign-off runs had rewritten ``runs/signoff.csv``, which this record
commits. The main figures of the run are given in the following table.

=========================  ==================  ==================
Figure                     kurtatsch_pipe      kurtatsch
=========================  ==================  ==================
Synthesized cells          37,176              68,488
Die area                   8,506 um2           114,499 um2
Setup slack, worst mode    +37.9 ps            met
Hold slack, worst mode     +6.9 ps             +0.7 ps
Flat strip, hold at FF     n/a                 +0.7 ps
Static drop                0.32%               1.65%
Power on the workload, TT  20.8 mW             231.7 mW
Hold buffers               1.56% of cell area  1.90% of cell area
=========================  ==================  ==================

The boundary comparison on these layouts gave the following figures, in
ps.

=================================  ===============  ===============  ===============
Item                               Release 1.0      Views, f77d863   Flat, f77d863
                                   views / flat
=================================  ===============  ===============  ===============
ring_in setup, capture SS          301.0 / 238.1    290.7            290.2
ring_out setup, capture SS         284.1 / 262.7    311.1            313.2
ring_out hold, capture FF          78.7 / 55.6      39.6             40.1
bist_status setup, func SS         33.8 / 126.6     89.3             96.5
decisions setup, func SS           130.3 / 138.2    154.2            163.9
lane_in setup, func SS             213.9 / 215.3    231.8            227.5
lane_ready setup, func SS          129.9 / 138.0    85.1             95.4
lane_ready hold, func FF           31.9 / 29.2      37.5             33.4
=================================  ===============  ===============  ===============

The ring groups read within 2.0 ps of the flat strip in every mode, and
the status crossing within 7.2 ps. The check failed on the ``lane_ready``
outputs alone, which the views read 10.2 ps pessimistic against the limit
of 10 ps, for the cause given in section 10: a view folds the partition's
clock tree into its output arcs, so the launch loses the reconvergence
credit that the flat strip gives on the shared core trunk. The
``decisions`` outputs read 9.7 ps pessimistic for the same cause. No
group reads optimistic by more than 4.3 ps (``lane_in``). The run was::

  make -j 4 boundary-timing

in the checkout of that ``make signoff``, whose flat strip sessions it
reused, and the view sessions of the top were run beside the top's sign-off
in the same build folder.

12 Extraction behind the output arcs
====================================

The cause given in sections 10 and 11 for the pessimism on the
``lane_ready`` and decision outputs is wrong. The worst ``lane_ready``
path of mission mode at SS (``u_pipe1`` to
``g_spine[1].g_pair[6].u_pair_fifo.read_select[3][1]``) was reported in
full in a views session and a flat strip session on the layouts of commit
f77d863. Both give it the same launch clock up to ``trunk_u_pipe1`` and
the same 26.3 ps of reconvergence credit. The difference lies in the
partition itself. The view's arc from ``core_clk`` to ``desc_ready`` takes
421.1 ps, and the path reaches the top's first gate (``_073238_/B``) at
808.9 ps through the view and at 799.3 ps through the partition's
netlist.

The views are written from the layout tool's own extraction of the routed
partition, while the flat strip and both sign-off runs use the sign-off
parasitics. Over the 40,995 nets that both files hold, the layout tool's
extraction gives 35.6 pF of net capacitance against 32.6 pF, 9.0% more.
The partition's clock root net reads 6.08 fF against 5.56 fF. A view's
setup and hold arcs carry that extra delay on both the data and the clock
side, so it largely cancels there, while its clock-to-output arcs carry it
whole.

As a probe, the slow and fast views were written again from the routed
partition of that run with the sign-off parasitics read in place of the
extraction, and the top's views sessions of mission mode were run on them
against the same top netlist and parasitics. The ``desc_ready`` arc at its
first table point fell from 337.7 to 330.9 ps at SS. The figures are
listed in the following table, in ps, against the flat strip.

=================================  ==================  ==================  ==========
Item                               Views, extraction   Views, sign-off     Flat
                                   (difference)        parasitics
=================================  ==================  ==================  ==========
lane_ready setup, func SS          85.1 (-10.2)        93.1 (-2.2)         95.4
decisions setup, func SS           154.2 (-9.7)        162.3 (-1.5)        163.9
bist_status setup, func SS         89.3 (-7.2)         94.6 (-1.9)         96.5
lane_in setup, func SS             231.8 (+4.3)        228.7 (+1.1)        227.5
lane_ready hold, func FF           37.5 (+4.1)         34.3 (+0.9)         33.4
bist_status hold, func FF          128.2 (+3.0)        126.0 (+0.8)        125.2
=================================  ==================  ==================  ==========

With the sign-off parasitics every group of mission mode read within
2.2 ps of the flat strip at SS and FF. Writing the views from them would
change the top's flow, which times against the views, so it needs a
layout and sign-off run of its own, and the flow must then build the
partition's sign-off parasitics before the top starts. This was not done.
The probe left the other three modes unrun. It also showed that the views
are written with the partition's derates in their setup and hold arcs
(16 ps on ``desc_valid``) and without them in their delay arcs, which the
top derates itself, as intended.

The difference lies in the extractor, not in the layout. The routed
partition DEF of the release 1.1 run (``37e11582``) was read with the
kit's LEFs and extracted with the same rules file by the layout tool and
by OpenROAD, which the sign-off command runs. The totals over the nets
that the sign-off parasitics hold are given in the following table.

================================================  ============
Extraction of the routed partition                Capacitance
================================================  ============
layout tool, from the flow's database             35.56 pF
layout tool, from the DEF                         35.56 pF
OpenROAD, from the DEF                            32.61 pF
sign-off parasitics (SS)                          32.61 pF
================================================  ============

The views can therefore be written from an OpenROAD extraction of the
routed partition's DEF, which needs no sign-off run before the top's flow
and serves CI as well. That change and its layout and sign-off runs are
the next step for this item.

13 Views from OpenROAD's extraction
===================================

From commit a5f3ec9 the flow extracts the routed partition's DEF in
OpenROAD, with the kit's rules file and cut resistances, and the view
sessions read that SPEF. Each corner's view is still written in a session
of its own. Both levels were laid out again with the mended RTL of release
1.2, and the check was run as::

  make -j 4 boundary-timing

in the build folder of those sign-off runs, after the flat timing of the
strip. It reused the strip's sessions and ended with ``BOUNDARY PASS:
views within 10 ps of flat``. The mission-mode figures at SS are given in
the following table in ps. A positive difference reads the views
optimistic.

=============  ========  ========  ==========
Group          Views     Flat      Difference
=============  ========  ========  ==========
bist_run       107.8     110.6     -2.8
bist_status    89.3      85.9      +3.3
decisions      95.6      91.0      +4.6
lane_in        250.2     253.0     -2.9
lane_ready     81.8      80.0      +1.8
occupancy      13.5      17.3      -3.8
ring_in        3,457.3   3,458.3   -1.0
ring_out       3,489.6   3,486.9   +2.7
=============  ========  ========  ==========

No group in any mode or corner differs by more than 4.6 ps, which the
decision outputs read in setup at SS and the occupancy inputs in hold at
FF, both optimistic. The ``lane_ready`` outputs, 10.2 ps pessimistic with
the layout tool's extraction, read 1.8 ps optimistic. The item is closed.

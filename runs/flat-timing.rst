.. -----------------------------------------------------------------------------
.. flat-timing.rst  Flat timing of the strip
.. -----------------------------------------------------------------------------

=========================
Flat timing of the strip
=========================

1 Check
=======

Sign-off times the top against the partition's Liberty views, so every path
through a partition port is timed against a model of the partition. The
flat check links the top netlist with the partition netlist in all eight
instances ``u_pipe0`` to ``u_pipe7``. It reads the top's SPEF, and the
partition's SPEF once for each instance with ``read_spef -path``. Each mode
is timed at the slow (SS) and fast (FF) corner, one corner in each OpenSTA
session, with the clocks propagated.

The top's mode SDC is read as it stands. The partition's own constraints on
inner pins and cells are then applied to each instance: the case analysis
on the MBIST enable register, the derate of the register files and, in the
func and bist modes, the crossing exceptions of the register bridge.
``scripts/timing/partitions.sdc`` takes these lines from the partition's
files by pattern, so a change there reaches the flat run. The partition's
port budgets do not apply. Note that the top's port budgets count from the
mean clock arrival of every ``core_clk`` register in the session. Flat, that
mean includes the partitions' registers, while the top's sign-off run
counts the top's own registers only.

A session fails on any of the following:

- negative setup or hold slack,
- a net with loads that has no parasitics, in full or in part,
- a register clock pin without a clock, an unconstrained endpoint, or a port
  without a delay,
- a missing input, or a session that ends without its figures.

Outside shift mode scan enable is held low, so the first SI pin of each
partition chain, fed only by a false-pathed ``scan_in`` port, may stay
unconstrained. Register pins reached by two clocks are counted and do not
fail, because a second clock only adds checks.

The kit's clock gates give their rising CLK to GCLK arc only as the default
of two conditional arcs. With ``test_mode`` held at 1 the timer drops that
arc and leaves every register behind a gate unclocked in shift and capture.
The sessions therefore read a run-time copy of the SEQ Liberty without the
conditions inside the ICG cells (``scripts/timing/ungate_liberty.py``).

The make targets are listed in the following table.

========================  ==============================================================
Target                    Action
========================  ==============================================================
``flat-timing``           top and eight partitions, four modes, SS and FF
``flat-timing-pipe``      the partition alone under its own constraints
``flat-timing-extract``   top SPEF from the layout's DEF, until the top has a sign-off run
``flat-timing-cases``     the check on three bad inputs, each of which must fail
========================  ==============================================================

By default the inputs are the sign-off run's ``layout/final.v`` and
``parasitics/SS.spef`` and ``FF.spef`` of each level. ``FLAT_PIPE_NETLIST``,
``FLAT_PIPE_SPEF_DIR``, ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF_DIR`` point
the check elsewhere.

2 Inputs
========

The top had no sign-off run and no routed layout by the time of these runs,
because its flow stopped after the clock tree (hold buffers at 7.03% of the
cell area against the 7.0% target). The strip was therefore timed with the
top's netlist after the clock tree and its parasitics estimated from the
placement in OpenROAD (``estimate_parasitics -placement`` on the flow's DEF,
``flat-timing-extract`` with ``FLAT_EXTRACT_METHOD=placement``). Its figures
show the method and the skew between the levels, and are no sign-off
reading. The inputs are listed in the following table.

==========  ============================================  ==========================================
Level       Netlist                                       Parasitics
==========  ============================================  ==========================================
Partition   sign-off run, ``layout/final.v`` (43,789      sign-off run, ``parasitics/SS.spef`` and
            cells, routed)                                ``FF.spef`` (one rule set, same file)
Top         flow, ``cts/kurtatsch.v`` (clock tree, hold   estimated from the placement of
            buffers, not routed)                          ``cts/kurtatsch.def``
==========  ============================================  ==========================================

The flat design holds 434,304 instances. The kit's SS and FF NLDM views of
the RVT, LVT and SLVT cells are read as ``flow/common/platform.mk`` lists
them, and the register files by the kit's single view with the derate of
the partition's constraints.

3 Partition alone
=================

The partition alone under its own constraints (``flat-timing-pipe``) was
compared with its sign-off run on the same netlist and SPEF. Every figure
agrees within 0.1 ps, as the following table shows, so the sessions read
the design, the parasitics and the constraints as sign-off does.

========  ======  ==============  ==============  =============  =============
Mode      Corner  Setup, flat     Setup,          Hold, flat     Hold,
                  (ps)            sign-off (ps)   (ps)           sign-off (ps)
========  ======  ==============  ==============  =============  =============
func      SS      16.1            16.1            38.3           38.3
func      FF      141.0           140.9           13.4           13.4
shift     SS      2393.1          2393.1          38.3           38.3
shift     FF      2432.4          2432.4          13.4           13.4
capture   SS      16.4            16.4            38.3           38.3
capture   FF      140.7           140.6           13.4           13.4
bist      SS      16.1            16.1            38.3           38.3
bist      FF      141.0           140.9           13.4           13.4
========  ======  ==============  ==============  =============  =============

The timer counts 288 register pins of the ring domain with two clocks in
every mode. They sit behind the partition's ring clock multiplexer, and
sign-off's own checks of that netlist pass.

4 Strip at the clock tree stage
===============================

The strip fails in every mode and corner, as the following table shows.
Slack is in ps, and the counts are endpoints. The last column counts the
first SI pins of the 96 partition chains, which only the false-pathed
``scan_in`` ports feed and which may stay unconstrained outside shift.

=======  ======  ======  =========  =====  ======  ========  =====  ========  =======
Mode     Corner  Setup   Setup TNS  Setup  Hold    Hold TNS  Hold   Uncon-    First
                 WNS                fails  WNS               fails  strained  SI pins
=======  ======  ======  =========  =====  ======  ========  =====  ========  =======
func     SS      -226.7  -18,965    224    -308.6  -350,586  3,433  2         96
func     FF      0.0     0          0      -213.4  -425,187  8,429  2         96
shift    SS      0.0     0          96     -569.7  -451,605  4,231  2         0
shift    FF      0.0     0          0      -466.1  -555,290  9,907  2         0
capture  SS      -823.5  -96,892    544    -569.7  -384,656  3,550  2         96
capture  FF      -608.4  -16,772    80     -466.1  -444,155  8,483  2         96
bist     SS      -226.7  -18,965    224    -308.6  -350,586  3,433  2         96
bist     FF      0.0     0          0      -213.4  -425,187  8,429  2         96
=======  ======  ======  =========  =====  ======  ========  =====  ========  =======

The shift SS session ran before the check stopped counting endpoints at a
slack of exactly 0. Its 96 setup fails are the top's lockup latches, which
borrow time at 0 ps, as in shift FF.

Every net with loads is annotated. Two items stay unconstrained in every
mode: ``core_rst_n`` has no ``set_input_delay``, so the ``set_max_delay``
of ``resets.sdc`` from that pin bounds no path, and the first stage of the
core reset synchronizer (``u_reset_tree.u_core_sync.sync_stage0``) is left
unconstrained. The top's constraints need an input delay on that pin.

The worst paths show three causes, all between clock trees.

- The partitions' registers are clocked about 360 ps before the top's. At
  func SS the occupancy path from ``occ_data[147]`` into
  ``u_pipe4/u_occupancy.release_bytes[19]`` starts from the reference
  register of the strip's mean arrival at 1,489 ps and is captured at
  1,133 ps, so it misses by 227 ps. The same spread fails hold from the
  descriptor ports into the top's own lane FIFOs. With early arrivals at
  SS the reference is clocked at 1,314 ps and ``g_lane[0].u_lane_fifo`` at
  1,643 ps, so ``desc_data[28]`` misses hold by 309 ps.
- In the test modes the ring domain takes ``core_clk`` through
  ``u_test_ctrl.u_ring_clock_mux``, and its tree is about 1.2 ns longer
  than the core tree. At capture SS the top lockup latch
  ``scan_lockup_39_1`` is clocked at 2,463 ps and misses setup into
  ``g_spine[3].u_arbiter`` by 823 ps. The capture runs came before commit
  8bfc300, whose capture constraints leave these hops out because scan
  enable is low. In shift and capture the ring output
  of ``u_pipe7`` reaches the top's ring return register too early, by
  570 ps at SS and 466 ps at FF.
- A repeater flop of the ring reset misses hold by 43 ps into the top
  lockup latch ``scan_lockup_50_1`` at func SS.

The top after the clock tree has no routing and its hold repair is not
finished, so these figures come before the top's own timing repair. The
skew between the levels is the figure that only the flat run gives, and it
is the one to watch in the routed top.

5 Routed strip
==============

The strip was timed again on the routed top of commit d1e8ece. The top's
sign-off run was still going, so the top's parasitics were extracted from
the routed DEF of the flow's fill stage by ``make flat-timing-extract``
(routing method), and its netlist was the fill stage's own. The partition's
netlist and SPEF came from its sign-off run. The run was::

  make -j 2 flat-timing FLAT_TOP_SPEF_DIR=build/flat/extract \
                        FLAT_TOP_NETLIST=build/flow/kurtatsch/final/kurtatsch.v

The flat design holds 621,543 instances. Every net with loads is
annotated. The results are given in the following table, in ps, with the
endpoint that sets each figure.

=======  ======  =====  =====================================  =====  ============================
Mode     Corner  Setup  Worst setup endpoint                   Hold   Worst hold endpoint
                 WNS                                           WNS
=======  ======  =====  =====================================  =====  ============================
func     SS      0.0    ``scan_lockup_59_0/D``                 26.6   ``g_lane[5]`` sampled valid
func     FF      0.0    ``scan_lockup_59_0/D``                 0.6    ``g_lane[2]`` FIFO entry
shift    SS      0.0    ``scan_lockup_59_0/D``                 15.9   ``u_tap.state[6]``
shift    FF      0.0    ``scan_lockup_59_0/D``                 1.1    ``g_lane[2]`` FIFO entry
capture  SS      -35.5  ``u_ring_master.in_for_block``         15.9   ``u_tap.state[6]``
capture  FF      0.0    ``scan_lockup_59_0/D``                 1.1    ``g_lane[2]`` FIFO entry
bist     SS      0.0    ``scan_lockup_59_0/D``                 26.6   ``g_lane[5]`` sampled valid
bist     FF      0.0    ``scan_lockup_59_0/D``                 0.6    ``g_lane[2]`` FIFO entry
=======  ======  =====  =====================================  =====  ============================

A setup slack of exactly 0 is a top lockup latch that borrows time. The
only miss is in capture mode at SS, 5 endpoints and -102.7 ps in all, from
the ring input port ``ring_in_data[28]`` into the ring master at the west
end. The same two items as before stay unconstrained in every mode, and
2,877 register pins are reached by two clocks.

The strip is far closer to closure than the top's own readings against the
partition's timing views suggest. The flow's repair rounds read -326.2 ps
in mission mode and -432.0 ps in capture mode (Top core clock tree, section
5), where the flat strip meets mission mode and misses capture mode by
35.5 ps. The partition's slow view gives its outputs a clock-to-output of
up to 803 ps (``ring_out_data`` of ``u_pipe3``), and the flat run finds no
miss on the ring hop that this figure fails in the flow. The views, not
the layout, are the first suspect for the top's misses.

The slow view of ``ring_out_data[13]`` holds two arcs from ``ring_clk``,
one under the condition ``1'b1`` (294 to 556 ps over its table) and one
without condition (401 to 692 ps), and the top's timer takes the later.
The views are written in mission mode, while in capture and shift modes
the partition's own ring clock multiplexer (``u_ring_clock``) clocks its
ring registers from its ``core_clk`` pin. Whether the views should be
written per mode was not checked here.

6 Strip on the sign-off parasitics
==================================

``make signoff`` on a clean clone of commit 614c49b timed the strip with
the netlists and SPEF that both sign-off runs wrote (408,557 instances,
every net annotated), one session a mode and corner. The results are given
in the following table, in ps.

=======  ======  =========  =========  ==========  ==========
Mode     Corner  Setup WNS  Hold WNS   Hold fails  Hold TNS
=======  ======  =========  =========  ==========  ==========
func     SS      0.0        +7.4       0           0.0
func     FF      0.0        -3.9       5           -10.4
shift    SS      0.0        +12.0      0           0.0
shift    FF      0.0        -4.2       10          -17.9
capture  SS      0.0        +12.0      0           0.0
capture  FF      0.0        -4.2       5           -11.8
bist     SS      0.0        +7.4       0           0.0
bist     FF      0.0        -3.9       5           -10.4
=======  ======  =========  =========  ==========  ==========

Setup is met in every mode (0.0 is a lockup latch that borrows), including
the capture-mode ring hop that missed by 35.5 ps in section 5. No endpoint
is unconstrained but the 96 ``scan_in`` inputs outside shift mode. The
check fails on hold at FF, from ``desc_data[247]`` and its neighbours into
the FIFO entries of ``g_lane[3]``::

   303.5 ^ u_pipe2/u_packet_sram.bypass_data[32]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.0  303.5 v input external delay
   ...
   391.0 v g_lane[3].u_lane_fifo.g_entry[1].word[55]$_DFFE_PP_/D
   -3.9   slack (VIOLATED)

The input budget counts from the register nearest the mean clock arrival.
Flat, that mean takes in the partitions' 46,672 registers, and the
reference becomes a register inside ``u_pipe2``. The top's sign-off counts
from a top register (``g_spine[7].g_pair[1]`` FIFO entry at FF) and meets
the same paths, with hold +7.5 ps at worst. This was listed as pending, as ``strip-flat-hold``, until the change
below.

The specification counts the top's port budgets from the mean clock
arrival of the top's registers, and the top's sign-off applies them so.
Flat, the top's constraints took the register nearest the mean of all
registers, the partitions' 46,672 included, which at FF is
``u_pipe2/u_packet_sram.bypass_data[32]`` at 303.5 ps, 24 ps ahead of the
top's reference ``g_spine[7].g_pair[1].u_pair_fifo.g_entry[5].word[4]`` at
327.5 ps. The input hold of the descriptor paths is +20.0 ps against the
top's reference. A flow margin of 30 ps on the hold of the top's inputs
was tried on the top at the flow's own reading: its hold cells took the
setup slack of the same paths at SS (-0.1 ps at ``occ_data[216]`` into
``u_pipe6``, -0.02 ps at ``desc_data[82]``), so the margin was dropped.

The strip now counts the top's budgets from the reference register that
the top's sign-off chose in the same mode and corner, read from the
constraints that sign-off applied (``timing/MODE/CORNER/effective.sdc`` of
its run folder). A session without that file, or without a ``core_clk``
reference in it, fails. On the same netlists and SPEF of commit 614c49b,
the eight sessions (``make -j 4 flat-timing`` at commit 151d615) gave the
results in the following table, in ps.

=======  ======  =========  =========  ==========
Mode     Corner  Setup WNS  Hold WNS   Hold fails
=======  ======  =========  =========  ==========
func     SS      0.0        +20.0      0
func     FF      0.0        +7.5       0
shift    SS      0.0        +20.0      0
shift    FF      0.0        +7.5       0
capture  SS      0.0        +20.0      0
capture  FF      0.0        +7.5       0
bist     SS      0.0        +20.0      0
bist     FF      0.0        +7.5       0
=======  ======  =========  =========  ==========

The worst hold path at FF is a scan hop between pair FIFO entries
(``g_spine[2].g_pair[7]``), inside the top, as at the top's own sign-off.
No endpoint is unconstrained but the 96 ``scan_in`` inputs outside shift
mode, and every driven net is annotated. Each session took about 3
minutes, four side by side.

Section 5's reading of the two arcs of the partition's views was wrong:
they are the early and late groups of the timing model, and the 803 ps
that the top read at ``u_pipe3`` was the layout tool's crosstalk, not the
view (Timing correlation with sign-off, section 1).

7 Checks seen to fail
=====================

``make flat-timing-cases`` runs the partition alone in func mode at SS on
four bad inputs and passes only when the check fails on each, with the
expected reason. The cases are listed in the following table.

=============  ===============================================  ==================================
Case           Bad input                                        Verdict of the check
=============  ===============================================  ==================================
missing SPEF   a SPEF path that does not exist                  no figures, session failed
missing net    the SPEF without the ``*D_NET`` of               1 driven net without parasitics
               ``desc_data[0]``
cut period     a copy of the partition's constraints with the   setup -198.7 ps, 1,260 endpoints
               core period cut from 833 to 600 ps
no reference   the top's applied constraints without a          no core_clk reference register,
               ``core_clk`` line                                session failed
=============  ===============================================  ==================================

The session and summary lines of the cases read as follows. The last is
from the run at commit 151d615, where the cut period read -200.9 ps on the
partition of 614c49b::

  flat timing: func SS failed: flat timing: missing input .../cases/none.spef
  func SS: 1 driven nets without parasitics
  func SS: setup -198.7 ps at u_occupancy.release_bytes[20]$_DFF_P_/D
  flat timing: func SS failed: flat timing: no core_clk reference register in .../cases/no_reference.sdc

The first strip runs read each SPEF with ``read_spef -reduce``. That check
then counted 1,984 partly annotated drivers, mostly on nets that cross a
partition port, because each level's part of such a net was reduced alone
and never joined to the other. The sessions now keep the networks whole,
and the count is 0.

8 Run time and memory
=====================

Each session is one single-threaded OpenSTA process. The figures on this
machine, shared with other jobs, are given in the following table.

=============================  =============  ===========
Run                            Wall time      Peak memory
=============================  =============  ===========
partition alone, one session   50 to 65 s     0.85 GB
strip, one session             10 to 14 min   6.7 GB
strip, all eight sessions      89 min         6.7 GB
top SPEF from the placement    28 s           0.74 GB
partition SPEF from routing    60 s           0.55 GB
=============================  =============  ===========

Of a strip session, linking takes 15 s, the SPEF files 90 s, the top's
constraints 250 s (the mean clock arrivals of the port budgets) and the
reports 200 s. The routed strip of section 5 ran two sessions side by
side (``make -j 2``) beside the top's sign-off run, and its eight sessions
took 33 minutes.

The layout tool's own timer ran a strip session in 32 s and 2.0 GB, but it
left the register files' read clocks unclocked in capture mode and read the
partition's setup up to 30 ps below the sign-off figures. Its lines are
kept with the tool files. The sessions therefore run in OpenSTA.

9 Not run
=========

The following was not run or not checked:

- No strip figure rests on the top's sign-off netlist or SPEF. Section 4
  rests on the top after the clock tree with placement estimates, and
  section 5 on the routed top with the layout tool's own extraction.
- ``flat-timing-extract`` with routing was tried on the routed partition
  only. Timed alone with that SPEF, the partition read 46.4 ps of setup and
  34.7 ps of hold at func SS, against 16.1 and 38.3 ps with the sign-off
  SPEF, so this stand-in for the top is an estimate too.
- The typical corner is not timed flat.
- All timing rests on the register files' typical-only views and is an
  estimate.

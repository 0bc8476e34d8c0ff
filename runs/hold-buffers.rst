.. -----------------------------------------------------------------------------
.. hold-buffers.rst  Top hold buffers by endpoint group
.. -----------------------------------------------------------------------------

==================================
Top hold buffers by endpoint group
==================================

The top ``kurtatsch`` holds 4,812 hold buffers (cells named ``hold<N>``)
after the repair rounds on the routed layout. They were grouped by the
endpoints that each one drives, on the routed top database of the clean
sign-off run of commit 614c49b (``flow/kurtatsch/final/kurtatsch.odb``),
with the partition's abstract views of the same run and the sign-off run's
FF parasitics (``signoff/kurtatsch/parasitics/FF.spef``). The figures below
are all from run 3 of ``scripts/check/hold_groups.tcl`` in the layout tool,
called by hand as ``make hold-groups`` calls it, with two threads. The run
took 2 minutes 48 seconds. The script now opens the database through the
flow's own loader, with the flow's mission mode constraints and timing
settings, in place of a copy of its corner loading. ``make hold-groups``
with that script, on the same layout (routed DEF ``5884916a``) and the
FF parasitics of the release sign-off run of commit a4d94b9, gave the same
table.

1 Method
========

The fanout cone of each buffer is followed through buffers and logic to
every register, latch and clock gate input other than the clock, to the
partitions' pins and to the output ports. The endpoints are grouped as the
following table gives, in this order of precedence. A buffer whose
endpoints fall in several groups goes to a shared row.

===========  ==================================================================
Group        Endpoint
===========  ==================================================================
scan         pin SI or SE, a ``scan_lockup`` latch, a partition's ``scan_*``
             pin or a ``scan_out`` port
pair_fifo    instance name with ``u_pair_fifo``
lane_fifo    instance name with ``u_lane_fifo``
partition    any other pin of ``u_pipe0`` to ``u_pipe7``
sync         instance name with ``sync`` (``kt_sync``, ``kt_bist_sync``)
repeater     instance name with ``repeater`` or ``rep``
other        the rest, listed by unit
===========  ==================================================================

The skew of a group is read from the worst hold path through its buffers at
FF in mission mode: the capture clock arrival at the capturing register
minus the launch clock arrival at the launching one. For an input port the
launch arrival is that of the port's clock, which follows the tree.

A mode is taken to need a buffer when the worst hold path through it in
that mode, at FF, would have negative slack with the cell delay of every
hold buffer on the path taken out. The slack keeps the 8 ps hold
uncertainty of the constraints, so without that margin the path would have
under 8 ps. Run 2, an earlier form of the script that counted the plain
slack, found no buffer under 8 ps in any mode, so the plain slack does not
tell the modes apart.

2 Results
=========

The groups of run 3 are given in the following table. The cell area of the
top is 14,076.2 um2 (standard cells without taps and fill), and all hold
buffers take 325.8 um2 of it (2.31 %). Launch, capture and skew are in ps.

==============================  =======  =======  ======  ======  =======  ====  =====
Group                           Buffers  Area     Share   Launch  Capture  Skew  Slack
                                         (um2)    (%)                            (ps)
==============================  =======  =======  ======  ======  =======  ====  =====
lane_fifo                       2,557    186.57   1.325   323.4   382.0    58.6  16.0
scan                            1,364    81.39    0.578   366.7   377.3    10.6  18.1
other                           678      44.18    0.314   478.8   554.7    75.9  23.7
pair_fifo                       159      10.25    0.073   364.0   383.0    19.1  23.3
sync                            14       1.01     0.007   478.8   550.9    72.1  34.6
partition                       0        0        0       \-      \-       \-    \-
repeater                        0        0        0       \-      \-       \-    \-
pair_fifo, scan                 20       1.20     0.008   358.8   383.1    24.3  20.1
lane_fifo, scan                 10       0.61     0.004   365.3   382.1    16.7  21.3
pair_fifo, scan, repeater       7        0.41     0.003   358.8   379.1    20.2  36.9
lane_fifo, other                1        0.07     0.001   365.3   382.2    16.9  54.0
pair_fifo, repeater             1        0.06     0.000   362.1   381.6    19.5  70.8
scan, other                     1        0.06     0.000   518.1   554.3    36.2  41.2
==============================  =======  =======  ======  ======  =======  ====  =====

The "other" buffers drive these units (buffers per unit): the output ports
``dec_data`` 389, ``dec_valid`` 7, ``desc_ready`` 1, ``ring_out_data`` 64,
``ring_out_valid`` 2 and ``tap_tdo`` 1, and the units ``u_ring_master``
165, ``u_tap`` 49, ``u_ring_reset`` 1 and ``u_ring_return`` 1.

The count by mode of run 3 is given in the following table. A buffer counts
in every mode that needs it, and "none" counts the buffers that no mode
needs by this rule.

==============================  ====  ====  =======  =====  ====
Group                           func  bist  capture  shift  none
==============================  ====  ====  =======  =====  ====
lane_fifo                       1558  1558  1558     1558   999
scan                            765   765   765      768    596
other                           213   213   235      235    434
pair_fifo                       25    25    25       25     134
sync                            8     8     10       10     4
lane_fifo, scan                 8     8     8        8      2
pair_fifo, scan                 1     1     1        1      19
others shared                   0     0     0        0      10
==============================  ====  ====  =======  =====  ====

3 Reading
=========

The lane FIFOs take more than half of the buffers (2,557, 1.33 % of the
cell area). Their worst path starts at the core input ``desc_data[247]``,
whose clock follows the tree and launches at 323.4 ps, the arrival of the
reference register on ``trunk_plain_10``. The lane FIFO entry captures on
``trunk_plain_7`` at 382.0 ps, after the HB1 and HB3 delay cells of that
tap. The 58.6 ps of skew is made up by the input buffer and two hold cells
(HB3 34.6 ps, HB2 22.2 ps), and the core inputs are also repaired to the
30 ps ``INPUT_HOLD_MARGIN`` of ``flow/kurtatsch/cts.mk``::

  323.39 v input external delay
  338.97 v input57701/Y (HB1xp67_ASAP7_75t_SL)
  373.53 v hold75289/Y (HB3xp67_ASAP7_75t_R)
  395.71 v hold77729/Y (HB2xp67_ASAP7_75t_R)
  410.91 v g_lane[3].u_lane_fifo.g_entry[1].word[55]$_DFFE_PP_/D
  381.97 ^ g_lane[3].u_lane_fifo.g_entry[1].word[55]$_DFFE_PP_/CLK
   16.02   slack (MET)

The scan group follows with 1,364 buffers. Its worst path is a hop inside
one pair FIFO (``write_select[3]`` to the SI pin of ``read_valid``) with
10.6 ps of skew, so these buffers mostly pad short scan paths rather than
skew. The ring master, the TAP and the output ports make up "other". Its
worst path, from ``ring_in_data[9]`` into ``u_ring_master``, launches at
478.8 ps and captures at 554.7 ps, the largest skew of the table (75.9 ps).
The pair FIFOs need few buffers, and their worst path carries 19.1 ps of
skew. No hold buffer drives a partition's input pin.

Note that 2,198 buffers are needed in no mode by the rule above. They were
placed by repair rounds on estimated wires and are kept by the routed
layout. The modes differ by a few buffers only, as the same paths are
timed in every mode at FF.

4 Not done
==========

The following was not done or not checked:

* Only FF was read. The SS scenes read the same SPEF and were not
  reported.
* Removing a buffer was not timed. The rule of section 1 takes out only
  the cell delays of the hold buffers on one worst path, not the wire that
  would join their nets.
* The groups are set by instance and pin names, and a module renamed in the
  RTL will move its buffers to "other".
* The script fails with a message on a missing database or SPEF and on a
  database without hold buffers. The failure was seen on a missing SPEF,
  through the make target in a copy of the tree::

    hold groups: FAIL no parasitics .../missing/FF.spef
    make[1]: *** [scripts/check/check.mk:71: hold-groups] Error 1

  and on the placed database of the same run, before hold repair::

    hold groups: FAIL no hold buffers (hold*) in .../flow/kurtatsch/place/kurtatsch.odb

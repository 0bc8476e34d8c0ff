.. -----------------------------------------------------------------------------
.. layout-targets.rst  Layout targets of both levels, as measured
.. -----------------------------------------------------------------------------

=====================
Layout target figures
=====================

1 Check
=======

The layout check reads one level's DEF with the kit's LEF views and holds
it to the targets that the sign-off command does not judge. It prints a
line per target with the figure, the bound and PASS or FAIL, and exits
non-zero on any failure or on anything it cannot read or measure. The
targets of each level stand in a file of their own under
``scripts/check/``, each with the section of the Requirements or the
Specification that it comes from. Scan chains and lockup latches are held
to their targets by the chain check (Scan chains and shift through both
levels).

The checks are run by the following make targets. None of them runs a flow
stage.

===================================================  ====================================
Target                                               Does
===================================================  ====================================
``make check-layout LEVEL=L CHECK_STAGE=S``          checks ``build/flow/L/S/L.def`` (S
                                                     is ``place`` unless given)
``make check-layout-pipe``, ``check-layout-top``     the same for one level
``make check-cases-pipe``, ``check-cases-top``       each bad case of the level must
                                                     fail its named checks
===================================================  ====================================

The targets are listed in the following table.

===================  ==========================================  ==============================
Check                Bound                                       Source
===================  ==========================================  ==============================
utilization          62% at the start (partition), from the      Requirements, Targets
                     synthesized netlist, within half a point
                     for row and site rounding
slvt-share           at most 28% of the logic cells              Requirements, Targets
hold-buffers         ``hold<N>`` cells under 7% of cell area     Requirements, Targets
route-settings,      no signal or clock layer above M6           Requirements, Targets
signal-layers        (partition) or M7 (top)
supply-layers        M1, M2, M5, M6 (partition), and M7 to M9    Specification 6.1
                     at the top
grid-straps          widths and pitches of the strap table       Specification 6.1
supply-pins          M6 (partition), M9 bump pads (top)          Specification 6.1, 6.2
pin-sides,           each port on its edge and layer, every      Specification 5.4, Interface
pin-layers,          port placed and tabled                      Specification 2
pins-placed,
pin-ports
aspect, core-margin  core height over width 0.95, 1.08 um        Specification 5.1, 5.2
                     around the core
macro, macro-count   master, edge, half, orientation, flush,     Specification 5.5
                     centre at 3/4 or 1/4 height, origin on
                     2.16 um
macro-channels       at least two halos between macros on one    Specification 5.5
                     edge
halo, hold-room      no cell in the 1.08 um halo, a hold strip   Specification 5.5
                     per macro, 2.23 or 3.22 um deep, at most
                     70% taken
ring-pins            ring pins between the macros of their edge  Specification 5.4
partitions           eight ``kurtatsch_pipe`` in R0, one row,    Specification 5.1
                     pipe 0 in the west
channels,            at most 12 um, no cells                     Requirements, Targets,
channel-cells                                                    Specification 5.1
spine, south-strip,  at least 36, 4 and 20 um                    Specification 5.1
west-end
lane-pins,           lane and pipe i within the width of         Specification 5.4
clock-pin            ``u_pipe<i>``, ``core_clk`` in the middle
                     channel
grid-regions         top supply on M1 to M6 outside the          Specification 6.1
                     partitions
bumps                16 um pads at 50 um over the die,           Requirements, Targets,
                     alternating, feed points on their straps    Specification 6.2
===================  ==========================================  ==============================

2 Results
=========

The check was run on the layouts then in the flow's build folder, the
partition's on commit fbf5a1e and the top's on commit d026e62. The
partition was checked placed and routed (``final``). The top was checked
placed and after its clock tree stage, which had stopped on the
hold-buffer limit. The routed top did not exist yet. The figures are
given in the following table.

=================  ==============  ==============  ===============  ===============
Figure             Partition,      Partition,      Top, placed      Top, clock
                   placed          final                            tree
=================  ==============  ==============  ===============  ===============
Core (um)          92.23 x 87.75   92.23 x 87.75   851.31 x 131.49  851.31 x 131.49
Cells (um2)        4,878.0         5,208.5         12,296.5         13,961.5
Taps (um2)         31.5            31.5            106.7            106.7
Fill (um2)         0               1,899.3         0                0
Macros (um2)       766.1           766.1           67,894.3         67,894.3
Utilization        62.0% at the    62.0% at the    71.7%, no        no target
                   start (70.1%    start (74.2%    target
                   now)            now)
SLVT cells         13.3%           18.0%           7.6%             6.3%
Hold buffers       0.01%           4.42% (3,436)   0%               7.03% (13,532)
Hold strips taken  4%              23%             n/a              n/a
Signal layers      not routed      up to M6        not routed       not routed
Channels (um)      n/a             n/a             10.152           10.152
Spine (um)         n/a             n/a             36.18            36.18
South strip (um)   n/a             n/a             5.40             5.40
West end (um)      n/a             n/a             20.09            20.09
Result             all pass        all pass        bumps fail       bumps and hold
                                                                    buffers fail
=================  ==============  ==============  ===============  ===============

The top's hold buffers after its clock tree agree with the flow's own
limit, which stopped the stage::

  FAIL  hold-buffers    13532 buffers, 981.4 of 13961.5 um2, 7.03% (bound: under
        7% of cell area)

The SLVT and hold-buffer figures of the top count its own cells. Each
partition is held to both bounds by its own check, so the whole strip
meets them when both levels do.

3 Bump feed points
==================

The top fails on its bump feed points::

  FAIL  bumps           324 feed points, 96 faults, such as VDD point (15.1, 15.3)
        on M9 outside every pad ... (bound: 17 x 3 pads of 16 um at 50 um on the
        853.47 x 133.65 um die, alternating, fed on their straps)

The committed feed points were written from the floorplan of the 894.78 x
138.51 um die, before the strip was redrawn around the rebuilt partition
abstract. On the present 853.47 um die the array has 17 columns, not 18,
and is centred 4.3 um further east, so 96 points fall outside every pad
and the last column lies outside the die. The sign-off power and IR checks
of the top would take these points as their sources. Written again from
the present floorplan by the bump script (into a copy outside the
repository), the 306 feed points pass. The committed file must be
regenerated by ``make LEVEL=kurtatsch bumps`` once the top's floorplan is
final. It has been regenerated since, and the routed top passes (section
4).

4 Routed top
============

The check was run on the routed and filled top of the flow of commit
d1e8ece (``make ci-check-top``). It fails on the hold buffers alone, and
the other figures are given in the following table.

=================  =====================================================
Figure             Top, final
=================  =====================================================
Utilization        74.9% of the core with taps and macros, no target
SLVT cells         18.2% (19,852 of 109,159)
Hold buffers       9.16% (22,655, 1,455.6 of 15,889.4 um2), FAIL
Signal layers      110,890 nets up to M7, none above
Supply layers      M1, M2, M5 to M9
Channels (um)      10.152
Spine (um)         36.18
Bump feed points   306, no fault
Pins               1,461 signal ports placed on their edges and layers
=================  =====================================================

The check's line on the hold buffers reads::

  FAIL  hold-buffers    22655 buffers, 1455.6 of 15889.4 um2, 9.16% (bound: under 7% of cell area)

5 Checks seen to fail
=====================

Each check has at least one case in ``tests/cases/check/``, a short edit
of the level's placed DEF (a moved pin, a flipped macro, rows removed, a
stripe added) or of a setting, with the checks that it must fail. Three
cases give a missing layout, netlist or bump file, which must end the
check as ``cannot-run``. The runs are given in the following table.

==============  =====  ===================================
Level           Cases  Result
==============  =====  ===================================
kurtatsch_pipe  22     22 failed as expected (160 s)
kurtatsch       12     12 failed as expected (182 s)
==============  =====  ===================================

6 Not checked
=============

The partition's routed layout was checked on its two
``final`` runs so far, and the table gives the later. The spine width of
36 um is checked as placed, and whether its widest cut routes is left to
the router. Tap distance, placement legality, routing, the grid's
connection and IR drop are judged by the sign-off command and are not
repeated here.

.. -----------------------------------------------------------------------------
.. timing-correlation.rst  Layout tool's timing against sign-off's
.. -----------------------------------------------------------------------------

==================================
Timing correlation with sign-off
==================================

1 Finding
=========

On the routed top of the flow of commit d1e8ece the layout tool read
capture mode at -432.0 ps, sign-off read -82.5 ps and the flat strip -35.5
ps. The flow's repair rounds made the reading worse (-382.7 to -432.0 ps
setup, -2.4 to -12.1 ps hold) and added hold buffers up to 9.16% of the
top's cell area.

The readings were compared on one layout, the routed top of that flow, by
timing it in sessions of one mode and one corner each with sign-off's own
inputs: the slow or fast Liberty, the partition's view of that corner, the
SPEF that sign-off extracted for that corner, and the mode's SDC. OpenROAD's
timer on these inputs gave sign-off's worst slack exactly (-82.5 ps in
capture, -26.7 ps in mission mode, +11.6 ps hold). The layout tool was then
run on the same SPEF, so extraction, corners and views were the same on
both sides.

The layout tool read the hop from ``u_pipe3`` to ``u_pipe4`` in capture
mode as follows, against +96.3 ps in OpenROAD's timer.

::

   7.14  171.61  830.64 1317.31 ^ u_pipe3/ring_out_data[28] (kurtatsch_pipe)
          55.76  192.28 1593.09 ^ u_pipe4/ring_in_data[28] (kurtatsch_pipe)
                        -438.30   slack (VIOLATED)

Both timers took 462.3 ps from the view's table for the partition's arc
(``report_dcalc``), and the wires carried the same parasitics. The rest,
368 ps at the partition's output and 176 ps at the next one's input, was
crosstalk. The flow's timing hook had set the tool's sign-off aim with its
defaults, which add the delay that switching neighbours put on a wire (the
ring bus wires run side by side from the partition's weak output drivers), a 4% data margin
and the tool's own early-edge terms. Sign-off times by the tables alone, so
the flow repaired misses that sign-off does not see, and padded hold for
early edges that it does not see either.

2 Fix
=====

The timing hook now sets the tool's plain aim (tables alone, no margin),
turns off its crosstalk cures, and times the inputs of a gate one by one as
sign-off does. The layout tool's settings are listed with the tools.

3 Readings before and after
===========================

The following table gives the worst slack of each mode at the slow corner
(setup) and the fast corner (hold) in the three readings, and the largest
difference from sign-off's reading over the 20 worst endpoints of that mode
and corner in sign-off's reading. Mission and BIST modes give the same
figures, as do the three modes at the fast corner.

=======  ======  ========  ===========  ==========  ==============  =============
Mode     Corner  Sign-off  Flow before  Flow after  20 ends before  20 ends after
=======  ======  ========  ===========  ==========  ==============  =============
func     SS      -26.7     -327.9       -26.5       154.5           0.2
bist     SS      -26.7     -327.9       -26.5       154.5           0.2
capture  SS      -82.5     -438.3       -81.9       236.5           0.7
shift    SS      0.0       0.0          0.0         0.0             0.0
func     FF      +11.6     -19.4        -2.2        20.5            0.6
capture  FF      +11.6     -19.4        -2.2        20.5            0.6
shift    FF      +11.6     -19.4        -2.2        20.5            0.6
=======  ======  ========  ===========  ==========  ==============  =============

All figures are in ps. One difference is left. The worst hold endpoint in
the layout tool's reading is an output port (``dec_data[287]``, -2.2 ps),
which sign-off reads at +47.0 ps. The output's hold budget counts from a
reference register near the mean clock arrival. The layout tool takes that
register's late clock arrival for the hold check and picks another register
as the mean one, while sign-off takes the early arrival. The layout tool is
the more pessimistic of the two there, so the flow may add a few hold cells
on the decision outputs that sign-off would not need.

4 Not done
==========

The sessions were run by hand on one routed layout and are not part of the
flow. The typical corner was not compared.

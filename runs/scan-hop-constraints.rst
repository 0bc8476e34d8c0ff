.. -----------------------------------------------------------------------------
.. scan-hop-constraints.rst  Scan hops timed as ordinary paths after stitching
.. -----------------------------------------------------------------------------

=================================================
Scan hops timed as ordinary paths after stitching
=================================================

Scan chains are stitched in the placement stage, after a first placement by
wire length. Where a chain passes from one clock tree to another, a lockup
latch is added, and the constraints bound the hop out of each latch to one
core period with no hold check outside scan shift, because scan enable is
then low and no register samples its scan input. Those bounds name the
latches, so they take effect only if the constraints are read after the
latches exist.

The partition's placement read the constraints again after stitching from
the start of the trial. The top's did not, and its placement in a clean
clone at commit 39ab3c5's parent reported the hops from ``core_clk``
latches into ``ring_clk`` flops of the ring return as ordinary cross-clock
paths::

  Startpoint: scan_lockup_59_0 (negative level-sensitive latch clocked by core_clk)
  Endpoint: g_spine[5].g_ring_return.u_ring_return.stage[0][21]$_DFF_P_ (clocked by ring_clk)
                               -224.39   slack (VIOLATED)

Forty-four endpoints failed, every one of them a scan input behind a lockup
latch. The repair after placement also worked on them in place of real
paths.

The top's placement script now reads the constraints again right after
stitching, as the partition's does, and frees the scan flops for sizing once
more, since reading the constraints restores the synthesis dont-use list.

The following table gives the placed figures of the top before and after.

=========  ==========  ==========
Figure     before      after
=========  ==========  ==========
WNS (ps)   -224.4      0 (met)
TNS (ps)   not kept    0
failing    44          0
=========  ==========  ==========

The run after the change used the working tree, which then held further
top RTL changes for the capture mode. Capture, shift and BIST modes are not
timed by the placement stage.

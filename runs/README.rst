.. -----------------------------------------------------------------------------
.. README.rst  Table of flow and sign-off runs
.. -----------------------------------------------------------------------------

====
Runs
====

1 Table
=======

Every run that decided something is listed in the following table, newest
last. Setup figures are at the slow corner with 5% OCV and 25 ps of
uncertainty, in mission mode. Clocks are ideal up to placement. All timing
rests on the register files' typical-only views and is an estimate.

==========  ==============  =========  ========  ========  =========  ==========  =====  ===========  ==============================
Commit      Level           Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow    DRC    Area (um2)   Record
==========  ==============  =========  ========  ========  =========  ==========  =====  ===========  ==============================
63a8023     kurtatsch_pipe  synthesis  n/a       n/a       n/a        n/a         n/a    5,012        synthesis-size.rst
d3756b7     kurtatsch       RTL        n/a       n/a       n/a        n/a         n/a    n/a          reset-check-bist-arming.rst
7cf666b     kurtatsch_pipe  placement  +39.0     0         not run    not run     n/a    5,665        partition-cts-groute.rst
7cf666b     kurtatsch_pipe  groute     +5.0      0         +6.1       2 edges     n/a    5,898        partition-cts-groute.rst
71ed8f0     kurtatsch       placement  0 (met)   0         not run    not run     n/a    80,230 [1]_  scan-hop-constraints.rst
c703ac4     kurtatsch_pipe  sign-off   +46.7     0         +12.6      none        0      5,208        signoff-partition.rst
733b534     kurtatsch       cts        -275.7    not kept  +0.8       not run     n/a    15,236 [2]_  top-clock-trunk.rst
5bfa3ae     kurtatsch_pipe  sign-off   +46.7     0         +12.6      none        0      5,208        signoff-partition.rst
d1e8ece     kurtatsch       placement  -22.1     -22.1     not run    not run     n/a    82,124 [1]_  top-clock-trunk.rst
d1e8ece     kurtatsch       cts        -184.1    -610,419  -1.7       not run     n/a    14,854 [2]_  top-clock-trunk.rst
d1e8ece     kurtatsch       groute     -537.0    -3.48e6   -14.9      none left   n/a    15,625 [2]_  top-clock-trunk.rst
d1e8ece     kurtatsch       eco        -432.0    not kept  -12.1      none        0      15,889 [2]_  top-clock-trunk.rst
d1e8ece     kurtatsch       sign-off   -82.5     see [3]_  +11.6      none        0      15,889 [2]_  signoff-top.rst
d1e8ece     kurtatsch       flat       -35.5     -102.7    +0.6       none        0      n/a          flat-timing.rst
c4b513f     kurtatsch_pipe  sign-off   +32.1     0         +8.3       none        0      4,994        signoff-partition.rst
0ba0aa6     kurtatsch       cts        0 (met)   0         +3.0       not run     n/a    13,820 [2]_  top-clock-trunk.rst
0ba0aa6     kurtatsch       groute     -11.4     -403.4    +7.2       none left   n/a    14,076 [2]_  top-clock-trunk.rst
0ba0aa6     kurtatsch       eco        0 (met)   0         +7.5       none        0      14,076 [2]_  top-clock-trunk.rst
614c49b     kurtatsch_pipe  sign-off   +32.1     0         +8.3       none        0      4,994        signoff-partition.rst
614c49b     kurtatsch       sign-off   0 (met)   0         +7.5       none        0      14,076 [2]_  signoff-top.rst
614c49b     kurtatsch       flat       0 (met)   0         -4.2       none        0      n/a          flat-timing.rst
151d615     kurtatsch       flat       0 (met)   0         +7.5       none        0      n/a          flat-timing.rst
a4d94b9     kurtatsch_pipe  release    +32.1     0         +8.3       none        0      4,994        release-1.0.rst
a4d94b9     kurtatsch       release    0 (met)   0         +7.5       none        0      14,076 [2]_  release-1.0.rst
0223c2b     kurtatsch_pipe  sign-off   +32.1     0         +8.3       none        0      4,994        release-1.0.rst
0223c2b     kurtatsch       sign-off   0 (met)   0         +7.5       none        0      14,076 [2]_  release-1.0.rst
0223c2b     kurtatsch       flat       0 (met)   0         +7.5       none        0      n/a          release-1.0.rst
0223c2b     kurtatsch_pipe  release    +32.1     0         +8.3       none        0      4,994        release-1.0.rst
11976a1     kurtatsch_pipe  sign-off   +32.1     0         +8.3       none        0      4,994        boundary-timing.rst
11976a1     kurtatsch       eco        0 (met)   0         +7.4       none        0      14,083 [2]_  boundary-timing.rst
11976a1     kurtatsch       sign-off   -0.9      -0.9      +7.5       none        0      14,083 [2]_  boundary-timing.rst
9f805b3     kurtatsch       release    0 (met)   0         +7.5       none        0      14,076 [2]_  release-1.0.rst
f7b8f75     kurtatsch_pipe  sign-off   +22.6     0         +8.0       none        0      4,995        boundary-timing.rst
f7b8f75     kurtatsch       sign-off   0 (met)   0         +1.2       none        0      14,044 [2]_  boundary-timing.rst
dcd3cf5     kurtatsch       flat       0 (met)   0         -20.5      none        0      n/a          boundary-timing.rst
c3e2181     kurtatsch_pipe  sign-off   +37.9     0         +6.9       none        0      4,989        boundary-timing.rst
f77d863     kurtatsch_pipe  sign-off   +37.9     0         +6.9       none        0      4,989        boundary-timing.rst
f77d863     kurtatsch       sign-off   0 (met)   0         +0.7       none        0      14,123 [2]_  boundary-timing.rst
f77d863     kurtatsch       flat       0 (met)   0         +0.7       none        0      n/a          boundary-timing.rst
3063122     kurtatsch_pipe  sign-off   +37.9     0         +6.9       none        0      4,989        release-1.1.rst
3063122     kurtatsch       sign-off   0 (met)   0         +0.7       none        0      14,123 [2]_  release-1.1.rst
3063122     kurtatsch       flat       0 (met)   0         +0.7       none        0      n/a          release-1.1.rst
3063122     kurtatsch_pipe  release    +37.9     0         +6.9       none        0      4,989        release-1.1.rst
3063122     kurtatsch       release    0 (met)   0         +0.7       none        0      14,123 [2]_  release-1.1.rst
8cc8b03     kurtatsch_pipe  sign-off   +32.4     0         +7.9       none        0      5,012        release-1.2.rst
aaf110d     kurtatsch       sign-off   0 (met)   0         +5.2       none        0      14,146 [2]_  release-1.2.rst
fcf5d2c     kurtatsch       sign-off   -1.4      -5.0      not kept   none        0      13,960 [2]_  release-1.2.rst
4f5a5a5     kurtatsch_pipe  sign-off   +32.4     0         +7.9       none        0      5,012        release-1.2.rst
4f5a5a5     kurtatsch       sign-off   0 (met)   0         +5.2       none        0      14,146 [2]_  release-1.2.rst
4f5a5a5     kurtatsch       flat       0 (met)   0         +5.2       none        0      n/a          release-1.2.rst
4f5a5a5     kurtatsch_pipe  release    +32.4     0         +7.9       none        0      5,012        release-1.2.rst
4f5a5a5     kurtatsch       release    0 (met)   0         +5.2       none        0      14,146 [2]_  release-1.2.rst
==========  ==============  =========  ========  ========  =========  ==========  =====  ===========  ==============================

DRC is the router's count and is "n/a" until detailed routing. The
synthesis row was not timed, and the RTL row is the reset check of its record.

.. [1] Design area of the top including the eight partitions.
.. [2] Cell area of the top's own cells.
.. [3] Sign-off gives the count of failing endpoints, 94 in mission mode
   and 130 in capture mode, not their sum.

The partition's sign-off row gives the worst of every mode at the slow,
typical and fast corners, on the sign-off command's extraction. The top's
rows from the clock tree on take the worst of every mode that the flow
repairs, and its sign-off row the worst of every mode and corner. The flat
row of d1e8ece times the top and eight partitions as one netlist on the
layout tool's extraction of the top, and that of 614c49b on both sign-off
runs' netlists and SPEF. The rows of 614c49b come from one ``make signoff``
on a clean clone of that commit. The flat row of 151d615 times the same
netlists and SPEF with the top's budgets counted from the top's reference
register, and the release rows of a4d94b9 are ``signoff run --release``
on the same layouts. The rows of 0223c2b come from one ``make signoff`` on
a clean clone of that commit, which built the same routed DEFs again, and
from the partition's ``signoff run --release`` in the same checkout. The
rows of 11976a1 come from one ``make signoff`` on a clean clone of that
commit, whose partition views of both ring clockings gave another top
layout; its top sign-off failed (Partition timing views against the flat
strip, section 7) and commit 9f805b3 took the change back. The release
row of 9f805b3 is the top's ``signoff run --release`` on the layouts of
0223c2b. The rows of f7b8f75 to f77d863 are the runs of the partition's
ring clocking on its ``ring_clk`` pin (Partition timing views against the
flat strip, sections 10 and 11), which commit 55db95f took back and
commit 7a572fb applied again: the sign-off rows of f7b8f75 come from one
``make signoff`` on a clean clone of that commit, the flat row of dcd3cf5
from the flat strip on those layouts, the partition's sign-off of c3e2181
failed on slew alone, and the rows of f77d863 come from one ``make
signoff`` of that commit in a clean clone that reused the build folder of
c3e2181.
The rows of 3063122, release 1.1, come from one ``make signoff`` on a
clean clone of that commit with an empty build folder, which built the
routed DEFs of f77d863 again, and from ``signoff run --release`` of both
levels in the same checkout.

2 Records
=========

The records are listed below.

==============================  ====================================================
Record                          Subject
==============================  ====================================================
synthesis-size.rst              histogram bins from the first full-size synthesis
reset-check-bist-arming.rst     four-state reset check and the BIST arming
partition-cts-groute.rst        partition clock tree and global routing
scan-hop-constraints.rst        scan hops timed as ordinary paths after stitching
signoff-partition.rst           the partition's whole sign-off runs (PASS)
top-clock-trunk.rst             the top's core clock trunk in place of the builder's tree
scan-chains.rst                 chain files, chain checks and shift simulation
mbist-netlist.rst               memory BIST through the TAP on the netlists
layout-targets.rst              layout targets that sign-off does not measure
flat-timing.rst                 flat timing of the strip across both levels
signoff-top.rst                 the top's whole sign-off runs
rtl-freeze.rst                  RTL freeze of both levels
handoff.rst                     hand-off views of both levels
timing-correlation.rst          the layout tool's timing against sign-off's
hold-buffers.rst                the top's hold buffers by endpoint group
release-1.0.rst                 release sign-off runs of both levels
release-1.1.rst                 release 1.1 sign-off runs of both levels
mutants.rst                     surviving mutants of both levels and the tests added
boundary-timing.rst             partition timing views against the flat strip
==============================  ====================================================

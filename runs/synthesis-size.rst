.. -----------------------------------------------------------------------------
.. synthesis-size.rst  Partition size and the histogram bins
.. -----------------------------------------------------------------------------

=====================================
Partition size and the histogram bins
=====================================

The number of histogram bins per port (``HIST_BINS``) was set from the
first full-size synthesis of the partition, as the specification requires,
so that the partition comes nearest the planned 37,000 cells.

Two syntheses were run. The first used a trial script with the RVT and LVT
libraries and full-adder cells allowed. The second is the flow's own
synthesis (``make LEVEL=kurtatsch_pipe synth`` at the slow corner, RVT, LVT
and SLVT cells, no full-adder or half-adder cells), run on the same RTL with
run-time copies of the package at each bin count.

The following table gives the synthesized cell counts.

==========  ==================  ==================
HIST_BINS   trial synthesis     flow synthesis
==========  ==================  ==================
16          24,599              not run
32          26,778              not run
64          31,331              37,478
80          not run             39,504
96          35,821              42,043
128         39,996              not run
==========  ==================  ==================

The trial counts pointed at 96 bins, and the package carried 96 for about
an hour. The flow's synthesis is the one that builds the design, and by it
64 bins come nearest 37,000 (1.3% over), so the package returned to 64, the
planned value. Throughput does not depend on the bin count.

The flow synthesis at 64 bins gave 5,012 um2 of cell area. Synthesis takes
about 10 seconds at eight threads.

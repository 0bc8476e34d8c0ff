.. -----------------------------------------------------------------------------
.. handoff.rst  Hand-off views of both levels
.. -----------------------------------------------------------------------------

==============
Hand-off views
==============

``make LEVEL=kurtatsch_pipe handoff`` and ``make LEVEL=kurtatsch handoff``
write the hand-off views of a routed level into ``build/handoff/LEVEL``,
from the fill stage's database, with a ``manifest.sha256`` of all of them.
Each corner's timing view and SPEF come from a session of their own, with
the mode constraints read without their ``set_driving_cell`` lines. The
partition's LEF is blocked over its core on M1 to M6, as its abstract for
the top is. Each mode's constraints are written out whole from the mode's
SDC on the routed design. ``make signoff`` builds both sets last.

1 Views
=======

Both levels were built on the layouts of the flow of commit d1e8ece (the
partition's being that of its sign-off run). The views are listed in the
following table, with their sizes in bytes.

=====================  ==============  ==============
View                   kurtatsch_pipe  kurtatsch
=====================  ==============  ==============
GDS                    51,326,710      212,361,974
netlist                6,255,235       21,600,869
LEF                    43,626          237,035
Liberty, slow          688,561         3,836,348
Liberty, typical       690,771         3,813,090
Liberty, fast          690,953         3,886,937
SPEF, each corner      37.7 MB         168.6 MB
SDC, func and bist     936,598         4,925,728
SDC, capture           113,218         2,829,238
SDC, shift             118,295         729,473
=====================  ==============  ==============

The partition's LEF, Liberty views and slow SPEF are byte for byte those of
the abstract that the top's flow reads. The top's set took 4 minutes at
4 threads.

2 Checks seen to fail
=====================

A view that is missing or empty after its session, or a session that
fails, removes that session's outputs and the manifest and stops make. The
partition's set was built with a database that does not exist, which
stopped make before any session (``No rule to make target``), and with a
file of random bytes in its place, which ended the LEF session with
``ORD-0054`` and removed the LEF and the manifest. The next build restored
the set with the same manifest.

3 Not checked here
==================

The views are not compared with any other tool's reading, and a missing
mode SDC file was not tried as a bad input.

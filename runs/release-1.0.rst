.. -----------------------------------------------------------------------------
.. release-1.0.rst  Release sign-off runs of both levels
.. -----------------------------------------------------------------------------

============================
Release 1.0 sign-off runs
============================

1 Runs
======

``signoff run signoff/LEVEL.toml --release`` was run at commit a4d94b9 on
the partition and then on the top, one after the other, with an empty
pending list. The layouts were those of the build folder of this
repository. The partition's routed DEF there has the SHA-256 prefix
``5620b3f2`` and the top's ``5884916a``, the same as in the clean-checkout
``make signoff`` of commit 614c49b, and the top's flow was run again at
commit 151d615 to the same DEF. The verdicts are given in the following
table.

==============  ============================================  ===========
Level           Verdict                                       Wall time
==============  ============================================  ===========
kurtatsch_pipe  SIGNOFF PASS, 29 passed, 5 not applicable     about 7 min
kurtatsch       SIGNOFF PASS, 30 passed, 4 not applicable     about 33 min
==============  ============================================  ===========

The closing lines of the two runs read::

  SIGNOFF PASS kurtatsch_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS kurtatsch: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures lines of the two runs are given in the following table, with
the top's values as rounded there.

=========================  ==============  ==============
Figure                     kurtatsch_pipe  kurtatsch
=========================  ==============  ==============
Synthesized cells          36,891          68,512
Die area (um2)             8,486.8         1.1407e5
Cell area (um2)            4,994.3         14,076
Power at TT (mW)           21.06           233.15
Setup slack (ps)           +32.1           0.0
Hold slack (ps)            +8.3            +7.5
Timed endpoints            53,651          2.1866e5
=========================  ==============  ==============

The top's setup slack of 0.0 ps is a lockup latch that borrows. The top's
longest checks were drc (1,378 s, on 241 of 1,204 windows) and the clock
and constraint checks, which ended at 1,929 s.

2 Not run
=========

``make signoff`` as one command was not run at commit a4d94b9. Its last
whole run is that of commit 614c49b, whose flat timing of the strip failed
on hold before the reference register of the flat sessions changed (Flat
timing of the strip, section 6). Power and timing on paths to and from the
register files rest on their typical-only views and are estimates.

.. -----------------------------------------------------------------------------
.. handoff.rst  Hand-off set of both levels
.. -----------------------------------------------------------------------------

============
Hand-off set
============

``make LEVEL=kurtatsch_pipe handoff`` and ``make LEVEL=kurtatsch handoff``
write the hand-off set of a routed level into ``build/handoff/LEVEL``. The
views are written from the final stage's database: GDS, netlist, LEF, a
Liberty view and SPEF for each corner and the constraints of each mode. The
set also holds the level's scan chain file, its chain checks and the result
of the scan shift through every chain, run on the routed netlists. The
partition has no TAP, so its register files are tested through the top's
TAP, and the results of memory BIST with good models and with the stuck-bit
model are in the top's set. A manifest names every file with its checksum,
the commit it was built at and the flow run it was built from.
``make signoff`` builds both sets last.

1 Contents
==========

Each corner's timing view and SPEF come from a session of their own, with
the mode constraints read without their ``set_driving_cell`` lines. The
partition's LEF is blocked over its core on M1 to M6, as its abstract for
the top is. Each mode's constraints are written out whole from the mode's
SDC on the routed design.

The scan and BIST results are made by the existing targets (``scan-chains``
and ``scan-sim`` with ``SCAN_STAGE=final``, ``mbist-sim`` and
``mbist-sim-stuck``) on the final stage's layout and netlists. ``make
handoff`` runs a target again when its log is older than a file that the
run reads, and each sub-make starts from the environment of the calling
make, since the layout stages hash the variables that the calling make
exports. A result file holds the log's result lines under a line that
names the log. It is written only when the log has its pass lines and no
fail line, and when the run read the right inputs. The result files are
listed in the following table.

=============================  ===========  ===============================  ============================================
File                           Level        Made by                          Required
=============================  ===========  ===============================  ============================================
``LEVEL_scan_chains.txt``      both         ``scan-chains``                  ``result PASS``, traced from the final DEF
``LEVEL_scan_checks.txt``      both         ``scan-chains``                  ``chains: LEVEL PASS``, no ``FAIL`` line
``LEVEL_scan_shift.txt``       both         ``scan-sim``                     ``SCAN PASS``, no mismatch, final netlists
``kurtatsch_mbist_good.txt``   top          ``mbist-sim``                    ``MBIST PASS``, fail bits none, exit 0
``kurtatsch_mbist_stuck.txt``  top          ``mbist-sim-stuck``              ``MBIST PASS``, fail bits pipe 5 macro 2
=============================  ===========  ===============================  ============================================

The chain file is copied as the scan scripts write it, with each chain's
scan_in and scan_out ports, length, lockup latch count and inversion, and
its elements in shift order. "Final netlists" means that the run's file
list names ``build/flow/LEVEL/final/LEVEL.v`` (and the partition's for the
top), and the shift log names the chain file of the set.

2 Manifest and check
====================

``manifest.txt`` replaces the former ``manifest.sha256``. Each file of the
set has a ``file`` line and one ``source`` line for each file its recipe
read. The recipe that writes a file records these lines, so a file changed
afterwards keeps the checksum it was built with. The columns are listed in
the following table.

===========  ===============================================================
Line         Columns
===========  ===============================================================
``file``     name, sha256, commit (``git rev-parse HEAD``), ``clean`` or
             ``dirty``, flow runs as ``level:hash``
``source``   name, source path, sha256 of the source when the file was built
===========  ===============================================================

A flow run is named by the sha256 of the level's
``build/flow/LEVEL/final/inputs.sha256``, the final stage's input hash. The
top's files name the partition's run as well, since its GDS, scan chains
and BIST runs read the partition's layout and netlist.

``make handoff-check`` reads the manifest and builds nothing. ``make
handoff`` rebuilds what is out of date and then runs the same check. The
check fails a file on any of the following:

- The file is missing, or the set holds a file that the manifest does not
  name.
- Its sha256 differs from the manifest.
- A source is missing, newer than the file, or has another sha256.
- A level's final stage input hash differs from the recorded run.

3 Build
=======

Both sets were built with ``make`` at commit f0abcfb with a clean tree, at
4 threads, from the layouts in the build folder. The flow did not run, and
no stage reported changed inputs. The runs are named in the following
table.

==============  ================  ======================================
Level           Run               Views and results
==============  ================  ======================================
kurtatsch_pipe  ``f45bca719fa3``  16 files, 30 s
kurtatsch       ``d99faa80a471``  18 files, 85 s, with the partition's run
==============  ================  ======================================

The files are listed in the following table, with their sizes in bytes.

=======================  ==============  ===========
File                     kurtatsch_pipe  kurtatsch
=======================  ==============  ===========
GDS                      48,824,528      194,296,082
netlist                  5,985,241       19,221,586
LEF                      43,626          237,026
Liberty, slow            645,276         3,691,093
Liberty, typical         639,516         3,709,265
Liberty, fast            648,444         3,723,952
SPEF, slow               36,701,290      174,566,498
SDC, func and bist       940,526         4,928,949
SDC, capture             112,722         2,829,680
SDC, shift               112,839         729,658
scan chain file          580,831         2,914,899
scan chain checks        1,129           4,051
scan shift               929             5,618
MBIST, good models                       856
MBIST, stuck bit                         877
manifest                 23,391          27,042
=======================  ==============  ===========

The partition's LEF, Liberty views and SPEF are byte for byte those of the
abstract that the top's flow reads. The results in the set are listed in
the following table.

==============  ===========  ==============  ============  ================================
Level           Chains       Length (flops)  Lockups       Shift and BIST
==============  ===========  ==============  ============  ================================
kurtatsch_pipe  12           486 to 487      14            ``SCAN PASS 12 chains``
kurtatsch       96           731 to 733      236           ``SCAN PASS 96 chains``
kurtatsch       good models                                ``MBIST fail bits: none``, PASS
kurtatsch       stuck bit                                  ``pipe 5 macro 2 (1)``, PASS
==============  ===========  ==============  ============  ================================

The partition's shift log was older than its chain file, because the top's
``scan-chains`` had traced the partition's chains again after the
partition's shift. The first build therefore ran ``scan-sim`` of the
partition again, which passed in about a second. A second ``make handoff``
of the partition built nothing and took 1.8 s for the check. With the good
BIST log removed, ``make LEVEL=kurtatsch handoff`` ran ``mbist-sim`` again
and rebuilt that result and the manifest in 8 s.

The release sets were built by ``make signoff`` on a clean clone of commit
0223c2b with an empty build folder, as its last two steps, and both checks
passed::

  handoff-check: kurtatsch_pipe PASS, 16 files match build/handoff/kurtatsch_pipe/manifest.txt,
    commit 0223c2b (clean), run kurtatsch_pipe 6ce69cdd1c6c
  handoff-check: kurtatsch PASS, 18 files match build/handoff/kurtatsch/manifest.txt,
    commit 0223c2b (clean), run kurtatsch 32cc4e3e4820, kurtatsch_pipe 6ce69cdd1c6c

The same command on a clean clone of commit f7f7550 had stopped at the
top's set. The partition's step had exported its hand-off settings, and
the top's step took them, wrote the top's views into the partition's
folder and failed its chain file check::

  handoff: kurtatsch_scan_chains.txt: build/scan/final/kurtatsch_pipe/scan_chains.txt does not name
    traced from build/flow/kurtatsch/final/kurtatsch.def

The steps of ``make signoff`` now run without the hand-off settings of the
calling make, as they already did without the scan, check, BIST and flat
timing settings.

4 Checks seen to fail
=====================

``make handoff-cases`` runs ``tests/cases/handoff/expect_failures.sh``,
which damages copies of the partition's set under
``build/handoff/cases`` or points one result at a damaged copy of its log,
and passes only when every case fails with its own message. Each case ran
at commit f0abcfb and failed as listed in the following table.

======================  ========================================  ==================================
Case                    Bad input                                 Command that failed
======================  ========================================  ==================================
``corrupt_make``        one byte of the LEF changed               ``make handoff``
``corrupt_check``       same                                      ``make handoff-check``
``deleted_check``       shift result deleted from the set         ``make handoff-check``
``no_log_make``         shift log does not exist                  ``make handoff``
``no_pass_make``        shift log without ``SCAN PASS``           ``make handoff``
``stale_check``         shift result dated before its log         ``make handoff-check``
``other_run_check``     final stage input hash changed            ``make handoff-check``
``placed_chains_make``  chain file traced from the placed DEF     ``make`` of the chain file result
``unflagged_make``      stuck BIST log with no fail bit           ``make`` of the stuck BIST result
======================  ========================================  ==================================

The verdicts were, in the order of the table::

  FAIL  kurtatsch_pipe.lef  sha256 2709cb4e076ebc81, the manifest has d646629850ab68a0
  handoff-check: kurtatsch_pipe FAIL, 1 of 16 files, manifest build/handoff/cases/corrupt/set/manifest.txt
  FAIL  kurtatsch_pipe_scan_shift.txt  missing
  make: *** No rule to make target 'build/handoff/cases/no_log/shift.log', needed by
    'build/handoff/cases/no_log/set/kurtatsch_pipe_scan_shift.txt'.  Stop.
  handoff: kurtatsch_pipe_scan_shift.txt: no line matching "^SCAN PASS " in build/handoff/cases/no_pass/sim/shift.log
  FAIL  kurtatsch_pipe_scan_shift.txt  older than its source build/scan/final/kurtatsch_pipe/sim/shift.log
  FAIL  kurtatsch_pipe.gds  built from kurtatsch_pipe run f45bca719fa3c9f1, the final stage is now at 2b3296dec0adc131
  handoff: kurtatsch_pipe_scan_chains.txt: build/handoff/cases/placed_chains/scan_chains.txt does not name
    traced from build/flow/kurtatsch_pipe/final/kurtatsch_pipe.def
  handoff: kurtatsch_mbist_stuck.txt: no line matching "^MBIST fail bits: pipe 5 macro 2 \(1\)$" in
    build/handoff/cases/unflagged/stuck/sim.log

Both corrupt cases printed the same two lines. The other-run case failed
every one of the 16 files. The damaged LEF was not rebuilt by ``make
handoff``, because its sources were older, and it fails until it is
removed. A deleted file of the set is rebuilt by ``make handoff`` from its
sources, so only ``make handoff-check`` fails on it. Earlier, a view
database that did not exist stopped make before any session, and a file
of random bytes in its place ended the LEF session with an error and
removed the LEF and the manifest.

5 Not checked
=============

The views are not compared with any other tool's reading, and a missing
mode SDC file was not tried as a bad input. The checks do not read the
views' contents, only their checksums against the manifest. The
partition's set has no BIST results of its own. The register files of all
eight partitions are in the top's BIST runs. The scan patterns shift
through the chains only, and no capture patterns were run. Every chain
file was newer than its layout, so the rule that traces the chains again
did not run in these builds. ``make signoff`` was not run with these
changes.

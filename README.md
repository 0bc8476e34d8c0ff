# Kurtatsch-TM

Kurtatsch-TM is the rank-to-queue admission block of a 12.8 Tb/s switch's
traffic manager, in ASAP7 at 1.2 GHz. For each packet descriptor it compares
the rank's quantile among the last 1,024 ranks of its egress port with the
cumulative free capacity of the port's eight strict-priority queues, and
answers with a queue or a drop, one decision per cycle in each of eight
pipes. The top level `kurtatsch` holds the descriptor distributor, the
configuration ring master, a TAP after IEEE 1149.1 (without boundary
scan), reset and test control, and places the hardened partition
`kurtatsch_pipe` eight times in one row of a 6.4:1 strip. The design is specified in `doc/` (Design Specification,
Interface Specification, Integration Notes, Design Review).

![Routed partition](runs/kurtatsch_pipe_final.png)

The picture shows the routed partition: the two window register files at
the north corners, the counter register files at the south corners, and
the M5 and M6 grid over the cells.

## Status

Release 1.2 (tag `release-1.2`) is **signed off** at both levels. Both
levels were laid out again from the mended RTL of commits 949372e and
458b324 and signed off in one build folder on the tree of commit 4f5a5a5,
whose RTL, constraints, layout flow and benches are those of the release,
with the hand-off sets built after the hand-off Makefile's fix of commit
2236466: `SIGNOFF PASS kurtatsch_pipe: 28 passed` and `SIGNOFF PASS
kurtatsch: 29 passed`, outline goals included. The own checks of the same folder passed: layout
targets, scan chain checks and shift simulation through every chain, memory
BIST through the TAP (good models pass, the stuck bit is flagged), the
four-state reset check with TCK running, stopped, and stopped with a TRST
pulse, the top bench from a TAP that powered up in Shift-DR, equivalence,
the flat timing of the strip in all four modes at SS and FF, the partition
views against the flat strip and the hand-off sets of both levels.
`signoff run --release` in the same folder gave `SIGNOFF PASS
kurtatsch_pipe: 29 passed` and `SIGNOFF PASS kurtatsch: 30 passed`
(runs/release-1.2.rst). These runs were made stage by stage in that folder,
not as one `make signoff` on a clean clone, which releases 1.0 and 1.1 had.
The RTL change needed no ECO script or metal patch: both levels were laid
out again by the flow.

Release 1.2 mends two defects of release 1.1 that legal input at the top
pins reached. A ring reset that cut a counter read waiting through BIST
left the partition's register unit holding the abandoned access, so the
next access of that pipe was answered late with wrong data or not
performed. A TRST pulse with TCK stopped armed BIST from TAP registers that
TCK had never clocked, so a TAP that powered up in Shift-DR could start
BIST in live traffic. The register unit now drops an abandoned access in
any state, and the arming counts TCK edges during the TRST pulse
(runs/release-1.2.rst, section 1; runs/rtl-freeze.rst, section 4). The
partition's timing views and the hand-off timing are now written from
OpenROAD's extraction, the one sign-off runs, and the boundary check of
the views against the flat strip passes (runs/boundary-timing.rst,
section 13). The documents carry the corrections of this release
(`doc/release-notes.rst`, section 2). Figures name the run that gave them,
and the sign-off figures are recorded in `runs/signoff.csv`.

The targets of release 1.2 are listed in the following table. A partition
or top sign-off named without a commit is that of release 1.2.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, partition | 1.0 decisions per cycle | 1.0 | partition bench, run workload |
| Throughput, top | 8.0 decisions per cycle | 8.0 | top bench, run workload |
| Partition cells | about 37,000 | 36,862 synthesized, 40,644 placed | partition sign-off |
| Partition outline | at most 8,570 um2 | 8,491.6 um2 | partition sign-off |
| Partition timing, four modes | met at SS, TT, FF | setup +32.4 ps, hold +7.9 ps | partition sign-off and release run |
| Partition static drop | 0.4% | 0.29% | partition sign-off |
| Partition DRC, LVS | clean | clean (deck on 36 of 90 windows) | partition sign-off |
| Partition coverage | 90% of lines and branches | 99.5% and 99.0% | partition sign-off |
| Mutants, partition | 85% all, 70% control | 96.7% (29 of 30), 100% (20 of 20) | partition sign-off, runs/mutants.rst |
| Top cells | 30,000 estimated by the requirements; the specification's 68,512, with the pair FIFOs' 18,056 flops | 68,290 synthesized, 83,232 placed | top sign-off, runs/signoff-top.rst, section 5 |
| Top outline | at most 115,200 um2 | 114,073 um2 | top sign-off |
| Top timing, four modes | met at SS, TT, FF | setup met, hold +5.2 ps (shift at FF) | top sign-off and release run |
| Top port skew | 41.65 ps | 14.4 ps func, 21.5 ps capture at SS | top sign-off |
| Top slew, capacitance, fanout | within the limits | 0 pins over | top sign-off |
| Strip timing, flat | met | setup met, hold +18.1 ps at SS, +5.2 ps at FF | flat timing, runs/release-1.2.rst |
| Top static drop | 2.0% | 1.50% VSS, 1.42% VDD | top sign-off |
| Top DRC, LVS, routing | clean | clean (deck on 241 of 1,204 windows) | top sign-off |
| Top coverage | 90% of lines and branches | 99.2% and 98.3% | top sign-off |
| Mutants, top | 85% all, 70% control | 93.3% (28 of 30), 85% (17 of 20) | top sign-off, runs/mutants.rst |
| Memory BIST on the netlists | passes good, fails stuck | passes on good models, the stuck bit flagged (pipe 5, macro 2) | `make mbist-sim mbist-sim-stuck` |
| SLVT share | at most 28% of cells | 3.0% partition, 4.8% top (routed) | layout target checks |
| Hold buffers | under 7% of cell area | 1.73% partition, 2.16% top | layout target checks |
| Scan chains | at most 1,000 flops, within 2% | 12 of 486 to 487 (partition), 96 of 731 to 733 (top) | scan chain checks |
| Partition views against the flat strip | within 10 ps | every group within 4.6 ps | `make boundary-timing`, runs/boundary-timing.rst, section 13 |

Timing on paths to and from the register files rests on their typical-only
views with a 10% derate, and is an estimate; so are power and drop.

### Top

The top is an 853.52 x 133.65 um strip: the eight partitions in one row,
the spine above them with the lane FIFOs, lane buses, pair FIFOs and
arbiters, and the ring master, TAP, BIST and reset control at the west
end. The picture shows the routed top with its clock nets alone: the core
and ring trunks along the spine and the local trees below their taps.

![Routed top](runs/kurtatsch_final.png)

Its core clock is carried from the pin by a balanced trunk of its own, and
the ring clock, whose test multiplexer stands at the core clock pin, by a
second trunk of the same shape. The TCK multiplexer and the ring master's
registers hang on taps of their own, and each tap's delay chain is set
after the local trees are built so that its registers meet the mean clock
arrival (runs/top-clock-trunk.rst, section 7). The layout tool times by the
tables alone, as sign-off does, and read the 20 worst endpoints of every
mode within 0.7 ps of sign-off on the layouts of release 1.0
(runs/timing-correlation.rst).

The figures of the routed top are listed in the following table.

| Figure | Measured | Run |
|---|---|---|
| Router violations | 0 | flow of commit 951ae03 |
| Layout tool's setup and hold after its repair | 0.0 ps (met), +5.2 ps | same flow |
| Hold buffers | 4,397, 2.16% of the top's cell area | same flow |
| Sign-off verdict | SIGNOFF PASS, 29 checks; 30 with `--release` | top sign-off and release run, runs/release-1.2.rst |
| Power | 231.4 mW on the workload at TT (estimate) | top sign-off |

## Closed and open

Closed:

- Specification, interface, integration notes and review table in `doc/`.
- Full-size RTL of both levels, frozen at commit eab2a4a and changed twice
  since (commit 0c64914, and commits 949372e and 458b324 for the two
  defects of release 1.1), the reference model and a self-checking bench
  per level (`tb/`), all runs passing on RTL and on the synthesized and
  routed netlists of both levels.
- Constraints in four modes for both levels (`constraints/`), sign-off
  configurations (`signoff/`).
- The flow of both levels from RTL to GDS (`flow/`): synthesis, floorplan,
  power grid, scan swap and stitching, placement, clock trunks, trees and
  tap balance, repair in all four modes, global and detailed routing,
  repair and finishing rounds on extracted wires with incremental routing,
  the buffer of the TCK pin's data load on the routed top, fill, the GDS
  merge, the partition's views from OpenROAD's extraction and the hand-off
  views (`make LEVEL=... handoff`).
- Whole sign-off runs of both levels on the release's tree, with the own
  checks, flat timing, boundary check and hand-off sets, and `signoff run
  --release` of both levels (runs/release-1.2.rst).
- Flat timing of the strip in all four modes at SS and FF, met with the
  top's budgets counted from its reference register (runs/flat-timing.rst,
  runs/release-1.2.rst).
- Partition timing views against the flat strip: every group within 4.6 ps
  (runs/boundary-timing.rst, section 13).
- Hand-off set of both levels with the scan and BIST results and a checked
  manifest (runs/handoff.rst); hold buffers counted by endpoint group
  (runs/hold-buffers.rst); integration notes and release notes in `doc/`,
  with the figures of release 1.2.
- Own checks, each seen to fail on bad inputs in `tests/cases/`: layout
  targets (`make check-layout-pipe`, `make check-layout-top`), scan chain
  files and checks (`make scan-chains`), scan shift simulation
  (`make scan-sim`), memory BIST through the TAP on the netlists
  (`make mbist-sim`, `make mbist-sim-stuck`), flat timing of the strip
  (`make flat-timing`), the partition views against the flat strip
  (`make boundary-timing`), the top bench from a set TAP power-up state
  (`make bench-power-up`, bad case `make bench-power-up-case`), flow slack
  and router faults against the pending list (`scripts/ci/slack.tcl`),
  equivalence of the last netlist to the RTL and the four-state reset
  check.

Open:

- Surviving mutants: 1 of the partition's draw (13) and 5 of the top's (6,
  21, 94, 103, 108) survive. They are equivalent under legal stimulus
  (runs/mutants.rst, sections 3 and 4).
- Release 1.2 was signed off stage by stage in one build folder, and no
  single `make signoff` on a clean clone was run on its tree, though CI's
  clean-clone flows reproduced its routed DEFs exactly. The hand-off
  manifests name several commits of that folder, whose design inputs are
  the same (runs/release-1.2.rst, section 6).
- The partitions' registers were clocked about 24 ps ahead of the top's
  reference register at FF on the layouts of release 1.0. A chip timing
  that counts the descriptor inputs from them sees that much less hold
  (Integration Notes, section 10). This was not measured again.
- The layout tool reads the hold of output ports against the late clock
  arrival of another reference register than sign-off picks, so its hold
  reading there is up to 14 ps pessimistic (runs/timing-correlation.rst).
  On an intermediate top layout of this release it read five
  `ring_in_data` inputs met in capture mode where sign-off read them 1.4 ps
  short, for the same reason (runs/release-1.2.rst, section 3).
- CI (`.ci/run` on a clean clone of commit edc8dbc) passed in 2,153 s,
  against the aim of 30 minutes; the flows and the scan steps of both
  levels run one after the other. Its flows gave the routed DEFs that were
  signed off (runs/release-1.2.rst, section 8).
- The DRC deck of the sign-off command runs on a sample of windows, and no
  capture pattern was generated, so fault coverage is not known.

## Building and testing

The project needs the installed tools listed in `tools/README.rst` (which
tool runs each step) and the sign-off command `signoff`. Results go to
`build/`.

| Command | Result |
|---|---|
| `make ci` | the continuous integration checks, closing with a count (`.ci/run` calls it) |
| `make route-pipe` | the partition from RTL to GDS |
| `make LEVEL=kurtatsch gds` | the partition's views, then the top from RTL to GDS |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, the own checks, flat timing and hand-off |
| `make LEVEL=kurtatsch picture-routed-top` | the picture of the routed top in `runs/` |
| `make picture-routed-pipe` | the picture of the routed partition in `runs/` |
| `make check-layout-pipe CHECK_STAGE=final` | layout targets of a routed level (`-top` for the top) |
| `make LEVEL=... SCAN_STAGE=final scan-chains scan-sim` | chain file, chain checks and shift simulation |
| `make mbist-sim mbist-sim-stuck` | memory BIST through the TAP on the routed netlists |
| `make flat-timing` | the strip flat, after both sign-off runs |
| `make LEVEL=... handoff` | the hand-off set of a routed level in `build/handoff/`: views, chain files, shift and BIST results, and a manifest; `make handoff-check` rereads it |
| `make equiv-pipe`, `make equiv-top` | last netlist of a level against the RTL |
| `make hold-groups` | the routed top's hold buffers by endpoint group |
| `make boundary-timing` | boundary paths of the partitions through their timing views against the flat strip, after both sign-off runs |
| `make xcheck-pipe`, `make xcheck-top` | four-state reset check |
| `make bench-power-up` | the top bench's tap_stopped_trst from a TAP that powered up in Shift-DR (`make bench-power-up-case` runs its bad case) |

The test command is `make ci`. It runs the function checks with coverage
and mutants at both levels, builds both levels to GDS, runs the early
sign-off of each level on its placed layout, checks slack and router faults
against `signoff/pending`, and runs the layout target checks, the scan
checks and shift simulation of both levels, memory BIST on the routed
netlists, equivalence, the reset check and the power-up bench run. A
whole `signoff run` is not part of CI; `make signoff` runs both, with
`--record`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | package, shared wrappers, partition and top RTL |
| `tb/` | reference model, benches, macro models, four-state, scan and BIST benches |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing and GDS scripts |
| `tools/` | tool commands, synthesis script, hooks and tool notes |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | macro power views, bump list, CI, layout, scan and flat timing checks |
| `tests/cases/` | bad inputs of the own checks |
| `doc/` | specification documents |
| `runs/` | run table, records and layout pictures |

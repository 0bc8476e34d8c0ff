# Kurtatsch-TM

Kurtatsch-TM is the rank-to-queue admission block of a 12.8 Tb/s switch's
traffic manager, in ASAP7 at 1.2 GHz. For each packet descriptor it compares
the rank's quantile among the last 1,024 ranks of its egress port with the
cumulative free capacity of the port's eight strict-priority queues, and
answers with a queue or a drop, one decision per cycle in each of eight
pipes. The top level `kurtatsch` holds the descriptor distributor, the
configuration ring master, the IEEE 1149.1 TAP and reset and test control,
and places the hardened partition `kurtatsch_pipe` eight times in one row of
a 6.4:1 strip. The design is specified in `doc/` (Design Specification,
Interface Specification, Integration Notes, Design Review).

![Routed partition](runs/kurtatsch_pipe_final.png)

The picture shows the routed partition: the two window register files at
the north corners, the counter register files at the south corners, and
the M5 and M6 grid over the cells.

## Status

Release 1.1 (tag `release-1.1`, commit 3063122) is **signed off** at both
levels. One `make signoff` on a clean clone of that commit, with an empty
build folder, built both levels from RTL to GDS and gave `SIGNOFF PASS
kurtatsch_pipe: 28 passed` and `SIGNOFF PASS kurtatsch: 29 passed`, outline
goals included. The own checks of the same run passed: layout targets,
scan chain checks and shift simulation through every chain, memory BIST
through the TAP (good models pass, the stuck bit is flagged), the
four-state reset check with TCK running and stopped, the flat timing of the
strip in all four modes at SS and FF, and the hand-off sets of both levels.
`signoff run --release` in the same checkout gave `SIGNOFF PASS
kurtatsch_pipe: 29 passed` and `SIGNOFF PASS kurtatsch: 30 passed` (runs/release-1.1.rst).

Release 1.1 differs from release 1.0 (tag `release-1.0`, commit 0223c2b,
runs/release-1.0.rst) in its clocking. The partition clocks its ring
registers from its `ring_clk` pin in every mode and has no ring clock
multiplexer of its own, and the top registers every pipe's BIST status
before it crosses into the TCK domain (commits 0c64914 to f77d863;
runs/boundary-timing.rst, sections 10 and 11). RTL freeze is declared at
commit eab2a4a, and the RTL changed once after it, at commit 0c64914
(runs/rtl-freeze.rst). The commits after 3063122 add the release records,
the integration notes' figures of the release layouts, a probe of the
partition views' parasitics (runs/boundary-timing.rst, section 12), the
pending row of the boundary check and the pictures of the routed release
layouts (`make picture-routed-pipe`, `make LEVEL=kurtatsch
picture-routed-top`). Figures name the run that gave them.
The sign-off figures of release 1.1 are recorded in `runs/signoff.csv`, and
the release notes are in `doc/release-notes.rst`.

The targets of release 1.1 are listed in the following table. A partition
or top sign-off named without a commit is that of the `make signoff` of
commit 3063122.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, partition | 1.0 decisions per cycle | 1.0 | partition bench, run workload |
| Throughput, top | 8.0 decisions per cycle | 8.0 | top bench, run workload |
| Partition cells | about 37,000 | 37,176 synthesized, 40,628 placed | partition sign-off |
| Partition outline | at most 8,570 um2 | 8,506 um2 | partition sign-off |
| Partition timing, four modes | met at SS, TT, FF | setup +37.9 ps, hold +6.9 ps | partition sign-off and release run |
| Partition static drop | 0.4% | 0.32% | partition sign-off |
| Partition DRC, LVS | clean | clean (deck on 36 of 90 windows) | partition sign-off |
| Partition coverage | 90% of lines and branches | 99.5% and 99.0% | partition sign-off |
| Mutants, partition | 85% all, 70% control | 96.7% (29 of 30), 100% (20 of 20) | partition sign-off, runs/mutants.rst |
| Top cells | 30,000 estimated by the requirements; the specification's 68,512, with the pair FIFOs' 18,056 flops | 68,488 synthesized, 83,171 placed | top sign-off, runs/signoff-top.rst, section 5 |
| Top outline | at most 115,200 um2 | 114,499 um2 | top sign-off |
| Top timing, four modes | met at SS, TT, FF | setup met, hold +0.7 ps (capture and shift at FF) | top sign-off and release run |
| Top port skew | 41.65 ps | 16.6 ps func, 32.7 ps capture at SS | top sign-off |
| Top slew, capacitance, fanout | within the limits | 0 pins over | top sign-off |
| Strip timing, flat | met | setup met, hold +0.7 ps at FF (budgets from the top's reference register) | flat timing in `make signoff` |
| Top static drop | 2.0% | 1.65% VSS, 1.22% VDD | top sign-off |
| Top DRC, LVS, routing | clean | clean (deck on 241 of 1,204 windows) | top sign-off |
| Top coverage | 90% of lines and branches | 99.2% and 98.5% | top sign-off |
| Mutants, top | 85% all, 70% control | 93.3% (28 of 30), 90% (18 of 20) | top sign-off, runs/mutants.rst |
| Memory BIST on the netlists | passes good, fails stuck | passes on good models, the stuck bit flagged (pipe 5, macro 2) | `make mbist-sim mbist-sim-stuck` in `make signoff` |
| SLVT share | at most 28% of cells | 7.5% partition, 6.1% top (routed) | layout target checks in `make signoff` |
| Hold buffers | under 7% of cell area | 1.56% partition, 1.90% top | layout target checks in `make signoff` |
| Scan chains | at most 1,000 flops, within 2% | 12 of 486 to 487 (partition), 96 of 731 to 733 (top) | scan chain checks in `make signoff` |
| Partition views against the flat strip | within 10 ps | ring groups within 2.0 ps, status 7.2 ps; `lane_ready` 10.2 ps pessimistic (fails, pending) | `make boundary-timing`, runs/boundary-timing.rst, section 11 |

Timing on paths to and from the register files rests on their typical-only
views with a 10% derate, and is an estimate; so are power and drop.

### Top

The top is an 856.71 x 133.65 um strip: the eight partitions in one row,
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
| Router violations | 0 | flow, `make signoff` on commit 3063122 |
| Layout tool's setup and hold after its repair | 0.0 ps (met), +7.81 ps | same flow |
| Hold buffers | 3,955, 1.90% of the top's cell area | same flow |
| Sign-off verdict | SIGNOFF PASS, 29 checks; 30 with `--release` | top sign-off and release run at 3063122, runs/release-1.1.rst |
| Power | 231.7 mW on the workload at TT (estimate) | top sign-off |

## Closed and open

Closed:

- Specification, interface, integration notes and review table in `doc/`.
- Full-size RTL of both levels, frozen at commit eab2a4a and changed once
  since (commit 0c64914), the reference
  model and a self-checking bench per level (`tb/`), all runs passing on
  RTL and on the synthesized and routed netlists of both levels.
- Constraints in four modes for both levels (`constraints/`), sign-off
  configurations (`signoff/`).
- The flow of both levels from RTL to GDS (`flow/`): synthesis, floorplan,
  power grid, scan swap and stitching, placement, clock trunks, trees and
  tap balance, repair in all four modes, global and detailed routing,
  repair and finishing rounds on extracted wires with incremental routing,
  fill, the GDS merge and the hand-off views (`make LEVEL=... handoff`).
- Whole sign-off runs of both levels by one `make signoff` from a clean
  checkout of commit 3063122 with an empty build folder, with the own
  checks, flat timing and hand-off sets, exit status 0: SIGNOFF PASS for
  the partition (28 checks) and the top (29 checks), outline goals
  included, and `signoff run --release` of both levels in the same
  checkout (runs/release-1.1.rst).
- Flat timing of the strip in all four modes at SS and FF, met with the
  top's budgets counted from its reference register (runs/flat-timing.rst,
  runs/release-1.1.rst).
- Hand-off set of both levels with the scan and BIST results and a checked
  manifest, built by that `make signoff` (runs/handoff.rst); hold buffers
  counted by endpoint group (runs/hold-buffers.rst); integration notes and
  release notes in `doc/`, with the figures of release 1.1.
- Own checks, each seen to fail on bad inputs in `tests/cases/`: layout
  targets (`make check-layout-pipe`, `make check-layout-top`), scan chain
  files and checks (`make scan-chains`), scan shift simulation
  (`make scan-sim`), memory BIST through the TAP on the netlists
  (`make mbist-sim`, `make mbist-sim-stuck`), flat timing of the strip
  (`make flat-timing`), the partition views against the flat strip
  (`make boundary-timing`), flow slack and router faults against the
  pending list (`scripts/ci/slack.tcl`), equivalence of the last netlist to
  the RTL and the four-state reset check.

Open:

- Partition timing views against the flat strip (`make boundary-timing`,
  runs/boundary-timing.rst, listed in `signoff/pending`). On the release
  layouts the views read the ring groups within 2.0 ps and the status
  crossing within 7.2 ps of the flat strip, and the check fails on the
  `lane_ready` outputs, read 10.2 ps pessimistic in setup at SS against its
  limit of 10 ps (decision outputs 9.7 ps). The views are written from the
  layout tool's own extraction of the routed partition, which gives its
  nets 9.0% more capacitance than the sign-off parasitics. Views written
  from the sign-off parasitics read every group of mission mode within
  2.2 ps in a probe on the same layouts, and an OpenROAD extraction of the
  partition's DEF gives the sign-off parasitics' capacitance (section 12).
  Writing the views from that extraction alters the top's flow and needs a
  layout and sign-off run of its own, which was not made.
- Surviving mutants: 1 of the partition's draw (13) and 4 of the top's (5,
  20, 94, 104) survive at the release commit. They are equivalent under
  legal stimulus (runs/mutants.rst).
- The top's hold margin is +0.7 ps at FF in capture and shift mode, and
  +2.0 ps in mission mode. The flat strip reads the same.
- The partitions' registers were clocked about 24 ps ahead of the top's
  reference register at FF on the layouts of release 1.0. A chip timing
  that counts the descriptor inputs from them sees that much less hold
  (Integration Notes, section 10). This was not measured again on the
  release 1.1 layouts.
- The layout tool reads the hold of output ports against the late clock
  arrival of another reference register than sign-off picks, so its hold
  reading there is up to 14 ps pessimistic (runs/timing-correlation.rst).
- CI of commit 3063122 passed in 3,312 s, against the aim of 30 minutes;
  the flows and the scan steps of both levels run one after the other.
  Running the partition's checks beside the top's flow was not done, since
  both makes would check and rewrite the same stage stamps at once.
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

The test command is `make ci`. It runs the function checks with coverage
and mutants at both levels, builds both levels to GDS, runs the early
sign-off of each level on its placed layout, checks slack and router faults
against `signoff/pending`, and runs the layout target checks, the scan
checks and shift simulation of both levels, memory BIST on the routed
netlists, equivalence and the reset check. A whole `signoff run` is not part
of CI; `make signoff` runs both, with `--record`.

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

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

Release 1.0 (tag `release-1.0`, commit 0223c2b) is **signed off** at both
levels. One `make signoff` on a clean clone of that commit, with an empty
build folder, built both levels from RTL to GDS and gave `SIGNOFF PASS
kurtatsch_pipe: 28 passed` and `SIGNOFF PASS kurtatsch: 29 passed`, outline
goals included. The own checks of the same run passed: layout targets,
scan chain checks and shift simulation through every chain, memory BIST
through the TAP (good models pass, the stuck bit is flagged), the
four-state reset check with TCK running and stopped, the flat timing of the
strip in all four modes at SS and FF, and the hand-off sets of both levels.
`signoff run --release` of the partition in the same checkout gave
`SIGNOFF PASS kurtatsch_pipe: 29 passed`. The top's release run, at
commit 9f805b3 on the same layouts with the top's patience of 5, gave
`SIGNOFF PASS kurtatsch: 30 passed` (runs/release-1.0.rst, section 4).

Main has changed the design since release 1.0. The partition clocks its
ring registers from its `ring_clk` pin in every mode, and the top
registers every pipe's BIST status before it crosses into the TCK domain
(commits 0c64914 to f77d863, taken back by commit 55db95f and applied
again by commit 7a572fb; runs/boundary-timing.rst, sections 10 and 11).
One `make signoff` of commit f77d863, in a clean clone that reused the
build folder of commit c3e2181 with its stages redone where their inputs
changed, gave `SIGNOFF PASS kurtatsch_pipe: 28 passed` and `SIGNOFF PASS
kurtatsch: 29 passed`, outline goals included, and its own checks, the flat
timing of the strip in all four modes and the hand-off sets passed. The
boundary check of its views against the flat strip failed by 0.2 ps on
pessimism alone (see Open). The release runs of these layouts were not
made, so release 1.0 remains the release, and the integration notes give its figures. Main's
figures are in the second table below. The other commits after 0223c2b
add partition views of both ring clockings (commit 11976a1, taken back by
commit 9f805b3), documents, run records, a run of the top testbench
(runs/mutants.rst) and a patience of 5 in the top's sign-off
configuration. RTL freeze is declared at commit eab2a4a, and the RTL changed once after it, at commit 0c64914 (runs/rtl-freeze.rst).
Figures name the run that gave them; the sign-off figures of the
`make signoff` of commit f77d863 are recorded in `runs/signoff.csv`. Release notes are in `doc/release-notes.rst`.

The targets of release 1.0 are listed in the following table. A partition
or top sign-off named without a commit is that of the `make signoff` of
commit 0223c2b.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, partition | 1.0 decisions per cycle | 1.0 | partition bench, run workload |
| Throughput, top | 8.0 decisions per cycle | 8.0 | top bench, run workload |
| Partition cells | about 37,000 | 36,891 synthesized, 40,590 placed | partition sign-off |
| Partition outline | at most 8,570 um2 | 8,487 um2 | partition sign-off |
| Partition timing, four modes | met at SS, TT, FF | setup +32.1 ps, hold +8.3 ps | partition sign-off, `make signoff` and release run at 0223c2b |
| Partition static drop | 0.4% | 0.31% | partition sign-off |
| Partition DRC, LVS | clean | clean (deck on 36 of 90 windows) | partition sign-off |
| Partition coverage | 90% of lines and branches | 99.5% and 99.0% | partition sign-off |
| Mutants, partition | 85% all, 70% control | 96.7% (29 of 30), 100% (20 of 20) | partition sign-off at 0223c2b, runs/mutants.rst |
| Top cells | 30,000 estimated by the requirements; the specification's 68,512, with the pair FIFOs' 18,056 flops | 68,512 synthesized, 83,797 placed | top sign-off, runs/signoff-top.rst, section 5 |
| Top outline | at most 115,200 um2 | 114,066 um2 | top sign-off |
| Top timing, four modes | met at SS, TT, FF | setup met, hold +7.5 ps | top sign-off, `make signoff` at 0223c2b; release run at 9f805b3 |
| Top port skew | 41.65 ps | 14.0 ps func, 21.6 ps capture at SS | top sign-off |
| Top slew, capacitance, fanout | within the limits | 0 pins over | top sign-off |
| Strip timing, flat | met | setup met, hold +7.5 ps at FF (budgets from the top's reference register) | flat timing in `make signoff` at 0223c2b, runs/flat-timing.rst, section 6 |
| Top static drop | 2.0% | 1.44% VDD and VSS | top sign-off |
| Top DRC, LVS, routing | clean | clean (deck on 241 of 1,204 windows) | top sign-off |
| Top coverage | 90% of lines and branches | 99.2% and 98.5% | top sign-off |
| Mutants, top | 85% all, 70% control | 93.3% (28 of 30), 85% (17 of 20); 90% (18 of 20) with the testbench of e356e1a | top sign-off at 0223c2b; mutant draw at e356e1a, runs/mutants.rst |
| Memory BIST on the netlists | passes good, fails stuck | passes on good models, the stuck bit flagged (pipe 5, macro 2) | `make mbist-sim mbist-sim-stuck` in `make signoff` |
| SLVT share | at most 28% of cells | 2.6% partition, 5.4% top (routed) | layout target checks in `make signoff` |
| Hold buffers | under 7% of cell area | 1.88% partition, 2.31% top (2,557 of the top's 4,812 at the lane FIFOs) | layout target checks in `make signoff`, runs/hold-buffers.rst |
| Scan chains | at most 1,000 flops, within 2% | 12 of 486 to 487 (partition), 96 of 731 to 733 (top) | runs/scan-chains.rst |

The figures of main, from the `make signoff` of commit f77d863
(runs/boundary-timing.rst, section 11), are listed in the following table.

| Target | Specification | Measured |
|---|---|---|
| Partition cells | about 37,000 | 37,176 synthesized |
| Partition outline | at most 8,570 um2 | 8,506 um2 |
| Partition timing, four modes | met at SS, TT, FF | setup +37.9 ps, hold +6.9 ps |
| Partition static drop | 0.4% | 0.32% |
| Top cells | the specification's 68,512 | 68,488 synthesized |
| Top outline | at most 115,200 um2 | 114,499 um2 |
| Top timing, four modes | met at SS, TT, FF | setup met, hold +0.7 ps |
| Strip timing, flat | met | setup met, hold +0.7 ps at FF |
| Top static drop | 2.0% | 1.65% |
| Power | none | 231.7 mW on the workload at TT (estimate) |
| Hold buffers | under 7% of cell area | 1.56% partition, 1.90% top |
| SLVT share | at most 28% of cells | 7.5% partition, 6.1% top |
| Partition views against the flat strip | within 10 ps | ring groups within 2.0 ps, status 7.2 ps; `lane_ready` 10.2 ps pessimistic (fails) |

Timing on paths to and from the register files rests on their typical-only
views with a 10% derate, and is an estimate; so are power and drop.

### Top

The top is an 853.47 x 133.65 um strip: the eight partitions in one row,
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
tables alone, as sign-off does, and reads the 20 worst endpoints of every
mode within 0.7 ps of sign-off (runs/timing-correlation.rst).

The figures of the routed top are listed in the following table.

| Figure | Measured | Run |
|---|---|---|
| Router violations | 0 | flow, `make signoff` on commit 0223c2b |
| Layout tool's setup and hold after its repair | 0.0 ps (met), +7.45 ps | same flow |
| Hold buffers | 4,812, 2.31% of the top's cell area | same flow |
| Sign-off verdict | SIGNOFF PASS, 29 checks; 30 with `--release` | top sign-off at 0223c2b; release run at 9f805b3 on the same layouts, runs/release-1.0.rst |
| Power | 233.1 mW on the workload at TT (estimate) | top sign-off |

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
  checkout of commit 0223c2b, with the own checks, flat timing and hand-off
  sets, exit status 0: SIGNOFF PASS for the partition (28 checks) and the
  top (29 checks), outline goals included, and `signoff run --release` of
  the partition in the same checkout: 29 checks passed. The top's release
  run passed with 30 checks at commit 9f805b3 on the same layouts
  (runs/release-1.0.rst, section 4).
- Flat timing of the strip in all four modes at SS and FF, met with the
  top's budgets counted from its reference register (runs/flat-timing.rst).
- Hand-off set of both levels with the scan and BIST results and a checked
  manifest, built by that `make signoff` (runs/handoff.rst); hold buffers counted by endpoint group
  (runs/hold-buffers.rst); integration notes and release notes in `doc/`.
- Own checks, each seen to fail on bad inputs in `tests/cases/`: layout
  targets (`make check-layout-pipe`, `make check-layout-top`), scan chain
  files and checks (`make scan-chains`), scan shift simulation
  (`make scan-sim`), memory BIST through the TAP on the netlists
  (`make mbist-sim`, `make mbist-sim-stuck`), flat timing of the strip
  (`make flat-timing`), flow slack and router faults against the pending
  list (`scripts/ci/slack.tcl`), equivalence of the last netlist to the
  RTL and the four-state reset check.

Open:

- Surviving mutants: 1 of the partition's and 5 of the top's draw survive
  at the release commit. The benches specify and check the BIST run length
  to the edge and plant read faults in the register file models, which
  caught five former survivors. A run of the top testbench added after the
  release (commit e356e1a) starts BIST with a counter snapshot open in each
  pipe and catches top 100. The other five are equivalent under legal
  stimulus (runs/mutants.rst).
- Partition timing views against the flat strip (`make boundary-timing`,
  runs/boundary-timing.rst). At release 1.0 the views read the test-mode
  ring paths up to 62.9 ps (setup) and 23.1 ps (hold) optimistic, because
  the partition clocked its ring registers through its own ring clock
  multiplexer, and the status crossing 92.8 ps pessimistic. Three forms of
  views did not pass the top's sign-off (sections 6 to 8). Main changes
  the RTL instead (sections 10 and 11): the partition clocks its ring
  registers from its `ring_clk` pin in every mode, and the top registers
  every pipe's BIST status before the crossing. The first layouts of that
  change missed hold flat by 20.5 ps on the register bridges in the test
  modes, because the top's ring trunk reaches the `ring_clk` pins about
  60 ps after its core trunk reaches `core_clk`; the partition now times
  the bridge with that lag, and its static `test_mode` nets get a slew
  repair. On the layouts of commit f77d863 the views read the ring groups
  within 2.0 ps and the status within 7.2 ps of the flat strip, and the
  check fails on the `lane_ready` outputs alone, read 10.2 ps pessimistic
  against its limit of 10 ps, because a view's output arcs lose the
  reconvergence credit of the shared core trunk.
- The release runs (`signoff run --release`) of main's layouts were not
  made, so release 1.0 stays the release. The integration notes and the
  README's first targets table give its figures.
- The partitions' registers are clocked about 24 ps ahead of the top's
  reference register at FF. A chip timing that counts the descriptor inputs
  from them sees that much less hold (Integration Notes, section 10). A flow
  hold margin of 30 ps on those inputs cost their setup at SS and was
  dropped (runs/flat-timing.rst, section 6).
- The layout tool reads the hold of output ports against the late clock
  arrival of another reference register than sign-off picks, so its hold
  reading there is up to 14 ps pessimistic (runs/timing-correlation.rst).
- CI runs the testbench steps beside the layout steps since commit
  d69fb0f. CI of commit ed5385c passed in 3,276 s on the present machine,
  against the aim of 30 minutes; the flows and the scan steps of both
  levels run one after the other. Running the partition's checks beside
  the top's flow was not done, since both makes would check and rewrite
  the same stage stamps at once.
- The top's release run passed at commit 9f805b3 on the release layouts,
  not at commit 0223c2b itself; the RTL, constraints and flow of the two
  commits are the same (runs/release-1.0.rst, section 4).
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

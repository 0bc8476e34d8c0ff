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

The design is **not signed off**. The partition `kurtatsch_pipe` passes a
whole `signoff run` (SIGNOFF PASS, 28 checks, on the flow of commit
c703ac4). The top `kurtatsch` is routed to GDS in a first pass, with
misses in its clock trees that are listed below and in `signoff/pending`.
RTL freeze is not declared: the top's test clock trees still call for a
change. Figures name the run that gave them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, partition | 1.0 decisions per cycle | 1.0 | partition bench, run workload |
| Throughput, top | 8.0 decisions per cycle | 8.0 | top bench, run workload |
| Partition cells | about 37,000 | 36,891 synthesized, 43,731 placed | partition sign-off, runs/signoff-partition.rst |
| Partition timing, four modes | met at SS, TT, FF | setup +46.7 ps, hold +12.6 ps | partition sign-off |
| Partition utilization | 62% at the start | 62.0%, 74.2% routed | runs/layout-targets.rst, partition sign-off |
| Partition static drop | 0.4% | 0.30% | partition sign-off |
| Partition DRC, LVS | clean | clean (deck on 36 of 90 windows) | partition sign-off |
| Partition coverage | 90% of lines and branches | 99.5% and 99.0% | partition sign-off |
| Mutants, partition | 85% all, 70% control | 90%, 95% | partition sign-off |
| Mutants, top | 85% all, 70% control | 27 of 30, 16 of 20 | runs of the top bench's mutants, `--only mutants` |
| SLVT share | at most 28% of cells | 18.0% (partition, routed) | runs/layout-targets.rst |
| Hold buffers | under 7% of cell area | 4.42% partition; top see below | runs/layout-targets.rst |
| Scan chains | at most 1,000 flops, within 2% | 12 of 486 to 487 (partition), 96 of 731 to 733 (top) | runs/scan-chains.rst |
| Memory BIST on the netlists | passes good, fails stuck | passes, stuck bit flagged in its own fail bit | runs/mbist-netlist.rst |
| Top timing, four modes | met | missed, see the top section below | top sign-off |

Timing on paths to and from the register files rests on their typical-only
views with a 10% derate, and is an estimate; so are power and drop.

### Top

The top was routed to GDS in a first pass (`make LEVEL=kurtatsch gds` on
the flow of commit fec5991, with the partition's views from its signed-off
layout) and judged by a whole `signoff run signoff/kurtatsch.toml`, whose
figures below were read from its log before it had finished: the clocks,
sdc, constrained, exceptions, levels and goals checks were still running
and are not reported here. The
repair stage stopped on its former bound of 12% hold buffers after saving
its layout, so the fill stage and the GDS merge of that layout were run by
hand; the bound is 15% since, and `make` runs through. Its
core clock is carried by an own balanced trunk (runs/top-clock-trunk.rst),
since the tree builder alone left 700 ps of skew. The figures are listed
in the following table.

| Figure | Measured | Run |
|---|---|---|
| Top cells, own | 48,457 synthesized, 29,693 hold buffers added | flow, `make LEVEL=kurtatsch gds` |
| Die | 853.47 x 133.65 um, partitions 94.39 x 89.91 um | flow floorplan |
| Router violations | 0 | flow, repair rounds on the routed top |
| Setup, func at SS | -67 ps (284 endpoints, occ_data into u_pipe7) | top sign-off |
| Hold, shift | -917 ps at SS (scan_en at the ring master's scan enables) | top sign-off |
| Capture mode | setup -461 ps, hold -856 ps, output setup -727 ps | top sign-off |
| Slew | test_mode to the partitions, 4.5 ns against 0.316 ns | top sign-off |
| Hold buffers | 12.2% of the top's cell area, against 7% | flow, runs/layout-targets.rst check |
| LVS, DRC, routing, power, static drop, gate simulation, mutants, coverage | pass (DRC deck on 241 of 1,204 windows) | top sign-off |
| Scan chains | 96 chains of 731 to 733 flops, shift passes on the routed netlists | `make ci-scan-top` |
| Memory BIST | passes on the routed netlists, stuck bit flagged | `make ci-mbist` |

The layout tool read the routed top's setup as -536 ps against sign-off's
-67 ps, because its repairs aim at a margin over the sign-off reading.

## Closed and open

Closed:

- Specification, interface, integration notes and review table in `doc/`.
- Full-size RTL of both levels, the reference model and a self-checking
  bench per level (`tb/`), all runs passing on RTL and, at the partition,
  on the synthesized and routed netlists from random starts.
- Constraints in four modes for both levels (`constraints/`), sign-off
  configurations (`signoff/`).
- The flow of both levels from RTL to GDS (`flow/`): synthesis, floorplan,
  power grid, scan swap and stitching, placement, clock trees, a repair
  stage for the test modes, global and detailed routing, repair rounds on
  extracted wires with incremental routing, fill and the GDS merge.
- The partition's whole sign-off run (runs/signoff-partition.rst).
- Own checks, each seen to fail on bad inputs in `tests/cases/`: layout
  targets (`make check-layout-pipe`, `make check-layout-top`), scan chain
  files and checks (`make scan-chains`), scan shift simulation
  (`make scan-sim`), memory BIST through the TAP on the netlists
  (`make mbist-sim`, `make mbist-sim-stuck`), flat timing of the strip
  (`make flat-timing`), flow slack and router faults against the pending
  list (`scripts/ci/slack.tcl`), equivalence of the last netlist to the
  RTL and the four-state reset check.

Open (each sign-off miss is listed in `signoff/pending`):

- The top's test clock trees. The ring and TCK trees behind the test
  multiplexers at the west end are left to the tree builder and clock the
  ring registers about 900 ps after the core registers in capture and
  shift modes. The flow therefore repairs only mission and BIST modes at
  the top, and capture and shift miss (`kurtatsch:slack`). A trunk for
  them, fed from the core trunk's root in test mode, is the next change.
- Top setup in mission and BIST modes (-67 ps at SS) and the top's hold
  buffers (12.2% against 7%): hold repair pads shared lane bus nets ahead of
  the pair FIFO entries, which costs setup.
- `test_mode` to the partitions has no buffer tree (`kurtatsch:electrical`).
- Scan stitching at the top puts a lockup latch behind the first stage of
  a BIST status synchronizer (`kurtatsch:crossings`); the scan_in hops into
  the partition chains and the rewired partition scan pins are now listed
  in the top's configuration (`kurtatsch:crossings`, `kurtatsch:equiv`,
  `kurtatsch:rtl`), which a new run has to confirm.
- Flat timing of the strip has run only against the top after its clock
  tree with placement parasitics (runs/flat-timing.rst), not against the
  routed top: one full run takes about 90 minutes.
- The own layout target check fails on the top's hold buffers and is held
  out of CI; `make signoff` runs it.
- RTL freeze is not declared, since the top's test clock trees and
  `test_mode` distribution may still change the top's RTL.
- The DRC deck of the sign-off command runs on a sample of windows.

## Building and testing

The project needs the installed tools listed in `tools/README.rst` (which
tool runs each step) and the sign-off command `signoff`. Results go to
`build/`.

| Command | Result |
|---|---|
| `make ci` | the continuous integration checks, closing with a count (`.ci/run` calls it) |
| `make route-pipe` | the partition from RTL to GDS |
| `make LEVEL=kurtatsch gds` | the partition's views, then the top from RTL to GDS |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the own checks |
| `make check-layout-pipe CHECK_STAGE=final` | layout targets of a routed level (`-top` for the top) |
| `make LEVEL=... SCAN_STAGE=final scan-chains scan-sim` | chain file, chain checks and shift simulation |
| `make mbist-sim mbist-sim-stuck` | memory BIST through the TAP on the routed netlists |
| `make flat-timing` | the strip flat, after both sign-off runs |
| `make equiv-pipe`, `make equiv-top` | last netlist of a level against the RTL |
| `make xcheck-pipe`, `make xcheck-top` | four-state reset check |

The test command is `make ci`. It runs the function checks with coverage
and mutants at both levels, builds both levels to GDS, checks their slack
and router faults against `signoff/pending`, and runs the partition's
layout target check, the scan checks and shift simulation of both levels,
memory BIST on the routed netlists, equivalence and the reset check.
The top's layout target check is held out of CI because of its open hold
buffer miss. A whole `signoff run` is not part of CI; `make signoff` runs both.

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

# Kurtatsch-TM

Kurtatsch-TM is the rank-to-queue admission block of a 12.8 Tb/s switch's
traffic manager, in ASAP7 at 1.2 GHz. For each packet descriptor it compares
the rank's quantile among the last 1,024 ranks of its egress port with the
cumulative free capacity of the port's eight strict-priority queues, and
answers with a queue or a drop, one decision per cycle in each of eight
pipes. The top level `kurtatsch` holds the descriptor distributor, the
configuration ring master, the IEEE 1149.1 TAP and reset and test control,
and places the hardened partition `kurtatsch_pipe` eight times in one row of
a 7:1 strip. The design is specified in `doc/` (Design Specification,
Interface Specification, Integration Notes, Design Review).

![Placed top level](runs/kurtatsch_place.png)

The picture shows the placed top level: the eight partitions along the south
edge, the distributor in the spine along the north edge and the west end.

## Status

The design is **not signed off**. It is at full size, synthesized and placed
at both levels, with a first clock tree and global route of the partition.
Nothing is routed in detail yet, so no whole sign-off run has been made.
Figures below come from commit 0d658ae (CI run of that commit in a clean clone: 14 passed, 0 failed, 22 minutes) unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, partition | 1.0 decisions per cycle | 1.0 | partition bench, run workload |
| Throughput, top | 8.0 decisions per cycle | 8.0 | top bench, run workload |
| Decision latency | 7 cycles from the input register | 7 | partition bench, every run |
| Partition cells | about 37,000 (64 bins) | 36,895 synthesized | `make LEVEL=kurtatsch_pipe synth` |
| Top cells | 30,000 estimate (corrected to 45,000 to 55,000) | 48,457 own synthesized | `make LEVEL=kurtatsch synth` |
| Setup at SS, partition | 0 ps | +39.0 ps placed, ideal clocks | `make place-pipe` |
| Setup at SS, partition | 0 ps | +5.0 ps at global route (estimate) | runs/partition-cts-groute.rst, commit 7cf666b |
| Hold, partition | 0 ps | +6.1 ps at global route (estimate) | runs/partition-cts-groute.rst |
| Setup at SS, top | 0 ps | 0 (met) ps placed, ideal clocks | `make LEVEL=kurtatsch place` |
| Starting utilization, partition | 62% | 62.0% | `make check-floorplan` |
| Channels between partitions | at most 12 um | 10.3 um | top floorplan |
| Scan chains | within 2% in a partition, at most 1,000 flops | 12 chains of 485 to 486 flops per partition; 96 top chains | `make check-floorplan` |
| SLVT share | at most 28% of cells | 14.8% after placement (partition) | partition place |
| Hold buffers | under 7% of cell area | 2.69% at global route (partition) | runs/partition-cts-groute.rst |
| Timing in four modes | met | func only so far; capture and bist miss | runs/partition-cts-groute.rst |
| Static IR drop | 0.4% partition, 2.0% top | not run | |
| DRC, LVS, antennas | clean | not run | |
| Memory BIST on the routed netlist | passes | not run (passes in RTL benches) | |

Timing figures rest on the macros' typical-only views and are estimates.

## Closed and open

Closed at this commit:

- Specification, interface, integration notes and review table in `doc/`.
- Full-size RTL of both levels, the reference model and a self-checking
  bench per level (`tb/`), all runs passing on RTL.
- Constraints in four modes for both levels (`constraints/`), sign-off
  configurations (`signoff/`), early sign-off runs at both levels.
- Synthesis, floorplan, power grid, scan swap and stitching and placement
  at both levels; clock tree and global routing of the partition.
- Own checks: floorplan and scan targets, slack against the pending list,
  equivalence of the last netlist to the RTL, four-state reset check.

Open (each miss is listed in `signoff/pending`):

- Detailed routing, GDS and every sign-off check that needs a layout
  (timing with extracted parasitics in four modes, power, IR drop, DRC, LVS,
  antennas) at both levels; no whole `signoff run` has been made.
- Capture and BIST modes: the partition's ring-stop logic misses 833 ps in
  capture and the byte counter macro's pins miss in BIST (estimates from
  runs/partition-cts-groute.rst); the top's partition-to-partition ring
  hops miss by up to 25 ps in capture. The flow repairs mission mode only.
- Top bench mutants: 19 of 30 caught over all modules against 85%
  (`kurtatsch:mutants:all` in `signoff/pending`). The partition bench
  catches 27 of 30 and 19 of 20.
- Coverage is not yet in CI (it joins at RTL freeze).
- The floorplan and scan check covers the partition only. The top's
  planned items (eight partitions, M7 signals, M9 grid, chains through the
  partitions) are not checked by a script yet.
- Gate-level simulation from random starts is expected to fail: the
  reference model expects no decision at the first edge that samples core
  reset low, where the partition may still give one.
- The netlist MBIST simulation through the TAP, the scan shift simulation
  and flat timing of the strip are not written yet.

## Building and testing

The project needs the installed tools listed in `tools/README.rst` (which
tool runs each step) and the sign-off command `signoff`. Results go to
`build/`.

| Command | Result |
|---|---|
| `make ci` | the continuous integration checks, closing with a count (`.ci/run` calls it) |
| `make place-pipe` | partition synthesis, floorplan, scan and placement |
| `make groute-pipe` | partition clock tree and global route |
| `make LEVEL=kurtatsch place` | partition views, top synthesis, floorplan, scan and placement |
| `make check-floorplan` | floorplan and scan targets of a placed level |
| `make equiv-pipe`, `make equiv-top` | last netlist of a level against the RTL |
| `make xcheck-pipe`, `make xcheck-top` | four-state reset check |
| `signoff run signoff/kurtatsch_pipe.toml` | sign-off of the partition (then `signoff/kurtatsch.toml`) |

The test command is `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | package, shared wrappers, partition and top RTL |
| `tb/` | reference model, benches, macro models, four-state benches |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree and routing scripts |
| `tools/` | tool commands, synthesis script, hooks and tool notes |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | macro power views, bump list, CI and own checks |
| `doc/` | specification documents |
| `runs/` | run table and records |

# Springbok-DENC

Springbok-DENC is the eight-lane distributed dictionary encoder of a scale-out analytics accelerator. Each lane takes one 64-bit column value per cycle and returns, in arrival order, a 13-bit dictionary code with first-occurrence and overflow flags. One hardened shard partition, `denc_shard`, is placed eight times under the top level `springbok_denc`, which holds the request and reply crossbars and an APB register file. The block is implemented on ASAP7 at 1.0 GHz with 32 `fakeram_256x64` macros, four in each partition, one way each.

![springbok_denc routed, with its eight partitions](runs/springbok_denc_final.png)

## Status

The design is **not signed off**. `make signoff` has been run from a clean checkout of commit 56fb0d6 (runs/rebuild-1.rst): both levels were built to GDS by make, every own check ran on the final databases, and the sign-off command ran in full at both levels in both modes at SS, TT and FF, with `--record`. Every miss is a row in signoff/pending with its figure and cause. The checks of `make test` pass in CI on a clean clone of this landing.

- Partition `denc_shard`: 23 checks pass, among them gate-level simulation, equivalence, crossings, LVS by metal tracing, mutants (90%) and coverage (100%). Four stay open: setup misses by 26.3 ps at SS on the PMT's merge compare, 18 pins are over the slew limit and 60 ports have no buffer, static IR drop is 7.07% against 1%, and the deck finds 70 markers of M6.W.2.
- Top `springbok_denc`: routed by make with no router violations, its GDS holding the partition's. 23 checks pass, among them gate-level simulation, LVS by metal tracing, IR drop (1.39%), equivalence, crossings, mutants (100%), coverage and the goals. The verdict was FAIL only because the gate-level simulation's pending row no longer matched a miss, and the row is removed. Open: setup misses by 23.6 ps at SS on the reply paths out of the partitions, hold by 7.4 ps at SS at scan_in[5] and by 2.8 ps at FF, 21 pins over the slew limit and 71 ports with no buffer, one port register 61.2 ps from the mean clock arrival and 40 clock pins over the slew limit at TT, 841 markers of M6.W.2 in the sampled windows, and levels, since the partition is not signed off.

RTL freeze: the RTL was frozen at commit 153f680. One change has been made since, at 56fb0d6, which arms the partition's simulation invariants at its first reset, because the top's gate-level simulation failed on them (runs/signoff-top-1.rst). It sits inside `ifndef SYNTHESIS` and adds no logic (the partition synthesized to 22,929 cells, against 22,931 before), and gate-level simulation now passes at the top. Any further RTL change needs a reason from a report, a review or a failing test, given in its commit message.

Changes after the clean rebuild, tried only to global route or the clock tree on cached databases (runs/trials-3.rst), are in the flow of commit 5c93bd7 and later, and no routed database has been built with them yet:
- The partition's grid has M8 straps 0.6 um wide at 5.4 um, M5 straps at 2.7 um and stacks from the macros' M5 straps to M8. The 1.6 um M8 straps made every via stack's M6 pad 1.6 um tall, the cause of every M6.W.2 marker at both levels. The estimated drop of the partition falls from 5.45% to 0.75% with it. The top's M8 straps take the same size.
- Every port is buffered at placement, and slew is repaired with a 15% margin, at about 6 ps of setup at global route.
- The top's reply registers (`u_reply_xbar/lrsp_*`), where every failing top endpoint lies, get their clock through two delay buffers a leaf group. The paths out of them have over 321 ps to spare.

Open items besides the sign-off misses:
- The partition's setup miss is a logic-depth problem: the path from the hash register through the PMT's merge compare and bypass match into the ROB's code register has seven gates of 60 to 110 ps. Repair with a margin and a tighter mapping target did not move it. It needs an RTL change, which the freeze allows with this report as its reason.
- The top's insertion delay is 447 to 543 ps at SS, over the plan's 350 ps target, and its registers spread 95.9 ps against 80, because the partitions' trunk from the south-edge clock port cannot reach them sooner and the register tree is held back to match it (review row C1). The reply registers' delay buffers will widen the spread that the own check reads.
- The top's mutant run passes. At the default seed every mutant is caught or proved equivalent. At `--seed 2` one survives: a stuck claimed-way bit in partition 0, which changes no port, because ways fill in order and the drain stall writes way 0 before any read can see way 1 in the insert buffer. The check treats the macros' read data as free, so its proof stays undecided. No port-level test can catch it, and it stays listed.
- The routed ECO stage (`make eco-route-shard`) routes the whole partition again and converges, but is not taken by the final stage (runs/eco-2.rst).
- The top's own logic is 23,231 cells against an estimate of 14,000. The locked partition limit sets `cells` to 46,000, twice the specification's estimate of 23,000, so its size check is looser than the specification's figure (own pending row `partition_cells_limit`).

Figures come from the clean rebuild of commit 56fb0d6 (runs/rebuild-1.rst) and from the sign-off command's and the own checks' runs on it, unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition, routed | 1.0 GHz at SS, 5% OCV | WNS -26.3 ps, TNS -2,956 ps at SS (226 of 7,983 endpoints); +79.8 ps at TT (estimate, typical-only macro views) | runs/rebuild-1.rst |
| Hold, partition, routed | slack not negative at SS and FF | +19.8 ps SS, +5.1 ps FF | runs/rebuild-1.rst |
| Core clock, top, routed | 1.0 GHz at SS, 5% OCV | WNS -23.6 ps, TNS -525.5 ps at SS (69 of 9,710 endpoints; partitions by their Liberty views) | runs/rebuild-1.rst |
| Hold, top, routed | slack not negative at SS and FF | -7.4 ps SS (scan_in[5]), -2.8 ps FF (4 endpoints) | runs/rebuild-1.rst |
| Flat timing across the hierarchy | setup and hold met at SS and FF, both modes | setup -30.4 ps at SS in func (-26.3 ps inside the partition); hold -28.1 ps SS, -6.3 ps FF, from scan_in[5]; shift setup passes | `make check-flat-timing`, runs/rebuild-1.rst |
| Hit keys per cycle | at least 8 | 8.000 | bench `test=workload` |
| Miss keys per cycle | at least 4 | 4.778 | bench `test=workload` |
| Hit latency | at most 7 cycles | 7 | bench `test=latency` |
| Miss latency | at most 18 cycles | 17 | bench `test=latency` |
| Partition size | about 23,000 cells | 22,929 cells synthesized (`CACHE_DEPTH` 12), 26,853 placed and routed | runs/synth-depth.rst, runs/rebuild-1.rst |
| Top size | about 14,000 cells (ceiling 28,000) | 23,231 cells synthesized, 29,970 routed; 244,794 standard cells flat | runs/synth-depth.rst, `make check-vt` |
| Partition utilization | 53% at the floorplan | 53.0% at the floorplan, 57.5% routed | `make check-floorplan CHECK_STAGE=final` |
| SLVT share | at most 25% of cells | 1.1% partition, 1.7% top, 1.1% flat | `make check-vt`, runs/rebuild-1.rst |
| Partition outline | rectangle at most 2:1 | 97.0 by 122.9 um die (1.27:1) | `make check-floorplan CHECK_STAGE=final` |
| Top outline | about 1.4:1, channels at most 12 um | 438.9 by 321.0 um (1.37:1), channels 11.9 um, spine 60.2 um | `make check-floorplan CHECK_STAGE=final` |
| Clock tree, partition | skew at most 80 ps, insertion at most 350 ps at SS | skew 51.1 ps, insertion 218.5 to 269.6 ps | `make check-clock-tree`, runs/rebuild-1.rst |
| Clock tree, top | skew at most 80 ps, insertion at most 350 ps, partitions within 50 ps | skew 95.9 ps and insertion 446.9 to 542.8 ps (both open); partitions 4.4 to 22.4 ps off | `make check-clock-tree`, runs/rebuild-1.rst |
| Scan chains | every chain shifts | partition 2 chains (1,931 and 1,930 flops); top 17 chains, 34,950 flops with the partitions | `make check-scan-shard check-scan-top` |
| Four-state reset | no control output unknown after reset | 0 unknown samples | `make check-xstate` |
| Static IR drop | 1% partition, 2% top | 7.07% partition (open; 0.75% estimated for the grid of 5c93bd7, runs/trials-3.rst); 1.39% top | runs/rebuild-1.rst |
| DRC and LVS | no class beyond a stock block's | partition: 70 markers of M6.W.2 (open), LVS passes by metal tracing; top: 841 markers of M6.W.2 in 291 of 1,452 windows (open; the grid of 5c93bd7 leaves no M6 pad taller than 640 nm), LVS passes by metal tracing | runs/rebuild-1.rst |
| Coverage | 90% of lines and branches | 100% lines, 99.2% branches at the top; 100% and 100% in the partition | CI, runs/rebuild-1.rst |
| Withdrawn macro | no netlist contains `fakeram_256x128` | none in the synthesized, scan and final netlists of both levels | `make check-withdrawn` |

## Using it

The tools that the project needs are on the PATH of the implementation machine: the sign-off command `signoff`, Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and rumur (Debian package `rumur`, for `make model` only). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` and copied, without the withdrawn `fakeram_256x128`, to build/kit by `make kit`, which every flow step depends on.

| Command | What it does |
|---|---|
| `make test` | The CI checks: the hash model, the four-state reset run with its bad inputs, `signoff run --only lock,design,bench,coverage` at both levels (mutants at the top), the partition through global placement, `signoff run --early` at both levels, the floorplan and scan check, and the withdrawn-macro check. About 20 minutes. |
| `make place-shard`, `make place-top` | Synthesis, scan, floorplan, power grid and placement of one level. |
| `make model` | The two Murphi models of the protocols (outside CI). |
| `make gds-shard`, `make gds-top` | A level through the clock tree, global and detailed routing, fill, extraction and GDS. The top takes the routed partition's LEF and Liberty views (`make abstract-shard`, one corner a session) and its GDS. |
| `make eco-route-shard` | The routed ECO stage on the partition: repair on the extracted database, then the whole partition routed again (not taken by the final stage). |
| `make signoff` | Both levels to GDS (under `make -j3` the partition's sign-off run starts beside the top's flow), then every own check on the final databases (floorplan and scan targets, withdrawn macro, scan shift of every chain, four-state reset run, flat timing at SS and FF in both modes, SLVT share, clock skew, insertion and balance, each check's bad inputs), then `signoff run --record` at each level. It runs every check and fails at the end if any failed. From a clean checkout with `make -j3 THREADS=12 SIGNOFF_JOBS=6 signoff` it took 4 h 40 min (runs/rebuild-1.rst). |

The databases of this landing were built with `THREADS=12`, and a run repeats exactly only at the same thread count. `build/` holds every generated file. Make it a link to a cache folder before a long run if the checkout is on a small disk.

## Protocol models

Two Murphi models check the plan's protocols and are run by `make model` with rumur on four threads, each run under five minutes. `model/denc_messages.m` covers the requests, refusals, credits, replies and clears between two lanes and one shard, with three keys in one set of two ways, two PMT and three ROB entries, one credit and one reply slot. It checks that each key has one first occurrence, on the lane that claimed the way, that codes and overflow are correct, that results return in order, and deadlock freedom, and in a second pass at two ROB entries that every accepted key can retire. `model/denc_pipeline.m` covers one shard's table pipeline cycle by cycle at the full queue depths of six, with one set of four ways, together with one lane's cache, PMT and same-cycle reply bypass. It checks that ways are claimed once and in order, that the memory is never read and written in one cycle, that at most two inserts are unwritten during a compare, that the reply queue never overflows and that cache fills are unique. The models leave out the ingress registers and the lane stop threshold, arbiter fairness, a second table set and the table sweep. Each run also checks that its model fails on a known fault. The two counterexamples that the models found (the clear drain and the cache victim pointer) are settled in the plan.

## Documents

- doc/plan.rst: the implementation plan (function, pipeline, sizes, resets, clocks, floorplan, power).
- doc/interface.rst: ports, registers, crossings and the outcome of every collision.
- doc/design_review.rst: the review of the plan and the tests that cover each finding.
- runs/: the run table and a record of each run that decided something.

# Springbok-DENC

Springbok-DENC is the eight-lane distributed dictionary encoder of a scale-out analytics accelerator. Each lane takes one 64-bit column value per cycle and returns, in arrival order, a 13-bit dictionary code with first-occurrence and overflow flags. One hardened shard partition, `denc_shard`, is placed eight times under the top level `springbok_denc`, which holds the request and reply crossbars and an APB register file. The block is implemented on ASAP7 at 1.0 GHz with 32 `fakeram_256x64` macros, four in each partition, one way each.

![denc_shard routed](runs/denc_shard_final.png)

## Status

The design is **not signed off**. The partition `denc_shard` is routed to GDS by make, and a whole `signoff run` of it in both modes at SS, TT and FF leaves five misses, each now a row in signoff/pending (runs/signoff-1.rst): setup misses by 24.5 ps at SS, 24 pins are over the slew limit and 62 ports have no buffer, static IR drop is 7.1% against 1%, the deck finds 71 markers of one M6 width rule, and no run is recorded yet. Every other check passes, among them gate-level simulation, equivalence, crossings, LVS by metal tracing, mutants (90%) and coverage (100% of lines and branches). The top `springbok_denc` is placed with the routed partition's views, and its clock tree is the work in progress (runs/cts-top-1.rst). It has no routed database, GDS or sign-off run yet, so its layout, timing and deck checks stay open in signoff/pending. `make signoff` has not yet been run from a clean checkout.

RTL freeze: the RTL is frozen at commit 153f680, the last commit that changed rtl/, and every database of this landing was built from it. From here an RTL change needs a reason from a report, a review or a failing test, given in its commit message.

Open items besides the sign-off misses:
- The routed ECO stage (`make eco-route-shard`, flow/lib/eco_route.tcl) repaired the partition's timing but its detailed routing did not converge (runs/eco-1.rst), so the final database does not take it yet.
- The top's clock tree joined the partitions to first-level tree nets up to 297 um away, and timing after the tree read WNS -364 ps (runs/cts-top-1.rst).
- The top's own logic is 23,231 cells against an estimate of 14,000. The locked partition limit sets `cells` to 46,000, twice the specification's estimate of 23,000, so its size check is looser than the specification's figure (own pending row `partition_cells_limit`).
- Assertions in rtl/denc_rob.sv, rtl/denc_pmt.sv and rtl/denc_shard_table.sv are gated by the reset pin only, so an RTL simulation that starts from random register values can fire them before reset has acted. Gate-level simulation is not affected, since synthesis drops them.

Figures come from the partition's databases built with the flow of commit a4187c0 (placement and clock tree as of commits 2fa9981 and a3f7919), and from the sign-off command's runs on them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition, routed | 1.0 GHz at SS, 5% OCV | WNS -24.5 ps, TNS -632.8 ps at SS; +76.2 ps at TT (estimate, typical-only macro views) | runs/signoff-1.rst |
| Hold, partition, routed | slack not negative at SS and FF | +14.3 ps SS, +4.3 ps FF | runs/signoff-1.rst |
| Core clock, top | 1.0 GHz at SS | placed WNS +0.4 ps (ideal clocks); after the tree -364 ps, not closed | runs/cts-top-1.rst |
| Hit keys per cycle | at least 8 | 8.000 | bench `test=workload` |
| Miss keys per cycle | at least 4 | 4.778 | bench `test=workload` |
| Hit latency | at most 7 cycles | 7 | bench `test=latency` |
| Miss latency | at most 18 cycles | 17 | bench `test=latency` |
| Partition size | about 23,000 cells | 22,931 cells synthesized (`CACHE_DEPTH` 12), 26,894 placed | runs/synth-depth.rst, runs/signoff-1.rst |
| Top size | about 14,000 cells (ceiling 28,000) | 23,231 cells synthesized, over the estimate | runs/synth-depth.rst |
| Partition utilization | 53% at the floorplan | 53.0% at the floorplan, 57.5% routed | runs/place-2.rst, runs/signoff-1.rst |
| SLVT share | at most 25% of cells | 1.5% in the routed partition | runs/route-2.rst |
| Partition outline | rectangle at most 2:1 | 97.0 by 122.9 um die (1.27:1) | runs/signoff-1.rst |
| Top outline | about 1.4:1, channels at most 12 um | 438.9 by 321.0 um (1.37:1), channels 11.9 um | runs/place-2.rst |
| Clock tree, partition | skew at most 80 ps, insertion at most 350 ps at SS | skew 45.4 ps, mean arrival 219 ps at SS | runs/signoff-1.rst |
| Static IR drop | 1% partition, 2% top | 7.09% partition (open); top not run | runs/signoff-1.rst |
| DRC and LVS | no class beyond a stock block's | partition: 71 markers of M6.W.2 (open), LVS passes by metal tracing; top not run | runs/signoff-1.rst |
| Coverage | 90% of lines and branches | 100% lines, 99.2% branches at the top; 100% and 100% in the partition | CI |
| Withdrawn macro | no netlist contains `fakeram_256x128` | none in the synthesized netlists | `make check-withdrawn` |

## Using it

The tools that the project needs are on the PATH of the implementation machine: the sign-off command `signoff`, Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and rumur (Debian package `rumur`, for `make model` only). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` and copied, without the withdrawn `fakeram_256x128`, to build/kit by `make kit`, which every flow step depends on.

| Command | What it does |
|---|---|
| `make test` | The CI checks: the hash model, `signoff run --only lock,design,bench,coverage` at both levels (mutants at the top), the partition through global placement, `signoff run --early` at both levels, the floorplan and scan check, and the withdrawn-macro check. About 20 minutes. |
| `make place-shard`, `make place-top` | Synthesis, scan, floorplan, power grid and placement of one level. |
| `make model` | The two Murphi models of the protocols (outside CI). |
| `make gds-shard`, `make gds-top` | A level through the clock tree, global and detailed routing, fill, extraction and GDS. The top takes the routed partition's LEF and Liberty views (`make abstract-shard`, one corner a session) and its GDS. |
| `make eco-route-shard` | The routed ECO stage on the partition (not yet taken by the final stage). |
| `make signoff` | Both levels to GDS, the floorplan and withdrawn-macro checks on the final databases, and the sign-off command on each level. It has not been run from a clean checkout yet, and it stops today where the top's flow stops. |

`build/` holds every generated file. Make it a link to a cache folder before a long run if the checkout is on a small disk.

## Protocol models

Two Murphi models check the plan's protocols and are run by `make model` with rumur on four threads, each run under five minutes. `model/denc_messages.m` covers the requests, refusals, credits, replies and clears between two lanes and one shard, with three keys in one set of two ways, two PMT and three ROB entries, one credit and one reply slot. It checks that each key has one first occurrence, on the lane that claimed the way, that codes and overflow are correct, that results return in order, and deadlock freedom, and in a second pass at two ROB entries that every accepted key can retire. `model/denc_pipeline.m` covers one shard's table pipeline cycle by cycle at the full queue depths of six, with one set of four ways, together with one lane's cache, PMT and same-cycle reply bypass. It checks that ways are claimed once and in order, that the memory is never read and written in one cycle, that at most two inserts are unwritten during a compare, that the reply queue never overflows and that cache fills are unique. The models leave out the ingress registers and the lane stop threshold, arbiter fairness, a second table set and the table sweep. Each run also checks that its model fails on a known fault. The two counterexamples that the models found (the clear drain and the cache victim pointer) are settled in the plan.

## Documents

- doc/plan.rst: the implementation plan (function, pipeline, sizes, resets, clocks, floorplan, power).
- doc/interface.rst: ports, registers, crossings and the outcome of every collision.
- doc/design_review.rst: the review of the plan and the tests that cover each finding.
- runs/: the run table and a record of each run that decided something.

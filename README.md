# Springbok-DENC

Springbok-DENC is the eight-lane distributed dictionary encoder of a scale-out analytics accelerator. Each lane takes one 64-bit column value per cycle and returns, in arrival order, a 13-bit dictionary code with first-occurrence and overflow flags. One hardened shard partition, `denc_shard`, is placed eight times under the top level `springbok_denc`, which holds the request and reply crossbars and an APB register file. The block is implemented on ASAP7 at 1.0 GHz with 32 `fakeram_256x64` macros, four in each partition, one way each.

![springbok_denc after placement](runs/springbok_denc_place.png)

## Status

The design is **not signed off**. RTL, testbench, constraints and the flow through placement exist for both levels, and the partition also has a clock tree and a global route (runs/route-1.rst: no overflow, WNS -22.0 ps at SS, hold met at SS and FF). Detailed routing, GDS, the top's clock tree and a full `signoff run` are not done yet, so every layout, timing and deck check of the sign-off command stands open in signoff/pending with its reason. RTL freeze is not declared.

Open items besides the layout: coverage is not measured yet, and three mutants survive (27 of 30 caught, bar 26, in a CI run of commit a3f7919): a stuck bit in the cache fill search, the PMT free count, and the same-cycle bypass on lane 7. The top's own logic is 23,231 cells against an estimate of 14,000. The locked partition limit sets `cells` to 46,000, twice the specification's estimate of 23,000, so its size check is looser than the specification's figure; the project's own count (runs/synth-depth.rst) holds the partition near 23,000. Flow figures come from commit 2fa9981 (runs/place-2.rst) and bench figures from the sign-off command's bench run at the same RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition after the clock tree | 1.0 GHz at SS, 5% OCV | WNS -22.0 ps at global route (estimate) | runs/route-1.rst |
| Core clock | 1.0 GHz at SS, 5% OCV | placed WNS +0.8 ps partition, +9.5 ps top (ideal clocks, before the clock tree; estimate, since the macro views are typical only) | runs/place-2.rst |
| Hit keys per cycle | at least 8 | 8.000 | bench `test=workload` |
| Miss keys per cycle | at least 4 | 4.777 | bench `test=workload` |
| Hit latency | at most 7 cycles | 7 | bench `test=latency` |
| Miss latency | at most 18 cycles | 17 | bench `test=latency` |
| Partition size | about 23,000 cells | 22,931 cells synthesized (`CACHE_DEPTH` 12) | runs/synth-depth.rst |
| Top size | about 14,000 cells (ceiling 28,000) | 23,231 cells synthesized, over the estimate | runs/synth-depth.rst |
| Partition utilization | 53% at the floorplan | 53.0% at the floorplan, 55.5% after placement | runs/place-2.rst |
| SLVT share | at most 25% of cells | 0.1% partition, 0.0% top | runs/place-2.rst |
| Partition outline | rectangle at most 2:1 | 97.0 by 122.9 um die (1.27:1) | runs/place-2.rst |
| Top outline | about 1.4:1, channels at most 12 um | 438.9 by 321.0 um (1.37:1), channels 11.9 um | runs/place-2.rst |
| Setup and hold at SS and FF, both modes, routed | slack not negative | not run (no routed database) | |
| Static IR drop | 1% partition, 2% top | not run | |
| DRC and LVS | no class beyond a stock block's | not run | |
| Withdrawn macro | no netlist contains `fakeram_256x128` | none in the synthesized netlists | `make check-withdrawn` |

## Using it

The tools that the project needs are on the PATH of the implementation machine: the sign-off command `signoff`, Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and rumur (Debian package `rumur`, for `make model` only). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` and copied, without the withdrawn `fakeram_256x128`, to build/kit by `make kit`, which every flow step depends on.

| Command | What it does |
|---|---|
| `make test` | The CI checks: the hash model, `signoff run --only lock,design,bench` at both levels, the partition through global placement, `signoff run --early` at both levels, the floorplan and scan check, and the withdrawn-macro check. About 20 minutes. |
| `make place-shard`, `make place-top` | Synthesis, scan, floorplan, power grid and placement of one level. |
| `make model` | The two Murphi models of the protocols (outside CI). |
| `make signoff` | Every level from a clean checkout to placement and the sign-off command on it. The partition's clock tree and global route are `make cts-shard grt-shard`; its detailed route and GDS targets (`route-shard`, `final-shard`, `gds-shard`) are written and have not been run. |

`build/` holds every generated file. Make it a link to a cache folder before a long run if the checkout is on a small disk.

## Protocol models

Two Murphi models check the plan's protocols and are run by `make model` with rumur on four threads, each run under five minutes. `model/denc_messages.m` covers the requests, refusals, credits, replies and clears between two lanes and one shard, with three keys in one set of two ways, two PMT and three ROB entries, one credit and one reply slot. It checks that each key has one first occurrence, on the lane that claimed the way, that codes and overflow are correct, that results return in order, and deadlock freedom, and in a second pass at two ROB entries that every accepted key can retire. `model/denc_pipeline.m` covers one shard's table pipeline cycle by cycle at the full queue depths of six, with one set of four ways, together with one lane's cache, PMT and same-cycle reply bypass. It checks that ways are claimed once and in order, that the memory is never read and written in one cycle, that at most two inserts are unwritten during a compare, that the reply queue never overflows and that cache fills are unique. The models leave out the ingress registers and the lane stop threshold, arbiter fairness, a second table set and the table sweep. Each run also checks that its model fails on a known fault. The two counterexamples that the models found (the clear drain and the cache victim pointer) are settled in the plan.

## Documents

- doc/plan.rst: the implementation plan (function, pipeline, sizes, resets, clocks, floorplan, power).
- doc/interface.rst: ports, registers, crossings and the outcome of every collision.
- doc/design_review.rst: the review of the plan and the tests that cover each finding.
- runs/: the run table and a record of each run that decided something.

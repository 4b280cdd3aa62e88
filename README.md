# Springbok-DENC

Springbok-DENC is the eight-lane distributed dictionary encoder of a scale-out analytics accelerator. Each lane takes one 64-bit column value per cycle and returns, in arrival order, a 13-bit dictionary code with first-occurrence and overflow flags. One hardened shard partition, `denc_shard`, is placed eight times under the top level `springbok_denc`, which holds the request and reply crossbars and an APB register file. The block is implemented on ASAP7 at 1.0 GHz with 32 `fakeram_256x64` macros, four in each partition, one way each.

![springbok_denc routed, with its eight partitions (route-top-3)](runs/springbok_denc_final.png)

## Status

The design is **not signed off**. Three builds stand behind the figures below:

- **rebuild-1** (runs/rebuild-1.rst): `make signoff` from a clean checkout of commit 56fb0d6, both levels to GDS, every own check and the sign-off command in full at both levels with `--record`.
- **route-4** (runs/route-4.rst): the partition of this landing, built by make in a working build (not a clean checkout) with 8 threads, its final stage from the routed database because its routed ECO did not finish. The sign-off command ran on it in full (without `--record`).
- **route-top-3** (runs/route-top-3.rst): the top of this landing on route-4's views, built by make in a working build with 10 threads and routed with no router violation. The sign-off command ran only its timing groups on it.

The routed ECO stage fails on this partition (see Open), so a clean `make signoff` of this landing would stop there. The next steps are that stage's markers and the `key_ready` skew group, then the clean rebuild. `make test` passed on a clean clone of commit a2ed24c with an empty HOME (6 of 6, 8 minutes).

Changes since rebuild-1 (RTL changes each with its reason in the commit message, review rows P1, P2, T1 and G1 in doc/design_review.rst):
- The ROB takes the search result into a write register and writes the entry one edge later, with no change of latency. The lane paths through the PMT merge compare, rebuild-1's partition miss, pass.
- The reply queue's next state is computed for both outcomes from registered state and the pop, which depends on the other partitions' heads, selects one in `denc_late_select`, a module that synthesis keeps whole. The shard table is proven equivalent to that of commit ac4e545 (runs/route-4.rst).
- Clock gates are `denc_clock_gate` instances in the RTL (`ICGx1_ASAP7_75t_R`, SE on `scan_en`), five in the partition, and synthesis infers none. The reply head's gate drives its 22 registers itself (sized to `ICGx4_ASAP7_75t_L` by the clock script), so they stand about 20 ps after the mean rather than 53 ps.
- The top's reply crossbar holds one arbiter copy that gives each lane its winners. The top synthesizes to 16,933 cells (23,231 before).
- The partition's budget for the other partitions' reply heads is 560 ps, what the top presents (implementation plan, section Port budgets).
- The partition's grid has 0.6 um M8 straps, M5 to M8 stacks over the macros and M5 straps at 5.4 um; every port is buffered; slew is repaired with a 15% margin. The clock tree and global route repair setup to 15 ps at the partition and 10 ps at the top.
- The top's egress registers stand at their code pins, each top chain ends on a top register near its `scan_out` pin, far pclk registers get a leaf buffer of their own, and the `key_ready` registers form a second skew group of 25 ps (implementation plan, sections Clocks and modes, Clock trees and Floorplan).
- The final stage takes the routed ECO's database.
- The partition's views and the hand-off models read the SPEF after the SDC, so that the SDC's port loads stay out of their arcs, and the views check compares them without derates at the pin's own capacitance plus the load.

Open (every miss is a row in signoff/pending):
- Partition setup misses by 2.4 ps at SS on 3 of 8,027 endpoints (TNS 5.7 ps), the PMT's request issue from the refusal register (route-4, the sign-off command's figure). The routed ECO took it to +7.2 ps with three resized cells in a run that then stalled at 133 router markers (runs/route-4.rst).
- The routed ECO stage fails on route-4's partition: 133 router markers stay even through the router's full schedule of 64 iterations, cause not found. On route-top-3 it ran clean (setup +5.4 ps, hold +43.1 ps at SS and +10.9 ps at FF, slew pins 48 to 1, by its own extraction); the final stage and the sign-off command have not run on that database.
- Top, route-top-3 with the sign-off command's timing groups only (slack, clocks, electrical): setup (+3.4 ps) and hold (+0.03 ps at FF) pass by the partitions' views. The `key_ready` register of lane 0 stands 56.1 ps after the mean (limit 50), because the `key_ready` skew group delays every such register and this one was not early. 48 pins are over the slew limit at SS (reply crossbar inverters on the spine) and 39 at FF, the class that the routed ECO repaired on rebuild-1's top. The deck, IR drop and the rest of the command have not run on this top, so M6.W.2 and levels stay open from rebuild-1.
- The top misses the plan's 350 ps insertion target by design and is held to its own 550 ps target (implementation plan, section Clock trees).
- Mutant survivors: at `--seed 2` a stuck claimed-way bit in partition 0 survives at the top, since it changes no port (ways fill in order). The partition's mutation run of route-4 lists five survivors, none in the changed code, and each is owed a test (runs/route-4.rst).
- The crossbar's fairness counts grants per lane, so a lane's younger requests can use its grants while an older one is refused: the 96-cycle miss of the workload is one key refused 13 times (doc/latency.rst). The latency bounds hold.
- The hand-off views, the latency report and the figures of the integration notes have not been rebuilt on this landing's databases; they come from rebuild-1.

RTL freeze: the RTL was frozen at commit 153f680. Changes since: 56fb0d6 (simulation invariants armed at the first reset), ec73ea3, 02e227f and 35c0f63 (the RTL changes above). Any further RTL change needs a reason from a report, a review or a failing test, given in its commit message.

Figures come from the run that the table names. Figures through a macro path rest on the typical-only SRAM views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition, routed | 1.0 GHz at SS, 5% OCV | route-4 (sign-off command): WNS -2.4 ps, TNS -5.7 ps at SS (3 of 8,027 endpoints); route-3: -24.7 ps | runs/route-4.rst |
| Hold, partition, routed | slack not negative at SS and FF | route-4: passes in the sign-off command; +19.3 ps SS, +8.2 ps FF in the flow's routed report | runs/route-4.rst |
| Core clock, top, routed | 1.0 GHz at SS, 5% OCV | route-top-3 (the sign-off command's timing groups, partitions by their views): WNS +3.4 ps; rebuild-1: -23.6 ps | runs/route-top-3.rst, runs/rebuild-1.rst |
| Hold, top, routed | slack not negative at SS and FF | route-top-3 (sign-off command, partitions by their views): +0.03 ps at FF, key_data into a lane's entry register; rebuild-1: -7.4 ps SS | runs/route-top-3.rst, runs/rebuild-1.rst |
| Flat timing across the hierarchy | setup and hold met at SS and FF, both modes | rebuild-1: setup -30.4 ps at SS in func; hold -28.1 ps SS from scan_in[5] as the check then counted it (sign-off reads -7.4 ps; the check now takes sign-off's port reference), -6.3 ps FF at a partition output into the request crossbar | `make check-flat-timing`, runs/rebuild-1.rst |
| Hit keys per cycle | at least 8 | 8.000 | bench `test=workload`, route-3 run |
| Miss keys per cycle | at least 4 | 4.778 | bench `test=workload`, route-3 run |
| Hit latency | at most 7 cycles | 7 on every lane | bench `test=latency`, doc/latency.rst |
| Miss latency | at most 18 cycles | 17 on every lane | bench `test=latency`, doc/latency.rst |
| Partition size | about 23,000 cells | 22,570 cells synthesized (`CACHE_DEPTH` 12), 26,696 placed and routed | runs/route-4.rst |
| Top size | about 14,000 cells (planned size corrected to about 17,000, doc/plan.rst) | 16,933 cells synthesized | doc/plan.rst, section Top-level units |
| Partition utilization | 53% at the floorplan | 52.9% at the floorplan, 57.4% routed | runs/route-4.rst |
| SLVT share | at most 25% of cells | 2.1% partition at global route (route-4); 0.0% top at global route (route-top-3); 1.1% flat (rebuild-1) | runs/route-4.rst, runs/route-top-3.rst, runs/rebuild-1.rst |
| Partition outline | rectangle at most 2:1, die-area goal 11,795 to 12,035 um2 | 97.1 by 123.1 um die, 11,954 um2 | runs/route-3.rst |
| Top outline | about 1.4:1, channels at most 12 um, die-area goal 139,500 to 142,300 um2 | 438.9 by 321.0 um (1.37:1), 140,904 um2, channels 11.9 um | runs/rebuild-1.rst |
| Clock tree, partition | skew at most 80 ps, insertion at most 350 ps at SS | route-4: every clock item of the sign-off command passes, port registers within 50 ps of the mean | runs/route-4.rst |
| Clock tree, top | skew at most 80 ps, insertion at most 550 ps (the top's own target), partitions within 50 ps | route-top-3 (sign-off command): one port register 56.1 ps after the mean (open), pclk slew passes; rebuild-1 (own check): skew 95.9 ps (open), insertion 446.9 to 542.8 ps | runs/route-top-3.rst, `make check-clock-tree`, runs/rebuild-1.rst |
| Scan chains | every chain shifts | partition 2 chains (1,943 and 1,943 flops in route-3); top 17 chains (rebuild-1) | `make check-floorplan`, `make check-scan-top` |
| Four-state reset | no control output unknown after reset | 0 unknown samples | `make check-xstate` |
| Static IR drop | 1% partition, 2% top, 3% in sum | partition 0.62% VDD, 0.63% VSS (route-4); top 0.98% VDD, 1.39% VSS (rebuild-1); sums 1.60% and 2.02% | runs/route-4.rst, runs/rebuild-1.rst |
| DRC and LVS | no class beyond a stock block's | partition: the deck and LVS pass (route-4); top: 841 markers of M6.W.2 in rebuild-1 (open), the deck not run since | runs/route-4.rst, runs/rebuild-1.rst |
| Coverage | 90% of lines and branches | 100% lines and branches in the partition (route-3); 100% and 99.2% at the top (rebuild-1) | runs/route-3.rst, runs/rebuild-1.rst |
| Withdrawn macro | no netlist contains `fakeram_256x128` | none in the synthesized, scan and final netlists of route-3 and the top's synthesized and scan netlists of route-top-2; none in any netlist of rebuild-1 | `make check-withdrawn` |

## Using it

The tools that the project needs are on the PATH of the implementation machine: the sign-off command `signoff`, Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and rumur (Debian package `rumur`, for `make model` only). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` and copied, without the withdrawn `fakeram_256x128`, to build/kit by `make kit`, which every flow step depends on.

| Command | What it does |
|---|---|
| `make test` | The CI checks: the hash model, the four-state reset run with its bad inputs, `signoff run --only lock,design,bench,coverage` at both levels (mutants at the top), the partition through global placement, `signoff run --early` at both levels, the floorplan and scan check, and the withdrawn-macro check. About 20 minutes. |
| `make place-shard`, `make place-top` | Synthesis, scan, floorplan, power grid and placement of one level. |
| `make model` | The two Murphi models of the protocols (outside CI). |
| `make gds-shard`, `make gds-top` | A level through the clock tree, global and detailed routing, fill, extraction and GDS. The top takes the routed partition's LEF and Liberty views (`make abstract-shard`, one corner a session) and its GDS. |
| `make eco-route-shard`, `make eco-route-top` | The routed ECO stage of one level: repair on extracted parasitics, then every signal net routed again from its global-route guides (those of the changed nets are new), with a record of every change in reports/eco_changes.txt. The final stage takes its database. |
| `make views` | The hand-off views of both levels from the final databases, under build/views: GDS, LEF, netlists with and without physical cells, Liberty and SPEF at SS, TT and FF, the SDC of each mode, and a manifest of checksums, commit and run. `make check-views` compares them with each other and with routed timing; `make check-views-cases` shows it failing on bad inputs. |
| `make latency` | The bench's workload and latency runs on the RTL and on the final netlists, and doc/latency.rst generated from them. |
| `make signoff` | Both levels to GDS (under `make -j3` the partition's sign-off run starts beside the top's flow), then every own check on the final databases (floorplan and scan targets, withdrawn macro, scan shift of every chain, four-state reset run, flat timing at SS and FF in both modes, SLVT share, clock skew, insertion and balance, each check's bad inputs), then `signoff run --record` at each level. It runs every check and fails at the end if any failed. From a clean checkout with `make -j3 THREADS=12 SIGNOFF_JOBS=6 signoff` it took 4 h 40 min (runs/rebuild-1.rst). |

A layout run repeats exactly only at the same thread count, so each level's is pinned in the Makefile (`THREADS_denc_shard` 8, `THREADS_springbok_denc` 10, those of the recorded runs). `THREADS` sets the other tools' threads. `build/` holds every generated file. Make it a link to a cache folder before a long run if the checkout is on a small disk.

## Protocol models

Two Murphi models check the plan's protocols and are run by `make model` with rumur on four threads, each run under five minutes. `model/denc_messages.m` covers the requests, refusals, credits, replies and clears between two lanes and one shard, with three keys in one set of two ways, two PMT and three ROB entries, one credit and one reply slot. It checks that each key has one first occurrence, on the lane that claimed the way, that codes and overflow are correct, that results return in order, and deadlock freedom, and in a second pass at two ROB entries that every accepted key can retire. `model/denc_pipeline.m` covers one shard's table pipeline cycle by cycle at the full queue depths of six, with one set of four ways, together with one lane's cache, PMT and same-cycle reply bypass. It checks that ways are claimed once and in order, that the memory is never read and written in one cycle, that at most two inserts are unwritten during a compare, that the reply queue never overflows and that cache fills are unique. The models leave out the ingress registers and the lane stop threshold, arbiter fairness, a second table set and the table sweep. Each run also checks that its model fails on a known fault. The two counterexamples that the models found (the clear drain and the cache victim pointer) are settled in the plan.

## Documents

- doc/plan.rst: the implementation plan (function, pipeline, sizes, resets, clocks, floorplan, power).
- doc/interface.rst: ports, registers, crossings and the outcome of every collision.
- doc/design_review.rst: the review of the plan and the tests that cover each finding.
- doc/integration.rst: the notes for the chip team (outline, orientations, pins, clocks, budgets, power, scan, open items).
- doc/latency.rst: the latency report, generated by `make latency`.
- runs/: the run table and a record of each run that decided something.

# Springbok-DENC

Springbok-DENC is the eight-lane distributed dictionary encoder of a scale-out analytics accelerator. Each lane takes one 64-bit column value per cycle and returns, in arrival order, a 13-bit dictionary code with first-occurrence and overflow flags. One hardened shard partition, `denc_shard`, is placed eight times under the top level `springbok_denc`, which holds the request and reply crossbars and an APB register file. The block is implemented on ASAP7 at 1.0 GHz with 32 `fakeram_256x64` macros, four in each partition, one way each.

![springbok_denc routed, with its eight partitions (route-top-4)](runs/springbok_denc_final.png)

## Status

The design is **not signed off**. The partition passes the sign-off command; the top does not yet. Three builds stand behind the figures below:

- **rebuild-1** (runs/rebuild-1.rst): `make signoff` from a clean checkout of commit 56fb0d6, both levels to GDS, every own check and the sign-off command in full at both levels with `--record`.
- **route-5** (runs/route-5.rst): the partition of this landing, built by make in a working build (not a clean checkout) with 8 threads at commit 9aa3fac, through the routed ECO, the final stage, its views and GDS. The sign-off command in full with `--record` ends **SIGNOFF PASS denc_shard** (28 items), and every own check of the partition passes.
- **route-top-4** (runs/route-top-4.rst): the top on route-top-3's placement, its clock tree, routes and routed ECO rebuilt in a working build, its final stage with route-5's views. The sign-off command ran in full with `--record`.

No clean `make signoff` has run on this landing. Fixes for the top's open items below are committed but were not run through a top (the scan chain ends, the ECO's setup margin) or ran only in part (the simulation invariants). The next steps are the ECO's reroute at the top (the 12 ps trial left 11 load pins over the slew limit after the full reroute, runs/route-top-4.rst) and then the clean rebuild. `make test` passed on a clean clone of commit 11defdb with an empty HOME (6 of 6, 8 minutes); the commits after it change the README only.

Changes since rebuild-1 (RTL changes each with its reason in the commit message, review rows P1, P2, T1 and G1 in doc/design_review.rst):
- The ROB takes the search result into a write register and writes the entry one edge later, with no change of latency. The lane paths through the PMT merge compare, rebuild-1's partition miss, pass.
- The reply queue's next state is computed for both outcomes from registered state and the pop, which depends on the other partitions' heads, selects one in `denc_late_select`, a module that synthesis keeps whole. The shard table is proven equivalent to that of commit ac4e545 (runs/route-4.rst).
- Clock gates are `denc_clock_gate` instances in the RTL (`ICGx1_ASAP7_75t_R`, SE on `scan_en`), five in the partition, and synthesis infers none. The reply head's gate drives its 22 registers itself (sized to `ICGx4_ASAP7_75t_L` by the clock script), so they stand about 20 ps after the mean rather than 53 ps.
- The top's reply crossbar holds one arbiter copy that gives each lane its winners. The top synthesizes to 16,933 cells (23,231 before).
- The partition's budget for the other partitions' reply heads is 560 ps, what the top presents (implementation plan, section Port budgets).
- The partition's grid has 0.6 um M8 straps, M5 to M8 stacks over the macros and M5 straps at 5.4 um; every port is buffered; slew is repaired with a 15% margin. The clock tree and global route repair setup to 15 ps at the partition and 10 ps at the top.
- The top's egress registers stand at their code pins, each top chain ends on a top register near its `scan_out` pin (and the buffers that fed the port from the partition are removed), far pclk registers get a leaf buffer of their own, and only the early `key_ready` leaves are delayed, by one buffer (implementation plan, sections Clocks and modes, Clock trees and Floorplan).
- The routed ECO routes every signal net again from its guides after its repairs, sizes up the drivers of nets within 10% of the slew limit, and at the top repairs setup to 12 ps. The final stage takes its database.
- The top's clock script moves registers that the tree builder leaves more than 25 ps from the mean arrival onto the nearest ungated leaf at the mean (implementation plan, section Clock trees).
- The partition's invariants (simulation only) arm at the fifth low reset cycle in a row, since from a random start the reset pipeline can pass a short low run ahead of the real reset.
- The bench catches three more mutants (a full request queue held without a pop, the arbiter copies' pointers, the drain stall of a miss after a new key).
- The partition's views and the hand-off models read the SPEF after the SDC, so that the SDC's port loads stay out of their arcs, and the views check compares them without derates at the pin's own capacitance plus the load.

Open (every miss is a row in signoff/pending):
- Top setup misses by 2.9 ps at SS on one endpoint, the request crossbar's arbitration into `sreq_tag` through a buffer of fanout 27, captured 68 ps earlier than launched (route-top-4). The ECO had sized it to +6.9 ps, and the full reroute took 10 ps back; the top's ECO now repairs to 12 ps, which has not yet run to a final stage.
- Top structure: 16 `scan_out` ports have fighting drivers in the final netlist, because buffers that fed each port from its partition stayed after the chain was moved to end on a top flop, driving a net with the port's name. The same cause fails the own scan shift check (chain 0 forks after u_shard0's `scan_out[0]`) and flat timing (20 loaded nets without parasitics). Fixed in the top's chain script (cd2035c), not yet run through a top.
- Top gate-level simulation: every run from a random start failed at 4 ns in a PMT invariant, armed by a short low run of the reset pipeline's random state; with the invariants now armed at five low cycles in a row, the synthesized netlist's runs pass (19 of 24 items). The final netlist's runs still fail (`fill_hash_new` in u_shard7's local cache, from every start), cause not found.
- Top macros: the LEF of `denc_shard` differs from the one that the top was routed with, because route-top-4 was routed on route-4's views and finished with route-5's. A top built by make on the final views does not have this.
- The top's own clock check reads 84.4 ps of skew at SS outside the designed groups (limit 80; 95.9 in rebuild-1); the groups and the partitions' balance pass.
- The top misses the plan's 350 ps insertion target by design and is held to its own 570 ps target (implementation plan, section Clock trees).
- Mutant survivors: two of the partition's (a constant bit of the hash rows and bit 62 of the lane's key register) change only tag bits of every key's hash, which reach no port, so no bench test can catch them; the argument and a yosys proof of the relabelling on `denc_hash` are in runs/route-5.rst, not a proof over the whole block. At `--seed 2` a stuck claimed-way bit in partition 0 survives at the top, since it changes no port (ways fill in order).
- The crossbar's fairness counts grants per lane, so a lane's younger requests can use its grants while an older one is refused: the 96-cycle miss of the workload is one key refused 13 times (doc/latency.rst). The latency bounds hold.
- The hand-off views, the latency report and the figures of the integration notes have not been rebuilt on this landing's databases; they come from rebuild-1.

RTL freeze: the RTL was frozen at commit 153f680. Changes since: 56fb0d6 (simulation invariants armed at the first reset), ec73ea3, 02e227f and 35c0f63 (the RTL changes above), 9b64515 (simulation invariants armed at five low reset cycles in a row, code under `ifndef SYNTHESIS` only). Any further RTL change needs a reason from a report, a review or a failing test, given in its commit message.

Figures come from the run that the table names. Figures through a macro path rest on the typical-only SRAM views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition, routed | 1.0 GHz at SS, 5% OCV | route-5 (sign-off command, SIGNOFF PASS): WNS +4.8 ps at SS; route-4: -2.4 ps | runs/route-5.rst |
| Hold, partition, routed | slack not negative at SS and FF | route-5 (sign-off command): +16.8 ps SS, +7.0 ps FF | runs/route-5.rst |
| Core clock, top, routed | 1.0 GHz at SS, 5% OCV | route-top-4 (sign-off command, partitions by their views): WNS -2.9 ps on 1 endpoint (open); route-top-3: +3.4 ps | runs/route-top-4.rst, runs/route-top-3.rst |
| Hold, top, routed | slack not negative at SS and FF | route-top-4 (sign-off command, partitions by their views): +26.8 ps SS, +10.2 ps FF | runs/route-top-4.rst |
| Flat timing across the hierarchy | setup and hold met at SS and FF, both modes | partition alone (route-5): setup +4.8 ps, hold +16.8 ps SS and +7.0 ps FF, both modes; the top's sessions on route-top-4 stop on 20 nets without parasitics (scan_out naming, open); rebuild-1: setup -30.4 ps at SS | `make check-flat-timing`, runs/route-5.rst, runs/route-top-4.rst |
| Hit keys per cycle | at least 8 | 8.000 | bench `test=workload`, route-3 run |
| Miss keys per cycle | at least 4 | 4.778 | bench `test=workload`, route-3 run |
| Hit latency | at most 7 cycles | 7 on every lane | bench `test=latency`, doc/latency.rst |
| Miss latency | at most 18 cycles | 17 on every lane | bench `test=latency`, doc/latency.rst |
| Partition size | about 23,000 cells | 22,570 cells synthesized (`CACHE_DEPTH` 12), 26,696 placed and routed | runs/route-4.rst |
| Top size | about 14,000 cells (planned size corrected to about 17,000, doc/plan.rst) | 16,933 cells synthesized | doc/plan.rst, section Top-level units |
| Partition utilization | 53% at the floorplan | 52.9% at the floorplan, 57.4% routed | runs/route-4.rst |
| SLVT share | at most 25% of cells | 2.1% partition (route-5); 0.0% top and 1.8% flat (route-top-4), final netlists | `make check-vt`, runs/route-top-4.rst |
| Partition outline | rectangle at most 2:1, die-area goal 11,795 to 12,035 um2 | 97.1 by 123.1 um die, 11,954 um2 | runs/route-3.rst |
| Top outline | about 1.4:1, channels at most 12 um, die-area goal 139,500 to 142,300 um2 | 438.9 by 321.0 um (1.37:1), channels 11.9 um (rebuild-1); 141,280 um2 die area by the sign-off command, goal met (route-top-4) | runs/rebuild-1.rst, runs/route-top-4.rst |
| Clock tree, partition | skew at most 80 ps, insertion at most 350 ps at SS | route-5: every clock item of the sign-off command passes; own check skew 35.7 ps, insertion 220.6 to 256.3 ps at SS | runs/route-5.rst |
| Clock tree, top | skew at most 80 ps, insertion at most 570 ps (the top's own target), partitions within 50 ps | route-top-4: every clock item of the sign-off command passes (port skew 32.2 ps); own check skew 84.4 ps at SS outside the designed groups (open), insertion 458.0 to 542.4 ps, groups and partition balance pass | runs/route-top-4.rst, `make check-clock-tree` |
| Scan chains | every chain shifts | partition 2 chains (1,942 and 1,941 flops, route-5); top 17 chains, chain 0 forks at u_shard0's scan_out[0] in route-top-4 (open, fixed in the chain script, not yet run) | `make check-scan-shard`, `make check-scan-top` |
| Four-state reset | no control output unknown after reset | 0 unknown samples | `make check-xstate` |
| Static IR drop | 1% partition, 2% top, 3% in sum | partition 0.63% on the worse rail (route-5); top 0.98% VDD, 1.39% VSS (rebuild-1), not measured on route-top-4 (its workload fails on the final netlist); sums with rebuild-1's top at most 1.61% and 2.02% | runs/route-5.rst, runs/rebuild-1.rst |
| DRC and LVS | no class beyond a stock block's | the deck and LVS pass at both levels (route-5, route-top-4); M6.W.2 is gone at the top | runs/route-5.rst, runs/route-top-4.rst |
| Coverage | 90% of lines and branches | 100% lines and branches in the partition (route-3); 100% and 99.2% at the top (route-top-4) | runs/route-3.rst, runs/route-top-4.rst |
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

A layout run repeats exactly only at the same thread count, so each level's is pinned in the Makefile (`THREADS_denc_shard` 8, that of the partition's recorded runs, and `THREADS_springbok_denc` 14, since the top's routes take most of a clean build). `THREADS` sets the other tools' threads. `build/` holds every generated file. Make it a link to a cache folder before a long run if the checkout is on a small disk.

## Protocol models

Two Murphi models check the plan's protocols and are run by `make model` with rumur on four threads, each run under five minutes. `model/denc_messages.m` covers the requests, refusals, credits, replies and clears between two lanes and one shard, with three keys in one set of two ways, two PMT and three ROB entries, one credit and one reply slot. It checks that each key has one first occurrence, on the lane that claimed the way, that codes and overflow are correct, that results return in order, and deadlock freedom, and in a second pass at two ROB entries that every accepted key can retire. `model/denc_pipeline.m` covers one shard's table pipeline cycle by cycle at the full queue depths of six, with one set of four ways, together with one lane's cache, PMT and same-cycle reply bypass. It checks that ways are claimed once and in order, that the memory is never read and written in one cycle, that at most two inserts are unwritten during a compare, that the reply queue never overflows and that cache fills are unique. The models leave out the ingress registers and the lane stop threshold, arbiter fairness, a second table set and the table sweep. Each run also checks that its model fails on a known fault. The two counterexamples that the models found (the clear drain and the cache victim pointer) are settled in the plan.

## Documents

- doc/plan.rst: the implementation plan (function, pipeline, sizes, resets, clocks, floorplan, power).
- doc/interface.rst: ports, registers, crossings and the outcome of every collision.
- doc/design_review.rst: the review of the plan and the tests that cover each finding.
- doc/integration.rst: the notes for the chip team (outline, orientations, pins, clocks, budgets, power, scan, open items).
- doc/latency.rst: the latency report, generated by `make latency`.
- runs/: the run table and a record of each run that decided something.

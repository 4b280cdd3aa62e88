# Springbok-DENC

Springbok-DENC is the eight-lane distributed dictionary encoder of a scale-out analytics accelerator. Each lane takes one 64-bit column value per cycle and returns, in arrival order, a 13-bit dictionary code with first-occurrence and overflow flags. One hardened shard partition, `denc_shard`, is placed eight times under the top level `springbok_denc`, which holds the request and reply crossbars and an APB register file. The block is implemented on ASAP7 at 1.0 GHz with 32 `fakeram_256x64` macros, four in each partition, one way each.

![springbok_denc routed, with its eight partitions (rebuild-3, flow/lib/image.tcl)](runs/springbok_denc_final.png)

## Status

The design is **not signed off**. The last clean `make signoff` (rebuild-3) ended with the partition passing and the top missing by one endpoint and two pins, all three left by the routed ECO. The ECO's fix (commit 6ffb183) clears all three on rebuild-3's routed top (eco-3), but has not yet run in a clean build. The figures below come from these builds:

- **rebuild-3** (runs/rebuild-3.rst): `make -j3 SIGNOFF_JOBS=6 signoff` from a clean clone of commit 41e4988. **SIGNOFF PASS denc_shard** (28 items), identical to rebuild-2, and every own check of the partition passes. The top ends **SIGNOFF FAIL springbok_denc** (27 passed; failed: slack, electrical): setup -3.8 ps at SS in func on one endpoint, and two partition inputs over the views' 80 ps slew limit; the deck, IR drop, power, levels and die-area goals pass; its own checks pass except flat timing (-2.6 ps on the same path). The top's clock check passes (partitions within 1.7 ps of the top's register mean), and flat timing across every partition boundary passes with +32.7 ps.
- **eco-3** (runs/eco-3.rst): rebuild-3's routed top and partition, taken through the routed ECO of commit 6ffb183 (at 14 threads, and alike at 6), the final stage, the sign-off command and the top's own timing and clock checks, outside make. Setup +42.6 ps at SS, hold +33.0 ps at SS and +14.2 ps at FF, every slew within the limit (worst 79.45 ps against 80), and flat timing passes at SS and FF in both modes (partition boundaries +33.1 ps); in a clone whose pending rows for the top's slack and electrical items were removed, the sign-off command ends **SIGNOFF PASS springbok_denc** (29 passed, the deck, IR drop, levels and die-area goals included). It is not a clean build: the partition and the top's stages up to detailed routing are rebuild-3's.
- **route-top-5** (runs/route-top-5.rst): the top of commit cfa0d2d in a working build, **SIGNOFF PASS springbok_denc** (29 items), with flat timing across the partitions at -17.7 ps. Its figures stand below where rebuild-3 has none to replace them.
- **rebuild-2** (runs/rebuild-2.rst): the partition of commit cfa0d2d from a clean clone, which rebuild-3 repeated exactly.

The partition boundary miss of route-top-5 is closed: the partitions' views leave out the input slew and the derates inside, so their inputs now carry an 80 ps slew limit and the top's repairs time them with 80 ps of setup uncertainty at the partitions' clock pins (implementation plan, section Port budgets). The three misses of rebuild-3 came from the routed ECO. With the parasitics read from the extracted SPEF its repairs had no estimator (EST-0027), and the kit's Liberty has no wire load model, so a net that they created had no wire in their eyes: the slew buffer that they put on `key_valid[7]`'s long wire was a BUFx2, which gave 110 ps of slew once routed, and two buffered nets stayed over their limit. The top's ECO now sets the estimator's source to placement after reading the SPEF, so that new and changed nets get Steiner estimates while the others stay extracted (commit 6ffb183). On rebuild-3's routed top that one round ended at +14.6 ps with the flow's margins (-22.6 ps before), and put a BUFx16f on that wire. The ECO also runs a second round on the extracted wires when a round leaves a miss (commit cf95cc7); eco-3 did not need it. The partition keeps its unestimated repairs, whose record ends clean after one round. A clean build of 0fd888d was started from a fresh clone and stopped in the top's global placement, once eco-3 had shown the fix; that partition repeated rebuild-3's exactly (the same ECO figures, an identical SS view). The next step is a clean `make -j3 signoff` of the current commit, about five hours. `make test` passed with an empty HOME on clean clones of commit 2588252 (6 of 6, 15.5 minutes beside the sign-off runs) and of commit 3c3d36e (6 of 6, 9 minutes), after which only this sentence changes.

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
- Each data input of the partition's timing views carries an 80 ps slew limit, which the top's repairs and the sign-off command hold; in route-top-5 the top had delivered up to 408 ps there, unchecked. The top's place and repair stages time the partitions' inputs with 80 ps of setup uncertainty at their clock pins, for the sharp input edge and missing derates of the views (implementation plan, section Port budgets). The final stage and the sign-off command read the SDC alone.
- The routed ECO repairs in a second round on the extracted wires when its first round leaves a setup, hold, slew or load miss.
- The top's routed ECO estimates the nets that its repairs create or change (Steiner trees), and keeps the extracted values of the others.
- The partition's invariants (simulation only) arm at the fifth low reset cycle in a row, since from a random start the reset pipeline can pass a short low run ahead of the real reset.
- The bench catches three more mutants (a full request queue held without a pop, the arbiter copies' pointers, the drain stall of a miss after a new key).
- The partition's views and the hand-off models read the SPEF after the SDC, so that the SDC's port loads stay out of their arcs, and the views check compares them without derates at the pin's own capacitance plus the load.

Open (every miss is a row in signoff/pending):
- The top's setup (-3.8 ps at SS in func, one endpoint) and slew (partition 1's `key_data[32]` and `key_data[43]` at 101.0 and 92.1 ps against 80) in rebuild-3, and flat timing on the same path (-2.6 ps), all left by the routed ECO. The fixed ECO passes all three on rebuild-3's routed top (eco-3), not yet in a clean build. In eco-3 the slew at partition 1's `key_data[29]` passes by 0.55 ps, behind a BUFx24 that the ECO cannot size further; another route can put it over.
- The top misses the plan's 350 ps insertion target by design and is held to its own 570 ps target (implementation plan, section Clock trees).
- Mutant survivors: two of the partition's (a constant bit of the hash rows and bit 62 of the lane's key register) change only tag bits of every key's hash, which reach no port, so no bench test can catch them; the argument and a yosys proof of the relabelling on `denc_hash` are in runs/route-5.rst, not a proof over the whole block. At `--seed 2` a stuck claimed-way bit in partition 0 survives at the top, since it changes no port (ways fill in order).
- The crossbar's fairness counts grants per lane, so a lane's younger requests can use its grants while an older one is refused: the 96-cycle miss of the workload is one key refused 13 times (doc/latency.rst). The latency bounds hold.
- The hand-off views and the latency report in doc/ come from rebuild-1 and have not been rebuilt in a clean build since. `make views`, `make check-views`, `make check-views-cases` and `make latency` ran on route-top-5's databases in a working build this session (every view check passed, every latency run ended BENCH PASS with the same edges on the RTL and the gate-level netlists); their output was not committed. The integration notes give rebuild-2's and route-top-5's figures, the layout figures by `make integration-figures` on their final databases.

RTL freeze: the RTL was frozen at commit 153f680. Changes since: 56fb0d6 (simulation invariants armed at the first reset), ec73ea3, 02e227f and 35c0f63 (the RTL changes above), 9b64515 (simulation invariants armed at five low reset cycles in a row, code under `ifndef SYNTHESIS` only). Any further RTL change needs a reason from a report, a review or a failing test, given in its commit message.

Figures come from the run that the table names. Figures through a macro path rest on the typical-only SRAM views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition, routed | 1.0 GHz at SS, 5% OCV | rebuild-3 and rebuild-2 (clean clones, sign-off command, SIGNOFF PASS): WNS +4.8 ps at SS; -2.4 ps before the routed ECO | runs/rebuild-3.rst, runs/rebuild-2.rst |
| Hold, partition, routed | slack not negative at SS and FF | rebuild-2 (sign-off command): +16.8 ps SS, +7.0 ps FF | runs/rebuild-2.rst |
| Core clock, top, routed | 1.0 GHz at SS, 5% OCV | rebuild-3 (clean clone, sign-off command, partitions by their views): WNS -3.8 ps at SS, one endpoint (open); eco-3 (rebuild-3's routed top through the fixed ECO, sign-off command): +42.6 ps; route-top-5 (working build): +19.5 ps | runs/rebuild-3.rst, runs/eco-3.rst, runs/route-top-5.rst |
| Hold, top, routed | slack not negative at SS and FF | rebuild-3 (final stage, partitions by their views): +35.9 ps SS, +15.8 ps FF | runs/rebuild-3.rst |
| Flat timing across the hierarchy | setup and hold met at SS and FF, both modes | partition alone (rebuild-3): setup +4.8 ps, hold +16.8 ps SS and +7.0 ps FF, both modes; top with every partition (rebuild-3): setup -2.6 ps at SS in func on one top input path (open), every partition boundary +32.7 ps; SS shift and FF pass (hold +22.1 ps SS, +8.3 ps FF); eco-3: passes at SS and FF in both modes, boundaries +33.1 ps, hold +20.5 ps SS and +7.8 ps FF | `make check-flat-timing`, runs/rebuild-3.rst, runs/eco-3.rst |
| Hit keys per cycle | at least 8 | 8.000 | bench `test=workload`, route-3 run |
| Miss keys per cycle | at least 4 | 4.778 | bench `test=workload`, route-3 run |
| Hit latency | at most 7 cycles | 7 on every lane | bench `test=latency`, doc/latency.rst |
| Miss latency | at most 18 cycles | 17 on every lane | bench `test=latency`, doc/latency.rst |
| Partition size | about 23,000 cells | 22,570 cells synthesized (`CACHE_DEPTH` 12), 26,696 placed and routed | runs/route-4.rst |
| Top size | about 14,000 cells (planned size corrected to about 17,000, doc/plan.rst) | 16,933 cells synthesized | doc/plan.rst, section Top-level units |
| Partition utilization | 53% at the floorplan | 52.9% at the floorplan, 57.4% routed | runs/route-4.rst |
| SLVT share | at most 25% of cells | 2.1% partition; 0.2% top and 1.8% flat (rebuild-3), final netlists | `make check-vt`, runs/rebuild-3.rst |
| Partition outline | rectangle at most 2:1, die-area goal 11,795 to 12,035 um2 | 97.1 by 123.1 um die, 11,954 um2 | runs/route-3.rst |
| Top outline | about 1.4:1, channels at most 12 um, die-area goal 139,500 to 142,300 um2 | 439.3 by 321.6 um (1.37:1), widest channel 11.8 um, 141,280 um2 die area by the sign-off command, goal met (route-top-5) | runs/route-top-5.rst, `make integration-figures` |
| Clock tree, partition | skew at most 80 ps, insertion at most 350 ps at SS | rebuild-2: every clock item of the sign-off command passes; own check skew 35.7 ps, insertion 220.6 to 256.3 ps at SS | runs/rebuild-2.rst |
| Clock tree, top | skew at most 80 ps, insertion at most 570 ps (the top's own target), partitions within 50 ps | rebuild-3: own check skew 57.3 ps at SS outside the designed groups, insertion 447.5 to 504.8 ps, both groups pass, partitions -1.7 to +1.2 ps from the top's register mean; route-top-5: every clock item of the sign-off command passes (port skew 42.2 ps) | runs/rebuild-3.rst, runs/route-top-5.rst, `make check-clock-tree` |
| Scan chains | every chain shifts | partition 2 chains (1,942 and 1,941 flops, rebuild-2); top 17 chains of 50 to 2,333 flops, 34,958 in all (route-top-5) | `make check-scan-shard`, `make check-scan-top` |
| Four-state reset | no control output unknown after reset | 0 unknown samples | `make check-xstate` |
| Static IR drop | 1% partition, 2% top, 3% in sum | partition 0.62% VDD and 0.63% VSS (rebuild-2); top 0.71% VDD and 1.02% VSS (route-top-5); sums 1.33% and 1.65% | runs/rebuild-2.rst, runs/route-top-5.rst |
| DRC and LVS | no class beyond a stock block's | the deck and LVS pass at both levels (rebuild-2, route-top-5; at the top the deck reads 291 of 1,452 windows, drawn by its seed) | runs/rebuild-2.rst, runs/route-top-5.rst |
| Coverage | 90% of lines and branches | 100% lines and branches in the partition (rebuild-2); 100% and 99.2% at the top (route-top-5) | runs/route-top-5.rst |
| Withdrawn macro | no netlist contains `fakeram_256x128` | none in any netlist of rebuild-3 (both levels) | `make check-withdrawn`, runs/rebuild-3.rst |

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
| `make signoff` | Both levels to GDS (under `make -j3` the partition's sign-off run starts beside the top's flow), then every own check on the final databases (floorplan and scan targets, withdrawn macro, scan shift of every chain, four-state reset run, flat timing at SS and FF in both modes, SLVT share, clock skew, insertion and balance, each check's bad inputs), then `signoff run --record` at each level. It runs every check and fails at the end if any failed. From a clean checkout with `make -j3 SIGNOFF_JOBS=6 signoff` (rebuild-3) the partition reached its GDS in 1 h 40 min and the top in 4 h 5 min, the own checks ended 5 h 5 min after the start, and the top's sign-off run, whose deck is the longest item, ended after 1 h 22 min, 5 h 27 min from the start (runs/rebuild-3.rst). The sign-off runs now take 12 jobs unless `SIGNOFF_JOBS` says otherwise. A second routed ECO round, when the first leaves a miss, adds about an hour at the top. |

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

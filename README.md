# Springbok-DENC

Springbok-DENC is the eight-lane distributed dictionary encoder of a scale-out analytics accelerator. Each lane takes one 64-bit column value per cycle and returns, in arrival order, a 13-bit dictionary code with first-occurrence and overflow flags. One hardened shard partition, `denc_shard`, is placed eight times under the top level `springbok_denc`, which holds the request and reply crossbars and an APB register file. The block is implemented on ASAP7 at 1.0 GHz with 32 `fakeram_256x64` macros, four in each partition, one way each.

![springbok_denc routed, with its eight partitions (release 1.0, flow/lib/image.tcl)](runs/springbok_denc_final.png)

## Status

**Release 1.0 is commit 621642c, and it is signed off and released at both levels.** Its figures come from one clean build of that commit (runs/release-1.0.rst): `make -j3 signoff` in a fresh clone with an empty build folder, which ended with **SIGNOFF PASS denc_shard** (28 passed) and **SIGNOFF PASS springbok_denc** (29 passed; the deck, IR drop, levels and die-area goals included) and every own check passing, then `make views`, `make check-views` (pass), `make check-views-cases` (a miss on each bad view), `make integration-figures` and `make latency` in the same clone. signoff/pending is empty. Commits after 621642c change only the records, this README and the documents in doc/; their figures come from that run. On the same build the release bars passed at both levels: `signoff run --release` ended SIGNOFF PASS denc_shard (29 passed) and SIGNOFF PASS springbok_denc (30 passed, `record` and `lock` included). The release notes are doc/release-1.0.rst.

The build took 4 h 45 min to the top's sign-off verdict: the partition reached its GDS in 1 h 47 min, the top in 4 h 8 min, and the top's sign-off run, at 12 jobs, took 37 minutes. The top's routed ECO, whose repairs now estimate the nets that they create or change (commit 6ffb183), ended clean in one round: setup from +4.2 to +11.5 ps with the flow's margins, hold at FF from +2.8 to +18.6 ps, 12 slew misses to none. The one close margin is the slew at partition 1's `key_data[29]`, 79.45 ps against the views' 80 ps at SS, driven by a BUFx24 that the ECO cannot size further; another route can put it over (section Open).

Release 1.1 is in progress and not signed off. It is a functional ECO of the request crossbar on release 1.0's routed top: a refused request is granted at its shard before any later request of its lane (implementation plan, section Refused requests). Its RTL and testbench changes are patches in eco/ that make applies to a copy, so release 1.0 still builds unchanged. The patched sources pass the ECO configuration's `lock`, `design`, `bench`, `mutants` and `coverage` (the workload's miss phase 4.604 keys per cycle and a longest wait of 83 cycles, against release 1.0's 4.778 and 96), an order monitor on the partitions' ports passes on them and fails on release 1.0's RTL (`make check-eco1-order`, `make check-eco1-order-cases`, about 10 minutes each on a loaded machine and so not in `make test`; the mutant builds of the sign-off command cannot bind it, so it runs outside it), the message model holds the waiting rule, and the change's review is in doc/design_review.rst (E1 to E6). The ECO stage (`make eco1`, scripts/eco.mk) passed `equiv`, `frozen` and the scan check before routing in its first iteration (runs/eco1-1.rst). It places the new cells with a site of padding, gives the new flops `scan_en` buffers of their own and repairs at global route in rounds (runs/eco1-3.rst); since commit 5ab6532 it routes the whole top again from its guides, as release 1.0's own ECO does. That route converges: in a clean build (clean-1.1, runs/eco1-4.rst) it ended without violations after 1 h 48 min, and in run 9 after 3 h 6 min on a loaded machine. The extracted wires then read far worse than the global-route estimate: -102.7 ps of setup at SS and 51 slew misses in clean-1.1, where its global-route rounds had ended at -18.0 ps with none, and -77.4 ps with 44 misses in run 9 after -0.3 ps. The worst paths run through release nets that took the patch's loads and are now routed anew, and through the `scan_en` tree. The final stage then repairs and routes the whole top once more, about two more hours, so no ECO database has reached GDS, the ECO's sign-off run or its own checks, and release 1.1 is not signed off. Threshold-voltage swaps on the extracted wires, which need no route, now come first in the final stage (commit 84cdab0) but do not apply while slew misses remain. `make signoff` runs the ECO's sign-off and its own checks after release 1.0's, so until release 1.1 closes it ends with their misses while release 1.0's own targets (`signoff-shard`, `signoff-top`, `own-checks`) and their inputs are unchanged.

Earlier records: rebuild-3 (runs/rebuild-3.rst) passed the partition and left three top misses from the routed ECO; eco-3 (runs/eco-3.rst) showed the ECO's fix on rebuild-3's routed top; rebuild-2 and route-top-5 gave the previous figures. `make test` passed with an empty HOME on clean clones of 621642c and 642e4d9 (6 of 6, 10 and 9.5 minutes) of a1a050e (7 of 7 with the latency record check, 12 minutes) of e78059c (7 of 7, 15 minutes, with the latency report's baseline check) of 5fb288a (7 of 7, 16 minutes) and of cd89796 (7 of 7, 10 minutes); later commits change only this README and the records in runs/.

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

Open (signoff/pending is empty; these are limits and weaknesses, not misses of the sign-off command):
- The slew at partition 1's `key_data[29]` passes by 0.55 ps at SS (79.45 ps against 80) in release 1.0, as in eco-3, behind a BUFx24 that the routed ECO cannot size further. A repeater nearer the partition pin, rather than a larger driver, would give it room; the ECO does not place one, so another route can put it over.
- The top misses the plan's 350 ps insertion target by design and is held to its own 570 ps target (implementation plan, section Clock trees); release 1.0 reads 448.6 to 507.7 ps at SS.
- Mutant survivors: two of the partition's (a constant bit of the hash rows and bit 62 of the lane's key register) change only tag bits of every key's hash, which reach no port, so no bench test can catch them; the argument and a yosys proof of the relabelling on `denc_hash` are in runs/route-5.rst, not a proof over the whole block. At `--seed 2` a stuck claimed-way bit in partition 0 survives at the top, since it changes no port (ways fill in order).
- The crossbar's fairness counts grants per lane, so a lane's younger requests can use its grants while an older one is refused: the 96-cycle miss of the workload is one key refused 13 times (doc/latency.rst). The latency bounds hold. Release 1.1 addresses this and is not done.
- Release 1.1's ECO stage has not been signed off (runs/eco1-4.rst). Its route of the whole top converges, but the extracted wires miss setup by 77 to 103 ps and the slew limit on 44 to 51 pins, where the global-route rounds had read -0.3 to -18.0 ps and no slew miss. Each repair on the extracted wires routes the whole top again (about 1 h 45 min unloaded); clean-1.1's was at 56 violations after 1 h 43 min when the session ended, so no repaired figure exists. The patched RTL's mutants pass in the ECO configuration (`--only` run).
- The ECO does not meet the issue's budget of about an hour on top of release 1.0's clean build: in clean-1.1 its placement took 11 minutes, its global-route rounds 23, its route 1 h 48 min, and the final stage's repair round adds another route. Keeping the untouched nets' wires did not help (eco1-3: the router still reworked the whole top and stalled at 6,899 violations). Routing only the changed nets with every other wire held as a fixed shape was tried in a trial session on a 20-cell change (runs/eco1-4.rst, section Held wires): the router got from 4,454 to 38 violations in 32 minutes and stayed there, so it is not in the flow.
- The global-route stage's estimate of the changed nets is optimistic by 77 to 85 ps at the worst path once the top is routed again, so its rounds stop too early. The release nets that take the patch's loads, and the `scan_en` leaves of the new flops, need margin there.
- clean-1.1 rebuilt release 1.0 from an empty build folder and signed it off again at both levels (`SIGNOFF PASS denc_shard`, 27 passed, and `SIGNOFF PASS springbok_denc`, 28 passed, every own check passing), but the top's clock-tree stage did not repeat release 1.0's database, and its sign-off figures differ (setup +42.6 against +33.5 ps at SS, hold +14.2 against +16.0 ps). The partition repeated exactly. So a clean build's ECO does not start from the released top byte for byte, and the top's flow does not repeat exactly between builds at the same thread count.
- The ECO's scripts repeat the scaled estimate (global-route and final stages) and release 1.0's slew sizing (flow/lib/eco_route.tcl, which release 1.0 keeps byte for byte).
- Under release 1.1 a request held out during a wait can still be granted after a later request of its lane, a held-out request can leave a credit unused, and nothing bounds the cycles to a kept request's grant (implementation plan, section Refused requests; review rows E2 to E4).
- The SRAM macro has a typical timing view only, so every slack through a macro path is an estimate at SS and FF.
- The sign-off deck reads 291 of the top's 1,452 windows, drawn by its seed; the other windows were not run.
- Not tried: the block in a chip floorplan (orientations, origin grid, the chip grid's connection to M9), and routing over the block (doc/integration.rst).

RTL freeze: the RTL was frozen at commit 153f680. Changes since: 56fb0d6 (simulation invariants armed at the first reset), ec73ea3, 02e227f and 35c0f63 (the RTL changes above), 9b64515 (simulation invariants armed at five low reset cycles in a row, code under `ifndef SYNTHESIS` only). Any further RTL change needs a reason from a report, a review or a failing test, given in its commit message.

Every figure in the table comes from release 1.0, the clean build of commit 621642c (runs/release-1.0.rst), by the check or command that its row names. Figures through a macro path rest on the typical-only SRAM views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition, routed | 1.0 GHz at SS, 5% OCV | WNS +4.8 ps at SS (sign-off command, SIGNOFF PASS), +75.7 ps TT, +107.9 ps FF; -2.4 ps before the routed ECO | release 1.0, runs/release-1.0.rst |
| Hold, partition, routed | slack not negative at SS and FF | +16.8 ps SS, +12.3 ps TT, +7.0 ps FF (sign-off command) | release 1.0 |
| Core clock, top, routed | 1.0 GHz at SS, 5% OCV | WNS +33.5 ps at SS (sign-off command, partitions by their views, SIGNOFF PASS), +141.7 ps TT, +194.0 ps FF | release 1.0 |
| Hold, top, routed | slack not negative at SS and FF | +37.3 ps SS, +25.6 ps TT, +16.0 ps FF (sign-off command) | release 1.0 |
| Flat timing across the hierarchy | setup and hold met at SS and FF, both modes | passes at SS and FF in both modes: partition alone setup +4.8 ps, hold +16.8 ps SS and +7.0 ps FF; top with every partition setup +4.8 ps at SS in func, partition boundaries +36.0 ps, hold +22.1 ps SS and +8.3 ps FF | `make check-flat-timing`, release 1.0 |
| Hit keys per cycle | at least 8 | 8.000 | bench `test=workload` in the sign-off command, release 1.0 |
| Miss keys per cycle | at least 4 | 4.778 | bench `test=workload` in the sign-off command, release 1.0 |
| Hit latency | at most 7 cycles | 7 on every lane, RTL and final netlists | bench `test=latency`, doc/latency.rst (release 1.0) |
| Miss latency | at most 18 cycles | 17 on every lane, RTL and final netlists | bench `test=latency`, doc/latency.rst (release 1.0) |
| Partition size | about 23,000 cells | 22,570 cells synthesized (`CACHE_DEPTH` 12), 26,696 placed and routed | release 1.0 |
| Top size | about 14,000 cells (planned size corrected to about 17,000, doc/plan.rst) | 16,933 cells synthesized, 28,828 placed and routed; 197,475 logic cells over both levels | release 1.0, doc/plan.rst section Top-level units |
| Partition utilization | 53% at the floorplan | 52.9% at the floorplan, 57.4% routed | release 1.0 (`make check-floorplan`, sign-off command) |
| SLVT share | at most 25% of cells | 2.1% partition, 0.2% top, 1.8% flat, final netlists | `make check-vt`, release 1.0 |
| Partition outline | rectangle at most 2:1, die-area goal 11,795 to 12,035 um2 | 97.092 by 123.120 um (1.27:1), 11,954 um2, goal met | release 1.0 |
| Top outline | about 1.4:1, channels at most 12 um, die-area goal 139,500 to 142,300 um2 | 439.344 by 321.570 um (1.37:1), widest channel 11.77 um, 141,280 um2, goal met | release 1.0, `make check-floorplan`, `make integration-figures` |
| Clock tree, partition | skew at most 80 ps, insertion at most 350 ps at SS | every clock item of the sign-off command passes (port skew 15.1 ps); own check skew 35.7 ps, insertion 220.6 to 256.3 ps at SS | release 1.0, `make check-clock-tree` |
| Clock tree, top | skew at most 80 ps, insertion at most 570 ps (the top's own target), partitions within 50 ps | every clock item of the sign-off command passes (port skew 47.0 ps at SS); own check skew 59.1 ps at SS outside the designed groups, insertion 448.6 to 507.7 ps, both groups pass (offsets 53.7 and 30.8 ps), partitions -3.7 to -0.6 ps from the top's register mean | release 1.0, `make check-clock-tree` |
| Scan chains | every chain shifts | partition 2 chains (1,942 and 1,941 flops); top 17 chains of 50 to 2,342 flops, 34,958 in all | `make check-scan-shard`, `make check-scan-top`, release 1.0 |
| Four-state reset | no control output unknown after reset | 0 unknown samples | `make check-xstate`, release 1.0 |
| Static IR drop | 1% partition, 2% top, 3% in sum | partition 0.62% VDD and 0.63% VSS; top 0.71% VDD and 1.02% VSS; sums 1.33% and 1.65% | sign-off command, release 1.0 |
| DRC and LVS | no class beyond a stock block's | the deck and LVS pass at both levels (at the top the deck reads 291 of 1,452 windows, drawn by its seed) | sign-off command, release 1.0 |
| Coverage | 90% of lines and branches | 100% lines and branches in the partition; 100% lines and 99.2% branches at the top | sign-off command, release 1.0 |
| Withdrawn macro | no netlist contains `fakeram_256x128` | none in any netlist of either level | `make check-withdrawn`, release 1.0 |

## Using it

The tools that the project needs are on the PATH of the implementation machine: the sign-off command `signoff`, Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and rumur (Debian package `rumur`, for `make model` only). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` and copied, without the withdrawn `fakeram_256x128`, to build/kit by `make kit`, which every flow step depends on.

| Command | What it does |
|---|---|
| `make test` | The CI checks: the hash model, the four-state reset run with its bad inputs, the latency report's netlist-record check on its bad inputs, `signoff run --only lock,design,bench,coverage` at both levels (mutants at the top), the partition through global placement, `signoff run --early` at both levels, the floorplan and scan check, and the withdrawn-macro check. About 20 minutes. |
| `make place-shard`, `make place-top` | Synthesis, scan, floorplan, power grid and placement of one level. |
| `make model` | The two Murphi models of the protocols (outside CI). |
| `make gds-shard`, `make gds-top` | A level through the clock tree, global and detailed routing, fill, extraction and GDS. The top takes the routed partition's LEF and Liberty views (`make abstract-shard`, one corner a session) and its GDS. |
| `make eco-route-shard`, `make eco-route-top` | The routed ECO stage of one level: repair on extracted parasitics, then every signal net routed again from its global-route guides (those of the changed nets are new), with a record of every change in reports/eco_changes.txt. The final stage takes its database. |
| `make views` | The hand-off views of both levels from the final databases, under build/views: GDS, LEF, netlists with and without physical cells, Liberty and SPEF at SS, TT and FF, the SDC of each mode, and a manifest of checksums, commit and run. `make check-views` compares them with each other and with routed timing; `make check-views-cases` shows it failing on bad inputs. |
| `make latency` | The bench's workload and latency runs on the RTL and on the final netlists, and doc/latency.rst generated from them. About 34 minutes at `THREADS=2`. It reports release 1.1: the patched sources under build/eco1 (naming the patches and their checksums) and the ECO's top netlist, with release 1.0's figures from doc/latency-1.0.rst beside its own. `make latency-1.0` writes release 1.0's report from the checkout's sources and release 1.0's top. The netlists' commit comes from the record that the final stage writes beside each (`final.v.built`); a netlist without one stops the report, as does a baseline report that cannot be read, and `make check-latency-cases` shows both on bad inputs. |
| `make eco1`, `make signoff-eco1`, `make own-checks-eco1` | Release 1.1: the patched copy of the sources under build/eco1, the patched top's synthesis, the ECO stage on release 1.0's routed top (placement, global route with repair rounds, detailed route of the whole top from its guides, final stage with threshold-voltage swaps and then a repair round on extracted wires), its sign-off run (signoff/springbok_denc_eco1.toml) and the own checks on its database and netlists. In progress (runs/eco1-4.rst). The route takes about 1 h 45 min at 8 threads. |
| `make signoff` | Both levels to GDS (under `make -j3` the partition's sign-off run starts beside the top's flow), then every own check on the final databases (floorplan and scan targets, withdrawn macro, scan shift of every chain, four-state reset run, flat timing at SS and FF in both modes, SLVT share, clock skew, insertion and balance, each check's bad inputs), then `signoff run --record` at each level, then release 1.1's ECO, its sign-off run and its own checks. It runs every check and fails at the end if any failed. From a clean checkout with `make -j3 signoff` (release 1.0, runs/release-1.0.rst) the partition reached its GDS in 1 h 47 min and the top in 4 h 8 min, and the top's sign-off run at 12 jobs ended 4 h 45 min from the start, and the own checks 4 h 51 min from the start. A second routed ECO round, when the first leaves a miss, adds about an hour at the top. |

A layout run repeats exactly only at the same thread count, so each level's is pinned in the Makefile (`THREADS_denc_shard` 8, that of the partition's recorded runs, and `THREADS_springbok_denc` 14, since the top's routes take most of a clean build). `THREADS` sets the other tools' threads. `build/` holds every generated file. Make it a link to a cache folder before a long run if the checkout is on a small disk.

## Protocol models

Two Murphi models check the plan's protocols and are run by `make model` with rumur on four threads, each run under five minutes. `model/denc_messages.m` covers the requests, refusals, credits, replies and clears between two lanes and one shard, with three keys in one set of two ways, two PMT and three ROB entries, one credit and one reply slot. It checks that each key has one first occurrence, on the lane that claimed the way, that codes and overflow are correct, that results return in order, and deadlock freedom, and in a second pass at two ROB entries that every accepted key can retire. `model/denc_pipeline.m` covers one shard's table pipeline cycle by cycle at the full queue depths of six, with one set of four ways, together with one lane's cache, PMT and same-cycle reply bypass. It checks that ways are claimed once and in order, that the memory is never read and written in one cycle, that at most two inserts are unwritten during a compare, that the reply queue never overflows and that cache fills are unique. Since release 1.1 the message model also holds the crossbar's waiting rule (implementation plan, section Refused requests): the kept index of each waiting lane, refusal of the lane's other requests, the kept request's exclusive cycle and the lane's oldest-first reissue. It checks that a waiting lane is granted nothing but its kept request and that a kept entry stays valid in its PMT, and it counts a credit in the step in which the shard takes the request. The models leave out the ingress registers and the lane stop threshold, arbiter fairness (both round robins and the set of lanes granted once), the cycle in which a refused lane is not yet waiting, more than one shard, a second table set and the table sweep. Each run also checks that its model fails on a known fault, two of them for the waiting rule (a lane that never reissues a refused entry, a kept index overwritten by a later refusal). The whole script took about 10 minutes on a loaded machine. The two counterexamples that the models found (the clear drain and the cache victim pointer) are settled in the plan.

## Documents

- doc/plan.rst: the implementation plan (function, pipeline, sizes, resets, clocks, floorplan, power).
- doc/interface.rst: ports, registers, crossings and the outcome of every collision.
- doc/design_review.rst: the review of the plan and the tests that cover each finding.
- doc/integration.rst: the notes for the chip team (outline, orientations, pins, clocks, budgets, power, scan, open items).
- doc/latency.rst: the latency report, generated by `make latency`; it still holds release 1.0's report, which `make latency` replaces once the ECO's netlists exist.
- doc/latency-1.0.rst: release 1.0's latency report (a copy of doc/latency.rst as generated from release 1.0's final netlists), the baseline of release 1.1's.
- doc/release-1.0.rst: the release notes of release 1.0 (commit 621642c): what it contains, its verdicts and what stays open.
- runs/: the run table and a record of each run that decided something.

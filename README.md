# Springbok-DENC

Springbok-DENC is the eight-lane distributed dictionary encoder of a scale-out analytics accelerator. Each lane takes one 64-bit column value per cycle and returns, in arrival order, a 13-bit dictionary code with first-occurrence and overflow flags. One hardened shard partition, `denc_shard`, is placed eight times under the top level `springbok_denc`, which holds the request and reply crossbars and an APB register file. The block is implemented on ASAP7 at 1.0 GHz with 32 `fakeram_256x64` macros, four in each partition, one way each.

![springbok_denc routed, with its eight partitions (rebuild-4, flow/lib/image.tcl)](runs/rebuild-4_springbok_denc_final.png)

## Status

**The current design is rebuild-4: release 1.0 with the counter snapshot fix, laid out again from its RTL, and it signs off at both levels.** In release 1.0 a core reset cleared the counter snapshot while the register file could be loading a word from it across the clock crossing, so a counter read with `rst_n` falling during its handshake could return a word of old bits and zeros (doc/design_review.rst, row S1). Commit 5e30eaf changes only `denc_counters`: the snapshot is loaded only as its ack rises, with zeros during core reset, and a simulation-only assertion checks that it never changes while the ack is high. `test=resets` now starts a core reset at every cycle of a counter read's handshake, and on release 1.0's counters the assertion fires for 29 of them (runs/rebuild-4.rst). The partition does not contain the counters, and its netlists and figures equal release 1.0's.

Rebuild-4's figures come from one clean build (runs/rebuild-4.rst): a fresh clone with an empty build folder, whose make ran in phases at commits 9d4985b, 53db4c4 and 0ac8ef3, since the RTL and then the top's clock script changed while it ran (make redoes a stage only when the content of its inputs changes, and the last phase rebuilt the top from its clock tree). The partition's run ended **SIGNOFF PASS denc_shard** (28 passed, `lock` included). The top's first run failed one item, the port skew at SS (58.4 ps against 50), on two registers of the reply crossbar's designed late clock group that the scan stitch had made the last registers of chains 2 and 3. Commit ef1c073 lists that group as a designed offset (`[[timing.offset]]` with its reason), and the top's run on the same databases then ended **SIGNOFF PASS springbok_denc** (29 passed; `lock`, the deck, IR drop, levels and die-area goals included). Every own check passed, each also missing on its bad input. `make views`, `make check-views` (pass), `make check-views-cases` (a miss on each bad view), `make integration-figures` and `make latency` ran in the same clone. signoff/pending is empty. Commits after ef1c073 change only the records, this README, the documents in doc/ and, in 6099e20, one comment in `rtl/springbok_denc.sv`; yosys gives both levels' netlists byte for byte the same at 6099e20 as in that build (`make synth-shard synth-top` in a fresh clone), so the figures come from that build. The release bars (`signoff run --release`) were not run on rebuild-4.

Release 1.0 (commit 621642c, doc/release-1.0.rst) stays signed off and released as recorded, with the snapshot fault above. Release 1.1, the functional ECO of the request crossbar on release 1.0's routed top, is deferred and not signed off (runs/eco1-4.rst). Its scripts, patches and configuration stay in the tree (scripts/eco.mk, flow/springbok_denc/eco1*, eco/, signoff/springbok_denc_eco1.toml) and run at commit 9d4985b. Since commit 537a8e1 make neither includes nor runs them and CI does not reach them, because the top that make now builds is not release 1.0's.

Earlier records: release 1.0 (runs/release-1.0.rst), clean-1.1 and the ECO runs (runs/eco1-1.rst to runs/eco1-4.rst), rebuild-3 and eco-3, rebuild-2 and route-top-5. `make test` passed with an empty HOME on clean clones of d8300d1 (7 of 7, 8 minutes), of 0ac8ef3 (7 of 7, 8 minutes), of 16a0427 (7 of 7, 7 minutes), of 53eac03 (7 of 7, 9 minutes), and of 7d79052 (7 of 7, 7 minutes); later commits change only this README.

Changes since rebuild-1 (RTL changes each with its reason in the commit message, review rows P1, P2, T1, G1 and S1 in doc/design_review.rst):
- The counter snapshot is loaded only as its ack rises, with zeros during core reset, so it is held while the ack is high (rebuild-4). The top synthesizes to 16,779 cells.
- The bench fails a run whose vector files cannot be read.
- The ROB takes the search result into a write register and writes the entry one edge later, with no change of latency. The lane paths through the PMT merge compare, rebuild-1's partition miss, pass.
- The reply queue's next state is computed for both outcomes from registered state and the pop, which depends on the other partitions' heads, selects one in `denc_late_select`, a module that synthesis keeps whole. The shard table is proven equivalent to that of commit ac4e545 (runs/route-4.rst).
- Clock gates are `denc_clock_gate` instances in the RTL (`ICGx1_ASAP7_75t_R`, SE on `scan_en`), five in the partition, and synthesis infers none. The reply head's gate drives its 22 registers itself (sized to `ICGx4_ASAP7_75t_L` by the clock script), so they stand about 20 ps after the mean rather than 53 ps.
- The top's reply crossbar holds one arbiter copy that gives each lane its winners. The top then synthesized to 16,933 cells (23,231 before).
- The partition's budget for the other partitions' reply heads is 560 ps, what the top presents (implementation plan, section Port budgets).
- The partition's grid has 0.6 um M8 straps, M5 to M8 stacks over the macros and M5 straps at 5.4 um; every port is buffered; slew is repaired with a 15% margin. The clock tree and global route repair setup to 15 ps at the partition and 10 ps at the top.
- The top's egress registers stand at their code pins, each top chain ends on a top register near its `scan_out` pin (and the buffers that fed the port from the partition are removed), far pclk registers get a leaf buffer of their own, and only the early `key_ready` leaves are delayed, by one buffer (implementation plan, sections Clocks and modes, Clock trees and Floorplan).
- The routed ECO routes every signal net again from its guides after its repairs, sizes up the drivers of nets within 10% of the slew limit, and at the top repairs setup to 12 ps. The final stage takes its database.
- The top's clock script moves registers that the tree builder leaves more than 25 ps from the mean arrival onto the nearest ungated leaf at the mean, within 25 um and at most four to a leaf (implementation plan, section Clock trees).
- Each data input of the partition's timing views carries an 80 ps slew limit, which the top's repairs and the sign-off command hold; in route-top-5 the top had delivered up to 408 ps there, unchecked. The top's place and repair stages time the partitions' inputs with 80 ps of setup uncertainty at their clock pins, for the sharp input edge and missing derates of the views (implementation plan, section Port budgets). The final stage and the sign-off command read the SDC alone.
- The routed ECO repairs in a second round on the extracted wires when its first round leaves a setup, hold, slew or load miss.
- The top's routed ECO estimates the nets that its repairs create or change (Steiner trees), and keeps the extracted values of the others.
- The partition's invariants (simulation only) arm at the fifth low reset cycle in a row, since from a random start the reset pipeline can pass a short low run ahead of the real reset.
- The bench catches three more mutants (a full request queue held without a pop, the arbiter copies' pointers, the drain stall of a miss after a new key).
- The partition's views and the hand-off models read the SPEF after the SDC, so that the SDC's port loads stay out of their arcs, and the views check compares them without derates at the pin's own capacitance plus the load.

Open (signoff/pending is empty; these are limits and weaknesses, not misses of the sign-off command):
- The partitions' input slews are within the views' 80 ps at SS in rebuild-4, the closest `u_shard6/sreq_tag[49]` at 71.65 ps. In release 1.0 partition 1's `key_data[29]` passed by 0.55 ps behind a BUFx24 that the routed ECO cannot size further. The ECO places no repeater nearer a partition pin, so another route can bring back such a margin.
- The scan stitch can end a chain on a register of a designed late clock group. In rebuild-4 chains 2 and 3 end on two registers of the reply crossbar's stage 2, 53.6 and 58.4 ps after the `clk` mean at SS, so they drive `scan_out[2]` and `scan_out[3]` in `func`. The top's sign-off configuration lists the group as a designed offset, and those ports' slacks pass in both modes. Keeping the groups off the chain ends needs a new top placement and was not done.
- In rebuild-4 the partitions' registers stand up to 43.1 ps after the top's register mean at SS (partitions 2 and 6), 6.9 ps inside the own check's 50 ps, where release 1.0 had them within 3.7 ps. Flat hold at FF is +2.9 ps (release 1.0: +8.3 ps).
- The top misses the plan's 350 ps insertion target by design and is held to its own 570 ps target (implementation plan, section Clock trees).
- Mutant survivors: two of the partition's (a constant bit of the hash rows and bit 62 of the lane's key register) change only tag bits of every key's hash, which reach no port, so no bench test can catch them; the argument and a yosys proof of the relabelling on `denc_hash` are in runs/route-5.rst, not a proof over the whole block. At `--seed 2` a stuck claimed-way bit in partition 0 survives at the top, since it changes no port (ways fill in order).
- The snapshot's hold rule rests on the simulation-only assertion `snapshot_held` and on the bench: the sign-off command's crossing check finds the qualified crossing but does not judge data stability, and RTL simulation cannot show a capture inside a switching window. The bench's own check of a counter read's value cannot see the release 1.0 fault, since in simulation the word is either 0 or the count.
- The crossbar's fairness counts grants per lane, so a lane's younger requests can use its grants while an older one is refused: the 96-cycle miss of the workload is one key refused 13 times (doc/latency.rst). The latency bounds hold. Release 1.1 addresses this and is deferred.
- Release 1.1's ECO did not close (runs/eco1-4.rst). On release 1.0's routed top its route of the whole top converges, but the extracted wires missed setup by 77 to 103 ps and the slew limit on 44 to 51 pins, where its global-route rounds had read -0.3 to -18.0 ps and no slew miss, and each repair on the extracted wires routes the whole top again (about 1 h 45 min unloaded), well over the issue's budget of about an hour. Routing only the changed nets with every other wire held as a fixed shape stopped at 38 violations in a trial. Under release 1.1's rule a request held out during a wait can still be granted after a later request of its lane, a held-out request can leave a credit unused, and nothing bounds the cycles to a kept request's grant (review rows E2 to E4). The ECO's scripts repeat the scaled estimate and release 1.0's slew sizing (flow/lib/eco_route.tcl).
- The top's flow does not repeat exactly between builds at the same thread count: clean-1.1 rebuilt release 1.0 with the same scripts, and its clock-tree database, and from there its figures, differed from release 1.0's (runs/eco1-4.rst). The partition repeats exactly.
- The SRAM macro has a typical timing view only, so every slack through a macro path is an estimate at SS and FF.
- The sign-off deck reads 291 of the top's 1,452 windows, drawn by its seed; the other windows were not run.
- Not tried: the block in a chip floorplan (orientations, origin grid, the chip grid's connection to M9), and routing over the block (doc/integration.rst).

RTL freeze: the RTL was frozen at commit 153f680. Changes since: 56fb0d6 (simulation invariants armed at the first reset), ec73ea3, 02e227f and 35c0f63 (the RTL changes above), 9b64515 (simulation invariants armed at five low reset cycles in a row, code under `ifndef SYNTHESIS` only), 5e30eaf (the counter snapshot held while its ack is high, review row S1), 6099e20 (a comment on the reset pipeline only, with the same netlists). Any further RTL change needs a reason from a report, a review or a failing test, given in its commit message.

Every figure in the table comes from rebuild-4 (runs/rebuild-4.rst), by the check or command that its row names. The partition's netlists and sign-off figures are byte for byte release 1.0's (runs/release-1.0.rst), so its rows stand for both. Figures through a macro path rest on the typical-only SRAM views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition, routed | 1.0 GHz at SS, 5% OCV | WNS +4.8 ps at SS (sign-off command, SIGNOFF PASS), +75.7 ps TT, +107.9 ps FF; -2.4 ps before the routed ECO | release 1.0 and rebuild-4 |
| Hold, partition, routed | slack not negative at SS and FF | +16.8 ps SS, +12.3 ps TT, +7.0 ps FF (sign-off command) | release 1.0 and rebuild-4 |
| Core clock, top, routed | 1.0 GHz at SS, 5% OCV | WNS +34.3 ps at SS (sign-off command, partitions by their views, SIGNOFF PASS), +160.2 ps TT, +203.4 ps FF; +8.6 ps before the routed ECO | rebuild-4 |
| Hold, top, routed | slack not negative at SS and FF | +40.9 ps SS, +26.4 ps TT, +10.4 ps FF (sign-off command) | rebuild-4 |
| Flat timing across the hierarchy | setup and hold met at SS and FF, both modes | passes at SS and FF in both modes: partition alone setup +4.8 ps, hold +16.8 ps SS and +7.0 ps FF; top with every partition setup +4.8 ps at SS in func, partition boundaries +32.7 ps, hold +22.1 ps SS and +2.9 ps FF | `make check-flat-timing`, rebuild-4 |
| Hit keys per cycle | at least 8 | 8.000 | bench `test=workload` in the sign-off command, rebuild-4 |
| Miss keys per cycle | at least 4 | 4.778 | bench `test=workload` in the sign-off command, rebuild-4 |
| Hit latency | at most 7 cycles | 7 on every lane, RTL and final netlists | bench `test=latency`, doc/latency.rst (rebuild-4) |
| Miss latency | at most 18 cycles | 17 on every lane, RTL and final netlists | bench `test=latency`, doc/latency.rst (rebuild-4) |
| Partition size | about 23,000 cells | 22,570 cells synthesized (`CACHE_DEPTH` 12), 26,696 placed and routed | release 1.0 and rebuild-4 |
| Top size | about 14,000 cells (planned size corrected to about 17,000, doc/plan.rst) | 16,779 cells synthesized, 28,149 placed and routed; 197,321 logic cells over both levels | rebuild-4 (sign-off command), doc/plan.rst section Top-level units |
| Partition utilization | 53% at the floorplan | 52.9% at the floorplan, 57.4% routed | release 1.0 and rebuild-4 (`make check-floorplan`, sign-off command) |
| SLVT share | at most 25% of cells | 2.1% partition, 0.2% top, 1.9% flat, final netlists | `make check-vt`, rebuild-4 |
| Partition outline | rectangle at most 2:1, die-area goal 11,795 to 12,035 um2 | 97.092 by 123.120 um (1.27:1), 11,954 um2, goal met | release 1.0 and rebuild-4 |
| Top outline | about 1.4:1, channels at most 12 um, die-area goal 139,500 to 142,300 um2 | 439.344 by 321.570 um (1.37:1), widest channel 11.77 um, 141,280 um2, goal met | rebuild-4, `make check-floorplan`, `make integration-figures` |
| Clock tree, partition | skew at most 80 ps, insertion at most 350 ps at SS | every clock item of the sign-off command passes (port skew 15.1 ps); own check skew 35.7 ps, insertion 220.6 to 256.3 ps at SS | release 1.0 and rebuild-4, `make check-clock-tree` |
| Clock tree, top | skew at most 80 ps, insertion at most 570 ps (the top's own target), partitions within 50 ps | every clock item of the sign-off command passes, with the reply crossbar's late group a listed offset (port skew 29.6 ps at SS; 58.4 ps on two chain-end registers of that group before it was listed); own check skew 59.8 ps at SS outside the designed groups, insertion 461.0 to 520.8 ps, both groups pass (offsets 54.5 and 22.0 ps), partitions +11.5 to +43.1 ps from the top's register mean at SS | rebuild-4, `make check-clock-tree` |
| Scan chains | every chain shifts | partition 2 chains (1,942 and 1,941 flops); top 17 chains of 50 to 2,321 flops, 34,958 in all | `make check-scan-shard`, `make check-scan-top`, rebuild-4 |
| Four-state reset | no control output unknown after reset | 0 unknown samples | `make check-xstate`, rebuild-4 |
| Static IR drop | 1% partition, 2% top, 3% in sum | partition 0.62% VDD and 0.63% VSS; top 0.71% VDD and 1.02% VSS; sums 1.33% and 1.65% | sign-off command, rebuild-4 |
| DRC and LVS | no class beyond a stock block's | the deck and LVS pass at both levels (at the top the deck reads 291 of 1,452 windows, drawn by its seed) | sign-off command, rebuild-4 |
| Coverage | 90% of lines and branches | 100% lines and branches in the partition; 100% lines and 99.2% branches at the top | sign-off command, rebuild-4 |
| Withdrawn macro | no netlist contains `fakeram_256x128` | none in any netlist of either level | `make check-withdrawn`, rebuild-4 |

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
| `make latency` | The bench's workload and latency runs on the RTL and on the final netlists, and doc/latency.rst generated from them, with release 1.0's figures from doc/latency-1.0.rst beside its own. About 34 minutes at `THREADS=2`. The netlists' commit comes from the record that the final stage writes beside each (`final.v.built`); a netlist without one stops the report, as does a baseline report that cannot be read, and `make check-latency-cases` shows both on bad inputs. |
| `make eco1`, `make signoff-eco1`, `make own-checks-eco1` | Release 1.1's ECO, at commit 9d4985b only: the patched copy of the sources under build/eco1, the patched top's synthesis, the ECO stage on release 1.0's routed top (placement, global route with repair rounds, detailed route of the whole top from its guides, final stage with threshold-voltage swaps and then a repair round on extracted wires), its sign-off run (signoff/springbok_denc_eco1.toml) and the own checks on its database and netlists (runs/eco1-4.rst). Its scripts (scripts/eco.mk, flow/springbok_denc/eco1*, eco/) stay in the tree, but later commits neither include scripts/eco.mk nor run it in CI, since their top is not release 1.0's. The route takes about 1 h 45 min at 8 threads. |
| `make signoff` | Both levels to GDS (under `make -j3` the partition's sign-off run starts beside the top's flow), then every own check on the final databases (floorplan and scan targets, withdrawn macro, scan shift of every chain, four-state reset run, flat timing at SS and FF in both modes, SLVT share, clock skew, insertion and balance, each check's bad inputs), then `signoff run --record` at each level. It runs every check and fails at the end if any failed. From a clean checkout with `make -j3 signoff` (release 1.0, runs/release-1.0.rst) the partition reached its GDS in 1 h 47 min and the top in 4 h 8 min, and the top's sign-off run at 12 jobs ended 4 h 45 min from the start, and the own checks 4 h 51 min from the start. A second routed ECO round, when the first leaves a miss, adds about an hour at the top. |

A layout run repeats exactly only at the same thread count, so each level's is pinned in the Makefile (`THREADS_denc_shard` 8, that of the partition's recorded runs, and `THREADS_springbok_denc` 14, since the top's routes take most of a clean build). `THREADS` sets the other tools' threads. `build/` holds every generated file. Make it a link to a cache folder before a long run if the checkout is on a small disk.

## Protocol models

Two Murphi models check the plan's protocols and are run by `make model` with rumur on four threads, each run under five minutes. `model/denc_messages.m` covers the requests, refusals, credits, replies and clears between two lanes and one shard, with three keys in one set of two ways, two PMT and three ROB entries, one credit and one reply slot. It checks that each key has one first occurrence, on the lane that claimed the way, that codes and overflow are correct, that results return in order, and deadlock freedom, and in a second pass at two ROB entries that every accepted key can retire. `model/denc_pipeline.m` covers one shard's table pipeline cycle by cycle at the full queue depths of six, with one set of four ways, together with one lane's cache, PMT and same-cycle reply bypass. It checks that ways are claimed once and in order, that the memory is never read and written in one cycle, that at most two inserts are unwritten during a compare, that the reply queue never overflows and that cache fills are unique. The message model also holds release 1.1's waiting rule of the crossbar (implementation plan, section Refused requests), which the current build does not contain: the kept index of each waiting lane, refusal of the lane's other requests, the kept request's exclusive cycle and the lane's oldest-first reissue. It checks that a waiting lane is granted nothing but its kept request and that a kept entry stays valid in its PMT, and it counts a credit in the step in which the shard takes the request. The models leave out the ingress registers and the lane stop threshold, arbiter fairness (both round robins and the set of lanes granted once), the cycle in which a refused lane is not yet waiting, more than one shard, a second table set and the table sweep. Each run also checks that its model fails on a known fault, two of them for the waiting rule (a lane that never reissues a refused entry, a kept index overwritten by a later refusal). The whole script took about 10 minutes on a loaded machine. The two counterexamples that the models found (the clear drain and the cache victim pointer) are settled in the plan.

## Documents

- doc/plan.rst: the implementation plan (function, pipeline, sizes, resets, clocks, floorplan, power).
- doc/interface.rst: ports, registers, crossings and the outcome of every collision.
- doc/design_review.rst: the review of the plan and the tests that cover each finding.
- doc/integration.rst: the notes for the chip team (outline, orientations, pins, clocks, budgets, power, scan, open items).
- doc/latency.rst: the latency report, generated by `make latency` from the final netlists.
- doc/latency-1.0.rst: release 1.0's latency report, as generated from release 1.0's final netlists, which doc/latency.rst sets beside its own figures.
- doc/release-1.0.rst: the release notes of release 1.0 (commit 621642c): what it contains, its verdicts and what stays open.
- runs/: the run table and a record of each run that decided something.

Top on the signed-off partition
===============================

The top of commit cfa0d2d was built by make in a working build from synthesis to GDS, on the views, netlist, SPEF and GDS of route-5's partition, which the clean rebuild-2 reproduced exactly. It is not a clean checkout. Synthesis to detailed routing ran with 6 threads, beside rebuild-2's partition, and the routed ECO, the final stage and the GDS with 12. The sign-off command ran in full with ``--record``, with the six ``springbok_denc`` rows of signoff/pending taken out beforehand, since each of their causes had a fix in this commit. Every own check ran on the final databases.

=============================== ======== ==========
Stage                           Started  Took
=============================== ======== ==========
Synthesis to placement          00:38    10 min
Clock tree                      00:48    9 min
Global route                    00:57    7 min
Detailed route (6 threads)      01:04    1 h 26 min
Routed ECO (12 threads)         02:30    54 min
Final stage and GDS             03:24    8 min
Sign-off command (``-j 6``)     03:33    57 min
Sign-off command again          04:35    47 min
=============================== ======== ==========

Clock tree
----------

The tree builder again left a few registers far from the mean. The new step of the clock script moved 39 of the 3,676 top registers that arrived more than 25 ps from the mean (mean 507.7 ps at the tree, placement parasitics), each onto the nearest ungated leaf arriving within 12 ps of it. At the own check on the final databases the registers outside the designed groups spread 41.6 ps at SS (434.5 to 476.1 ps), against 84.4 ps in route-top-4.

The partitions' balance missed instead. Partitions 2 and 6 stand 50.4 and 50.3 ps after the top's register mean (limit 50), the others 28.5 to 43.6 ps. The trunk is balanced at the tree until the pins lead the registers by the partition's mean insertion, which the script still gave as rebuild-1's 219 ps, while route-5's partition has 235.3 ps. The 16 ps difference, together with the register tree coming out earlier after routing than at the tree (458.3 against 504.3 ps), left the partitions late. The script now leads by 235 ps (plan, section Clock trees, whose insertion target follows to 570 ps), which has not run.

Routed ECO
----------

From ``reports/eco_changes.txt``::

   figure                   routed        eco
   wns_ss_ps                  10.5       19.5
   tns_ss_ps                   0.0        0.0
   hold_ss_ps                 33.3       32.3
   hold_ff_ps                  7.7       15.7
   slew_violations              37          0
   router_violations             -          0

   inserted cells 169
   resized cells 109

The slew step sized up the drivers of every net within 10% of the limit (the 109 resized cells, most of them port buffers of the request crossbar), and after the full reroute no pin was over the limit. In route-top-4's trial with the same setup margin, 11 pins had been.

Sign-off command
----------------

The first run (``-j 6``) passed 28 items and failed levels: the partition's report that it read, rebuild-2's, had judged its own GDS, which is not byte for byte route-5's (the files differ from byte 16 on, where the header holds the date). With rebuild-2's partition GDS streamed into the top's GDS, the command ran again in full with ``--record`` (``-j 8``)::

   SIGNOFF PASS springbok_denc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ============== =================
Figure                          route-top-4    route-top-5
=============================== ============== =================
Setup at SS (ps)                -2.9           +19.5
Hold at SS / FF (ps)            +26.8 / +10.2  +21.0 / +6.8
Port skew at SS (ps)            32.2           42.2
Slew, worst at SS (ps)          passes         308.6 (limit 320)
Static drop VDD / VSS           not measured   0.71% / 1.02%
Power, workload at TT           not measured   283.2 mW
Gate-level simulation           19 of 24       24 of 24
Mutants, all / control          100% / 100%    100% / 100%
Die area (um2)                  141,280        141,280
=============================== ============== =================

The worst setup path is the request crossbar's arbitration into a stage 1 register of lane 2, and the worst hold path at SS starts at ``scan_in[5]``. The deck ran on 291 of the die's 1,452 windows, which the command draws by its seed. With the partition's 0.62% and 0.63%, the drops add up to 1.33% on VDD and 1.65% on VSS per rail, against 3%.

Own checks
----------

All ran on the final databases with make in the same build.

=============================== ==============================================================
Check                           Result
=============================== ==============================================================
Floorplan and scan targets      pass (17 chains, 3,894 top scan flops)
Withdrawn macro                 pass
Scan shift, top                 pass, 17 chains of 50 to 2,333 flops, 34,958 flops in all
Four-state reset run            pass, 0 unknown samples
Bad inputs of every check       each check missed on its bad input
SLVT share                      pass, 0.1% top, 1.8% flat
Clock tree, top                 miss: partitions 2 and 6 at 50.4 and 50.3 ps (limit 50); skew 41.6 ps, groups pass
Flat timing, top                miss: setup -17.7 ps at SS in func (2 endpoints); SS shift pass; FF pass in both modes (hold +6.8 ps)
=============================== ==============================================================

Flat timing
-----------

With every partition linked in, two paths miss setup at SS in func: the reply head of partition 4 (``srsp_lane[0]``) across the spine into the reply arbiter copy of partitions 3 and 7 (``u_reply_arbiter/ahead[67]``), by 17.7 and 15.1 ps. Through the partitions' views the same path has 46.1 ps, so the views are 64 ps optimistic there::

   flat                                          views
   u_shard4 register clock          465.3        u_shard4/clk             251.5
   u_shard4/output4721/Y            649.0        u_shard4/srsp_lane[0]    644.8
   place4623/Y (last repeater)      962.5        place4623/Y              957.2
   u_shard3/input4586/Y            1102.6        u_shard3/srsp_head_lane[12]  1032.0 (slew 233.8)
   ahead[67]/D                     1390.4        setup arc of the view    143.5
   required                        1372.7        required                1078.1
   slack                            -17.7        slack                     46.1

The launch side agrees within 4 ps, so the difference is on the capture side, and it has two parts:

- Input slew. The top delivers the heads with 234 ps of slew, while the views are written from the partition's SDC without a driving cell, so the input buffer is characterised at a sharp edge. A view written from rebuild-2's partition at SS with a 234 ps transition on the heads' inputs (the same session as ``make abstract-shard``, plus ``set_input_transition``) gives this pin a setup arc of 179.9 ps rather than 143.5 ps, so the slew accounts for about 36 ps.
- On-chip variation inside the view. The view's arcs are written without derates, and the top derates only delay arcs, so the 5% on the capture partition's internal path and clock and the difference in reconvergence credit, the remaining 28 ps or so, appear in flat timing but not through the view.

The partition's own budget for these inputs (560 ps, plan section Port budgets) was met: through the views the heads reached the pin at 1032.0 ps, about 530 ps after the register mean of partition 3 (266.6 ps at its clock pin and 235.3 ps inside, by the own clock check).

The fix has not been chosen or run. The partition's SDC can give the heads the slew that the top delivers, so that the partition's flow and its views include it, and the top's flow can allow for the derate that the views leave out, for example by a larger setup uncertainty at the partitions' clock pins in its repair steps (with 70 ps rather than 30 ps there, the views read this path at +6.1 ps). Either changes what both levels repair and needs a run of each.

Not run
-------

The hand-off views, the latency report and the top's timing views were not built from these databases.

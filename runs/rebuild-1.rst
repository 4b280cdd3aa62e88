Clean rebuild with make signoff
===============================

A fresh clone of commit 56fb0d6, with an empty build folder, was built and signed off by one command::

   make -j3 THREADS=12 SIGNOFF_JOBS=6 signoff

Make ran synthesis, scan, floorplan, grid, placement, clock tree, global and detailed route, fill, extraction and GDS for the partition, its three timing views (one corner a session) and its LEF, and then the same for the top with those views and the partition's GDS. The partition's sign-off run started as soon as its GDS was streamed, beside the top's flow. Every own check and the top's sign-off run followed the top's GDS. Commit 56fb0d6 holds the RTL of the freeze with one change, the arming of the simulation invariants, whose reason is the gate-level simulation miss of signoff-top-1.

Times
-----

================================ ======= ===========
Step                             Start   Took
================================ ======= ===========
Partition, synthesis to route    23:31   21 min
Partition, detailed route        23:52   43 min
Partition, final, GDS, views     00:36   8 min
Partition, sign-off run          00:42   27 min
Top, placement to global route   00:44   46 min
Top, detailed route              01:30   1 h 17 min
Top, final and GDS               02:50   12 min
Top, sign-off run, own checks    03:02   69 min
================================ ======= ===========

The top's detailed route went from 13,794 violations after the first pass to 0 after the eighth. Both levels' routers ended with no violation.

Partition
---------

Synthesis gave 22,929 cells, two fewer than the earlier netlist, whose source differed only in the invariants' lines. The figures at SS, in ps:

============================ ============== ===============
Stage                        route-2        rebuild-1
============================ ============== ===============
Clock tree, repaired WNS/TNS -15.6 / -40.3  -9.5 / -27.5
Global route, repaired       -22.0 / -96.0  -22.5 / -66.9
Final WNS / TNS              -24.5 / -632.9 -26.3 / -2956.3
Hold SS / FF                 +14 / +4       +19.8 / +5.1
Placed cells                 26,894         26,853
============================ ============== ===============

The sign-off command's run::

   SIGNOFF OPEN denc_shard (not signed off): 23 passed; open: ir, drc, slack, electrical

Open: setup -26.3 ps (226 of 7,983 endpoints) from the hash register through the PMT's merge compare into the ROB's code register, 18 pins over the slew limit (worst 333.4 ps) and 60 unbuffered ports, static drop 7.07%, and 70 markers of M6.W.2. The causes and the changes for each are in trials-3.

Top
---

======================= ================ ================
Figure (SS, ps)         route-top-1      rebuild-1
======================= ================ ================
Clock tree, repaired    +0.2 / 0.0       -23.3 / -23.3
Global route, repaired  -0.8 / -2.5      -0.5 / -0.5
Final WNS / TNS         -50.8 / -829.6   -23.6 / -525.5
Final hold SS / FF      +17.9 / +2.4     -6.8 / -2.8
Standard cells          29,778           29,970
======================= ================ ================

The partitions' clock pins stand 4.4 to 22.4 ps from the top's register mean once routed (14 to 39 ps in route-top-1), and setup is half as far off. It misses again on the partitions' reply outputs into the crossbar's reply registers (69 endpoints). Hold now misses at the top's scan input scan_in[5] into a request crossbar register (-7.4 ps at SS) and on the counter snapshot chain (-2.8 ps at FF, 4 endpoints).

The sign-off command's run took 69 minutes, 51 of them in the deck::

   SIGNOFF FAIL springbok_denc (not signed off): 23 passed; failed: gatesim; open: drc, slack, clocks, electrical, levels

   fail pending/*: nothing fails under the pending row springbok_denc:gatesim: remove the row
   fail rule/M6.W.2: 841 of 'Max. vertical width of M6 : 640nm' ... in springbok_denc
   fail port_skew/func/SS/clk: 0.0612 ns (at most 0.05), u_counters/snapshot_request.../CLK
   fail slew/func/TT: 78.866 ps (at most 60), presetn_DFFHQNx1_ASAP7_75t_L_D/CLK; 40 of 4062 pins over

IR drop passes at 0.98% on VDD and 1.39% on VSS, mutants at 100% (30 of 30), coverage at 100% of lines and 99.2% of branches, and the four goals.

Gate-level simulation passes at the top now that the partition's invariants wait for its first reset. The pending row for it was stale and is removed.

Own checks
----------

All ran on the final databases, and two missed: flat timing and the top's clock tree.

- Floorplan and scan targets, withdrawn macro, SLVT share (1.1% partition, 1.7% top, 1.1% flat), scan shift through every chain of both levels (2 and 17 chains), the four-state reset run, and every check's bad inputs: pass.
- Flat timing: the partition misses setup by 26.3 ps at SS in func, as alone, and passes at FF and in shift. The top with every partition linked in misses setup by 30.4 ps at SS in func, and hold by 28.1 ps at SS (27.7 ps in shift) and by 6.3 ps at FF in both modes. The worst hold path starts at scan_in[5], the port that sign-off reads at -7.4 ps.
- Clock tree: the partition passes (skew 51.1 ps, insertion 218.5 to 269.6 ps). At the top the registers spread 95.9 ps and reach 542.8 ps at SS, over the targets of 80 and 350, and every partition is within 50 ps of the top's mean.

The whole command took 4 h 40 min and ended with make's error, as it must while checks miss. The layout pictures in runs/ (denc_shard_final.png, springbok_denc_final.png) are from this build.

Clean rebuild with the views' slew limit and margins
====================================================

A fresh clone of commit 41e4988, with an empty build folder, ran ``make -j3 SIGNOFF_JOBS=6 signoff`` from 05:59 UTC, with the partition at 8 threads and the top at 14. Commit 9528065 (in that clone) gives each data input of the partition's timing views a slew limit of 80 ps and makes the top's place and repair stages check the partitions' inputs with 80 ps of setup uncertainty at the partitions' clock pins (implementation plan, section Port budgets). Commit 5deaa2c's trunk lead of 235 ps ran here for the first time.

=============================== ======== ==========
Stage                           Started  Took
=============================== ======== ==========
Partition, synthesis to GDS     05:59    1 h 40 min
Partition's views (3 sessions)  07:39    2 min
Top, scan to placement          07:41    10 min
Top, clock tree                 07:51    10 min
Top, global route               08:01    10 min
Top, detailed route             08:10    50 min
Top, routed ECO                 09:00    55 min
Top, final stage and GDS        09:55    9 min
Sign-off commands, own checks 10:04    1 h 22 min
=============================== ======== ==========

Partition
---------

Every stage repeated rebuild-2 (the routed ECO's table is the same to the tenth of a ps: -2.4 ps routed, +4.8 ps after it, hold +19.6 and +8.3 ps), and the sign-off command ended::

   SIGNOFF PASS denc_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own checks pass: floorplan, scan shift of both chains, flat timing at SS and FF in both modes (setup +4.8 ps, hold +16.8 ps at SS in func), clock tree.

Top
---

Placement repaired 241 nets for slew (576 buffers), against 212 in route-top-5; most of the difference is the views' new 80 ps limit at partition inputs. The clock script moved no register (0 of 3,676, mean 527.3 ps at the tree), and the partitions' clock pins arrived at 273.2 to 298.0 ps, so with the partition's 235 ps of insertion their registers stand about 19 ps before to 6 ps after the top's mean.

With the flow's margins, global route read -22.2 ps and repaired to +10.5 ps (61 nets for slew, 458 hold buffers); detailed routing ended at +3.8 ps with 2 pins over their slew limit. The routed ECO then ended worse than it started::

   figure                   routed        eco
   wns_ss_ps                   3.8      -22.6
   tns_ss_ps                   0.0      -92.8
   hold_ss_ps                 36.7       42.6
   hold_ff_ps                  2.6       19.3
   slew_violations               2          2
   router_violations             -          0

   inserted cells 163 (155 hold buffers, 8 slew buffers), resized cells 2

Its repairs had reached +16.9 ps on their own estimate. One of the slew buffers, a BUFx2 on the input buffer of ``key_valid[7]``, drives the long wire to lane 7's ingress; the repairs see a new net only by its placement estimate, and on the rerouted wire the BUFx2 gives 110 ps of slew and the next buffer 102.5 ps of delay. By the SDC alone (final stage) the top ends at -3.8 ps, on that path::

   key_valid[7] (in)                          965.2   (external delay from the mean register, 479.0 + 450)
   g_lane[7].u_ingress/wire16665/Y BUFx2      1013.9  slew 110.0
   g_lane[7].u_ingress/wire2013/Y BUFx12f     1116.3
   ... key_accepted, place6500, three gates   1351.5
   required                                   1348.9
   slack                                        -2.6  (sta with the SDC read after the SPEF)

The two slew misses are partition 1's ``key_data[32]`` and ``key_data[43]``, at 101.0 and 92.1 ps against the views' 80 ps. The ECO's driver sizing found ``key_data[29]``'s driver already the largest BUFx24; repair_design had buffered these nets on their estimates.

Sign-off command
----------------

``signoff run signoff/springbok_denc.toml --record -j 6``::

   SIGNOFF FAIL springbok_denc (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- slack, 29 of 30 items: setup in func at SS, -3.8 ps (the path above). Hold +37.3 ps at SS and +15.7 ps at FF in func.
- electrical, 11 of 13 items: the two partition inputs above, in func and in shift at SS.
- pass: lock, size, design, structure, equiv, crossings, placement, bench (16 items), rtl, coverage, gatesim (24 items), lvs, parasitics, corners, grid, power, exceptions, clocks (16 items), constrained, sdc, macros, routing, ir, mutants, drc (4,924 s), levels, goals (6 items).

The run failed, so runs/signoff.csv keeps route-top-5's top figures; the figures that it wrote in the clone were not copied.

Own checks
----------

All ran by make in the same clone, on the final databases.

=============================== ==============================================================
Check                           Result
=============================== ==============================================================
Floorplan and scan targets      pass at both levels (17 top chains, 3,894 top scan flops)
Withdrawn macro                 pass, every netlist of both levels
Scan shift                      pass: partition 2 chains of 1,941 and 1,942 flops; top 17 chains of 50 to 2,342 flops, 34,958 in all
Four-state reset run            pass, 0 unknown samples
Bad inputs of every check       each check missed on its bad input
SLVT share                      pass, 2.1% partition, 0.2% top, 1.8% flat
Clock tree, partition           pass
Clock tree, top                 pass: skew 57.3 ps at SS outside the designed groups, insertion 447.5 to 504.8 ps; groups pass (reply crossbar offset 54.8 ps, key_ready offset 30.2 ps); partitions -1.7 to +1.2 ps from the top's register mean (limit 50)
Flat timing, partition          pass at SS and FF in both modes
Flat timing, top                miss: setup -2.6 ps at SS in func (one endpoint); boundary setup +32.7 ps; SS shift, FF func and FF shift pass (hold +22.1 ps at SS, +8.3 ps at FF)
=============================== ==============================================================

The flat timing of the partition boundaries, which missed by 17.7 ps in route-top-5 where the views read +46.1 ps, now passes with +32.7 ps at SS in func (``boundary setup`` of the flat check). The one flat miss is the top's own input path above, where flat timing and the views agree (-2.6 ps).

A second ECO round
------------------

To see whether another round on the extracted wires clears the three misses, the unchanged ECO script of 41e4988 ran again on rebuild-3's ECO database (6 threads, an OpenROAD session of its own beside the sign-off runs, output outside the build), which is what the second round of commit cf95cc7 does. Its repairs, on the extracted wires of every old net, reached +10.0 ps and then +14.9 ps with the flow's margins, the worst endpoint moving off ``key_valid[7]``'s path to a reply head; repair_design buffered 7 nets for slew (4 buffers), the hold repair added 18 buffers and one cell was resized. Its full reroute had not finished when the session landed, so the figures after it are not known. The second round has not run in a clean build.

Not run
-------

The hand-off views and the latency report of this build.

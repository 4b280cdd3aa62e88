Release 1.0: clean build of commit 621642c
==========================================

A fresh clone of commit 621642c, with its build folder linked to an empty cache folder, ran ``make -j3 signoff`` from 16:57 UTC on 2026-12-26 (partition at 8 threads, top at 14, sign-off runs at 12 jobs), then ``make views``, ``make check-views``, ``make check-views-cases``, ``make integration-figures`` and ``make latency`` in the same clone. Against rebuild-3 (commit 41e4988), the commit holds the routed ECO's estimate of the nets that the top's repairs create or change (6ffb183), the sign-off runs' 12 jobs and an empty signoff/pending; the partition's flow is unchanged.

Commands, in the clone's root::

   make -j3 signoff
   make views THREADS=2
   make check-views THREADS=2
   make check-views-cases THREADS=2
   make integration-figures THREADS=2
   make latency THREADS=2 LATENCY_FLAGS="--netlist-commit 621642cb4b1715bf285307f65b532c788b1c97f8"

=============================== ======== ==========
Stage                           Started  Took
=============================== ======== ==========
Partition, synthesis to GDS     16:57    1 h 47 min
Partition's views (3 sessions)  18:44    2 min
Partition's sign-off run        18:44    18 min
Top, scan to placement          18:46    11 min
Top, clock tree                 18:57    10 min
Top, global route               19:07    9 min
Top, detailed route             19:16    45 min
Top, routed ECO (one round)     20:01    55 min
Top, final stage and GDS        20:56    9 min
Top's sign-off run              21:05    37 min
Own checks                      21:05    43 min
Views, view checks, figures     21:05    25 min
Latency report, first run       21:05    34 min
Latency report, repeated        21:42    18 min
=============================== ======== ==========

The views and the first latency run started once the top's GDS was written, beside the top's sign-off run and the own checks. The first latency run, without ``--netlist-commit``, wrote that the gate-level netlists came from an unrecorded commit: the script asks git for the commit in the netlist's real folder, and the build folder is a link out of the checkout. Its doc/latency.rst was set aside, the clone's files put back to the commit, and the run repeated with the commit named, as scripts/latency.mk provides for netlists kept outside a checkout. Apart from the netlists' commit and the build and simulation times (the repeat reused the first run's RTL build), the two reports are the same.

Verdicts
--------

``signoff run signoff/denc_shard.toml --record -j 12``::

   SIGNOFF PASS denc_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/springbok_denc.toml --record -j 12``::

   SIGNOFF PASS springbok_denc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote their figures to runs/signoff.csv in the clone, which is copied here; the partition's figures are those of rebuild-3 unchanged.

Afterwards, in the same clone and build, the release bars of the partition (``signoff run signoff/denc_shard.toml --release -j 8 --out build/signoff-release/denc_shard``, 19 minutes, beside a CI run) ended::

   SIGNOFF PASS denc_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its bench counts 15 items rather than 16, since an extra bench does not count at a release, and its record item compared the figures with runs/signoff.csv and passed. At commit 621642c the top's rows of runs/signoff.csv still held route-top-5's figures, which this record's commit (1173943) replaces with the release run's.

The top's release bars ran later on the same build, unchanged since the run above (its databases, GDS and views untouched), with the clone checked out at d90bfd4, whose flow inputs equal 621642c's and whose runs/signoff.csv holds the release run's figures. ``signoff run signoff/springbok_denc.toml --release -j 12 --out build/signoff-release/springbok_denc`` took 53 minutes (the deck 11 of them) and ended::

   PASS  record       38 of 38 items passed, 0 s
   SIGNOFF PASS springbok_denc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal the release run's (setup +33.5 ps, hold +16.0 ps, 283.5 mW, 28,828 cells), and ``lock`` passed 2 of 2. Release 1.0 is therefore released at both levels by the project's own definition.

Partition
---------

Every stage repeated rebuild-2 and rebuild-3: global route +15.0 ps with the flow's margins, the routed ECO from -2.4 to +4.8 ps, sign-off setup +4.8 ps at SS, hold +16.8 ps at SS and +7.0 ps at FF, IR drop 0.63%, 26,696 placed cells, 57.4% utilization.

Top
---

Global route read +10.5 ps with the flow's margins, as in rebuild-3; detailed routing ended 10 minutes sooner and at +4.2 ps with 12 pins over their slew limit (rebuild-3: +3.8 ps and 2). The routed ECO, whose repairs now estimate the nets that they create or change, ended clean in one round::

   figure                   routed    round 1
   wns_ss_ps                   4.2       11.5
   tns_ss_ps                   0.0        0.0
   hold_ss_ps                 36.5       44.9
   wns_ff_ps                 165.5      169.9
   hold_ff_ps                  2.8       18.6
   slew_violations              12          0
   cap_violations                0          0
   router_violations             -          0
   unrouted_nets                 -          0

   inserted cells 156 (150 hold buffers, 6 slew buffers), resized cells 2

As in eco-3, the slew buffer on ``key_valid[7]``'s long wire to lane 7's ingress is a BUFx16f (SLVT), and ``key_data[29]`` of partition 1 is driven by a BUFx24 that the ECO could not size further. The final stage, by the SDC alone, read +33.2 ps, on the path that missed by 3.8 ps in rebuild-3 (runs/rebuild-3.rst), now behind the BUFx16f that the ECO put on the port's wire::

   key_valid[7] (in)                            972.6   (external delay from the mean register, 482.1 + 450)
   g_lane[7].u_ingress/wire16663/Y BUFx16f_SL  1006.4   slew 17.0 (rebuild-3: a BUFx2 at 1013.9, slew 110.0)
   g_lane[7].u_ingress/wire2013/Y BUFx12f_SL   1082.2
   ... key_accepted, place6500, three gates     1316.4
   required                                     1349.7
   slack                                          33.3

Sign-off figures of the top (``--record``; every slack at SS, TT and FF in both modes):

- setup +33.5 ps at SS in ``func`` (``key_valid[7]`` into lane 7's ingress), +141.7 ps at TT, +194.0 ps at FF; shift +5,380.6 ps at SS.
- hold +37.3 ps at SS, +25.6 ps at TT, +16.0 ps at FF (``key_data[117]`` into lane 1's ingress).
- slew: no pin over; worst ``u_shard1/key_data[29]`` at 79.45 ps against the views' 80 ps at SS (77.09 TT, 76.12 FF).
- IR drop 0.71% on VDD and 1.02% on VSS (at most 2%); power 283.5 mW at TT, of which 262.3 mW in the partitions' macros and cells as their view gives them.
- the deck on 291 of 1,452 windows, drawn by its seed: 0 markers outside the 18 rules that stock blocks break too; GDS wires and cells match the database.
- clocks (16 items), port skew 47.0 ps (at most 50), mean ``clk`` arrival 449.0 ps at SS and 285.7 ps at FF, ``pclk`` 208.1 and 137.7 ps.
- die area 141,280 um2 within its goal (139,500 to 142,300); 28,828 placed cells, 16,933 synthesized; 197,475 logic cells over both levels.

Figures through a macro path rest on the typical-only SRAM views and are estimates.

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
Flat timing, partition          pass at SS and FF in both modes (setup +4.8 ps, hold +16.8 ps SS and +7.0 ps FF)
Flat timing, top                pass at SS and FF in both modes: setup +4.8 ps at SS in func (inside a partition, as alone), boundary setup +36.0 ps, hold +22.1 ps SS and +8.3 ps FF
Clock tree, partition           pass: skew 35.7 ps, insertion 220.6 to 256.3 ps at SS (limits 80 and 350)
Clock tree, top                 pass: skew 59.1 ps at SS outside the designed groups, insertion 448.6 to 507.7 ps (limit 570); groups pass (reply crossbar offset 53.7 ps, key_ready offset 30.8 ps); partitions -3.7 to -0.6 ps from the top's register mean at SS, -10.3 to -5.4 ps at FF (limit 50)
=============================== ==============================================================

Views
-----

``make views`` wrote both levels' folders in 18 minutes (the partition's and the top's Liberty at each corner in a session of its own). ``make check-views`` passed every item at both levels: manifests, 777 top and the partition's signal pins between LEF and netlist, Liberty pins and clocks against each mode's SDC at three corners, GDS top cell and size against the LEF (439.344 by 321.570 um), and Liberty port timing against routed timing within 5% at each corner (for example ``code_value[12]`` fall 593.6 ps against 593.8 ps at SS). ``make check-views-cases`` reported a miss on both bad views (a renamed LEF pin and a Liberty clock pin removed). The manifests, as ``make views`` wrote them (the partition's at 21:13, the top's at 21:23)::

   design denc_shard
   commit 621642cb4b1715bf285307f65b532c788b1c97f8
   dirty no
   build /var/cache/clean/main/build/denc_shard
   date 2026-12-26T21:13:35Z
   parasitics one RC set in the kit (rcx_patterns.rules) for SS, TT and FF, one extraction under three names
   sram fakeram_256x64 has a typical timing view only, so every corner's timing through it is an estimate

   95b697e9ab618d60cd897877e269413b3d5a6218fdf82f5430a8c11b46ab7ddf  denc_shard.gds
   2d759004d80ca7ba46eaf222300553957b91cd4fa554738cb38b6b6ea4660f7f  denc_shard.lef
   721e1c966c776c0d63301653544beaab934d6fe56c43b9f2eaab24a112533760  denc_shard.v
   6909d20024859eb593058188fb4e0e6ecb04024eff318c4e548552e57b8b1846  denc_shard_physical.v
   f7167ea15c0a3c0869c9746b0a6ecbca5b5921fca57628d2f19963d76353a242  denc_shard_ss.lib
   8ffa1f46d04e9a400196220927dc5aac67fc763b9bff4c06067392a4fa7ad5c5  denc_shard_ss.spef
   04b61a7b5b716f31151b9a0df6516d7e13086549f3e0e5ff6390e4ba805797b9  denc_shard_func_ss.sdc
   67104f54ece38296cbaf34c16cd2174fb5870db8eee3d332486663dbb30bc06c  denc_shard_shift_ss.sdc
   b3a372e0b7338919a078ae6b7e6088b3ff3b1f2891b83015d6a3dc10d0300836  denc_shard_tt.lib
   8ffa1f46d04e9a400196220927dc5aac67fc763b9bff4c06067392a4fa7ad5c5  denc_shard_tt.spef
   05f1b84eccd5fc010a8da42982ccdecf3859d2906a60e02b85814c913cdf82ba  denc_shard_func_tt.sdc
   5381c345f7715ac6e65c9d3f3f4f5cf00933c8b2d50ee40432628ab14353aa3f  denc_shard_shift_tt.sdc
   11c53b10c6aab55b78e312d775a9566c079d6c06186a17be72d48fb2d356f113  denc_shard_ff.lib
   8ffa1f46d04e9a400196220927dc5aac67fc763b9bff4c06067392a4fa7ad5c5  denc_shard_ff.spef
   791980219744e5ebdc36871bc6a8776d2c20d60988235037d633b773df587824  denc_shard_func_ff.sdc
   e433676990610a96ce2ebcb10684df1aaafe5419d6d0ae84e58034e1abc4b55b  denc_shard_shift_ff.sdc

::

   design springbok_denc
   commit 621642cb4b1715bf285307f65b532c788b1c97f8
   dirty no
   build /var/cache/clean/main/build/springbok_denc
   date 2026-12-26T21:23:45Z
   parasitics one RC set in the kit (rcx_patterns.rules) for SS, TT and FF, one extraction under three names
   sram fakeram_256x64 has a typical timing view only, so every corner's timing through it is an estimate

   f24cbbd25ab22699e84b3b7e63907ecf6ed6cc46033bf1c296738589583f0f7d  springbok_denc.gds
   6c8c39f2975891b959301b370b3dfce0775887edb9e1771e5b00c67f287c81d4  springbok_denc.lef
   a216311da5eac49e147b6920579461255628ac74f6df2240ec2538a5f1047fc8  springbok_denc.v
   994a9fade7cd5f6f3302c93e1c2c1caeeb348988a01908eea40825d5ef200899  springbok_denc_physical.v
   ff4147c852cef7258c69e41aefc90a6aa3c2715430fd8e704094758385b5ec0a  springbok_denc_ss.lib
   bcbc8b76f55d517a19d0f04f7a0c3087c2e95c6d1f07851c7579d712bce252be  springbok_denc_ss.spef
   4726462a432a5ba760446c2e4f77a22c78125ad6465c60bfb2cb585a0df86ab4  springbok_denc_func_ss.sdc
   c717df038c6abece9d0e87baa1f29c323b2406b1ccdbba3394bff61c8119197c  springbok_denc_shift_ss.sdc
   f78b573f55d30bf70cc5a0b05e360cf2970bd506dcf461e575f22dd3ed72012c  springbok_denc_tt.lib
   bcbc8b76f55d517a19d0f04f7a0c3087c2e95c6d1f07851c7579d712bce252be  springbok_denc_tt.spef
   71307c009fdb21eff3ec0603d36ff2db0418f9bf6c670bcea85f754c8d004a24  springbok_denc_func_tt.sdc
   e068f02f68c22d636c2405727d320b72bb0ea20b58e0177c15a544fb9ec5644a  springbok_denc_shift_tt.sdc
   36a409e43075d5b8bc4f2af27c9ea23e7beb3b43c7c4f633f195e89568e0b02d  springbok_denc_ff.lib
   bcbc8b76f55d517a19d0f04f7a0c3087c2e95c6d1f07851c7579d712bce252be  springbok_denc_ff.spef
   557339cd1558f76626021575751dcc5d05145e7fc8060d0e7e0a43853940c429  springbok_denc_func_ff.sdc
   e88761130499547051cc85c0b59b98afc412fd2ed1ca75135f08c4d7285ce744  springbok_denc_shift_ff.sdc

``make integration-figures`` gave the same outline, grid, pins, supply shapes, row clearances and register counts as on route-top-5's databases; the scan chains' top segments and the routed wire lengths differ (doc/integration.rst).

Latency
-------

``make latency`` (scripts/latency_report.py) ran the bench's ``test=workload`` and ``test=latency`` on the RTL and on the release's final netlists of both levels (gate level, the kit's TT cell models and the project's macro model, no delays); all four runs ended BENCH PASS, and doc/latency.rst is the report that it wrote. In both tests every key was accepted and returned at the same edges, and hit or missed alike, at RTL and at gate level (308,854 keys of ``test=workload``, 4,768 of ``test=latency``).

The release run named the netlists' commit with ``LATENCY_FLAGS="--netlist-commit 621642c..."``, since the script then asked git in the netlists' real folder, which lay outside the checkout. From commit 06cd17a on, the final stage writes ``final.v.built`` (commit, uncommitted-change flag and sha256) beside each netlist and the report reads it, with no option. On this build, which predates the record, the report stops as it should::

   $ scripts/latency_report.py --record-only --work scratch \
       --shard-netlist .../denc_shard/final.v --top-netlist .../springbok_denc/final.v
   LATENCY ERROR: Broken: .../denc_shard/final.v has no build record (.../denc_shard/final.v.built,
   written by scripts/built_by.sh in the flow's final stage), so the commit that built it is unknown

(exit 2; the build folder's path is shortened here). ``make check-latency-cases`` runs the same refusal on a netlist without a record and on one whose record names another netlist, and reads a record written for its netlist.

To show the record on real netlists, a copy of this build was taken into a checkout of 1f5e8db (flow inputs equal to 621642c's) and its final stages were removed and rebuilt by make (``make final-shard final-top``; the partition's views were rewritten with the same content, so nothing else reran). Both final netlists came out byte for byte equal to the release run's (sha256 f37bce7f2d2840be and e0316f8a5440c9bf), each with its ``final.v.built``. ``make latency THREADS=2`` then ran with no option and wrote doc/latency.rst, which names the netlists as built at commit 1f5e8db4e834; every latency figure equals the release run's (58 minutes on a loaded machine).

- Uncontended: 7 cycles for every hit and 17 for every miss, on every lane, at RTL and at gate level (bounds 7 and 18).
- Hit phase: 8.000 keys per cycle, every key 7 cycles.
- Miss phase: 4.778 keys per cycle; mean 33.42, P50 32, P99 59, maximum 96 cycles. The 96-cycle key is a miss on lane 4 whose request to shard 1 was refused 13 times (66 cycles) while the shard granted 48 requests of other lanes and 4 younger ones of the same lane, since the crossbar's fairness is kept per lane (README, section Open).
- Mixed phase: 7.287 keys per cycle; mean 31.37, P50 31, P99 52, maximum 76 cycles; 89.6% of the cycles beyond the uncontended latency are spent in the ROB behind older misses of the lane.

These figures equal those of the first latency run, whose report named the netlists' commit as not recorded (section above).

Rebuild-4: the counter snapshot fix, laid out again
===================================================

Release 1.0's counters cleared the snapshot on the core reset at any ``clk`` edge, while the snapshot ack, which has no reset, could be high and the register file could be loading ``prdata`` from the snapshot across the crossing (review row S1). Commit 5e30eaf loads the snapshot only by a take, at the edge at which the ack rises, with zeros during core reset, and adds the simulation-only assertion ``snapshot_held`` (the snapshot does not change at an edge with the ack high on both sides). Commit 16c74f6 makes ``test=resets`` start a core reset at every ``clk`` cycle of a counter read and the 20 cycles after it (offsets 0 to 70), where it had stepped by three after offset 24.

Bench
-----

Verilator builds of the bench (``--binary --timing --assert``), run from the project's root:

=========================================== ==================== ===============================================================
RTL and bench                               ``test=resets``      Result
=========================================== ==================== ===============================================================
9d4985b's counters with the assertion added earlier sweep         assertion fires for resets at 24 offsets between 4 and 31
9d4985b's counters with the assertion added every-cycle sweep     assertion fires for resets at every offset from 4 to 32 (29 reads)
5e30eaf's counters                          every-cycle sweep     BENCH PASS, 58,741 cycles (46,791 before), no assertion
=========================================== ==================== ===============================================================

With ``--assert`` the first firing stops the run (``Assertion failed in springbok_denc_tb.dut.u_counters.snapshot_held``, at 8,630 ns, offset 4); the offsets were counted with the error limit raised. The bench's own check of the read's value does not see the defect: in RTL simulation the read returns either 0 or the count, and both are accepted, so only the assertion shows it. On 5e30eaf every run of the bench list passed. The same builds showed that the bench, started outside the project's root, read no vectors and still ended BENCH PASS; commit 53db4c4 makes an unreadable vector file a bench error (``test=registers`` from /tmp: BENCH FAIL, "cannot read tests/cases/hash_matrix.hex").

``make test`` passed on a clean clone of d8300d1 with an empty HOME (7 of 7, 8 minutes), with the top's ``mutants`` and ``coverage`` on the changed counters.

Build
-----

A fresh clone of main, with its build folder linked to an empty cache folder, ran in phases, since the RTL and then the top's clock script changed while it ran. Make redoes a stage only when the content of its inputs changes.

===================================== ======= ============== ===============================================================
Phase                                 Commit  Ran (UTC)      Result
===================================== ======= ============== ===============================================================
``make -j2 gds-shard abstract-shard`` 9d4985b 02:37 to 03:54 partition to GDS and its three timing views
``make -j3 signoff``                  53db4c4 03:54 to 04:19 partition's sign-off run, top stopped at global route, -15.0 ps
``make -j3 signoff``                  0ac8ef3 04:24 to 06:22 top from its clock tree to GDS, both sign-off runs, own checks
views and latency report              0ac8ef3 05:52 to 06:15 beside the sign-off runs, in the same clone
the top's ``signoff run`` again       ef1c073 06:19 to 06:43 with the reply crossbar's group as a listed offset
===================================== ======= ============== ===============================================================

The partition's synthesis reruns when any RTL file changes, and with 5e30eaf's counters it wrote the same netlist byte for byte, so nothing after it reran. Its final netlist equals release 1.0's (sha256 f37bce7f2d2840be).

Top clock tree
--------------

The top's synthesis gave 16,779 cells (release 1.0: 16,933), with 3,894 flops as before: the snapshot's 160 flops lost their reset gating. The first top run stopped at global route, where the flow refuses to route with setup missed::

   groute: wns_ps -120.4
   repaired: wns_ps -15.0
   repaired: hold_ff_ps -23.5
   FLOW-FAIL setup misses by 15.0 ps at global route

The worst paths ran from ``key_data`` inputs through chains of up to 14 hold buffers into lane 0's ingress registers. The clock script's outlier move had put 119 of those registers, 26 to 27 ps after the mean, onto one BUFx8 leaf, ``clkbuf_leaf_33_clk``, 40 to 50 um away (``cts: 149 of 3676 clk registers moved``). With 97 fF on that leaf their clock pins saw 325 ps of slew and 107 ps of wire, so they arrived about 150 ps after the mean. Hold at FF then asked for the buffer chains, and the setup repair at SS, which removed 77 of them, left hold at -6.6 ps, so the two could not both be met. Commit 0ac8ef3 bounds the move: a register goes only to a tree buffer within 25 um, the radius at which ``split_far_sinks`` gives far sinks a buffer of their own, and each buffer takes at most four. With it::

   cts: 30 of 3676 clk registers moved and 119 kept, mean 528.3 ps
   cts:       wns_ps 12.2  (first run: -146.7)
   groute:    wns_ps -47.2, hold_ff_ps 1.5
   repaired:  wns_ps 6.3, hold_ss_ps 39.1, hold_ff_ps 19.0

Top route and ECO
-----------------

Detailed routing ended with no violation in 30 minutes (10,853 after the first pass). The routed ECO repaired on the extracted wires, routed the whole top again from its guides and ended clean in one round::

   figure                   routed    round 1
   wns_ss_ps                   8.6       15.4
   hold_ss_ps                 40.8       41.5
   wns_ff_ps                 191.2      196.6
   hold_ff_ps                  7.5       16.5
   slew_violations             101          0
   router_violations             -          0

   inserted cells 285 (271 hold buffers, 14 slew buffers), resized cells 16

Release 1.0's routed top had 12 slew misses before its ECO; this one had 101, all cleared in the round. The final stage, by the SDC alone, read +34.3 ps of setup at SS.

Sign-off
--------

The partition's run (``--record``, at 0ac8ef3, with the kit's lock reachable) ended::

   SIGNOFF PASS denc_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal release 1.0's, so runs/signoff.csv did not change. The top's first run failed one item::

   FAIL  clocks       15 of 16 items passed
   port_skew/func/SS/clk: 0.058361 ns (at most 0.05), u_reply_xbar/lrsp_code_INVx1_ASAP7_75t_L_Y_31_A_DFFHQNx1_ASAP7_75t_L_QN/CLK
   at 0.5191, mean 0.4607; 2 of 1264 port registers over
   SIGNOFF FAIL springbok_denc (not signed off): 28 passed; failed: clocks

The two registers belong to the reply crossbar's stage 2, the group that the clock script delays by 55 ps on purpose, and the scan stitch had made them the last registers of chains 2 and 3 (``scan_out[2]`` from ``lrsp_code ..._Y_91``, ``scan_out[3]`` from ``lrsp_code ..._Y_31``), so in ``func`` they drive a port. Every slack of those ports passed in both modes. Commit ef1c073 lists the group as a ``[[timing.offset]]`` with its reason, and the top's run was repeated on the same databases:

::

   PASS  clocks       16 of 16 items passed
   port_skew/func/SS/clk: 0.029556 ns (at most 0.05), g_lane[2].u_ingress/key_ready_... at 0.4903, mean 0.4607;
   0 of 1262 port registers over
   SIGNOFF PASS springbok_denc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Keeping the designed groups off the chains' last positions in the stitch would remove the case. It changes the top's placement stage, so it was not run here.

Sign-off figures of the top (second run, every slack at SS, TT and FF in both modes; release 1.0's in brackets):

- setup +34.3 ps at SS in ``func`` (+33.5), +160.2 ps at TT, +203.4 ps at FF; hold +40.9 ps at SS, +26.4 ps at TT, +10.4 ps at FF (+16.0), into partition 2's ``key_data[50]``.
- slew: no pin over; the closest partition input is ``u_shard6/sreq_tag[49]`` at 71.65 ps against the views' 80 ps at SS (release 1.0: ``u_shard1/key_data[29]`` at 79.45 ps).
- IR drop 0.71% on VDD and 1.02% on VSS; power 283.2 mW at TT (283.5), 262.3 mW of it in the partitions.
- the deck: no marker outside the classes that stock blocks break; GDS wires and cells match the database.
- 16,779 synthesized and 28,149 placed cells (16,933 and 28,828), 482,237 um of wire (480,505), 197,321 logic cells over both levels; die area 141,280 um2 within its goal.
- mean ``clk`` arrival 460.7 ps at SS and 294.7 ps at FF (449.0 and 285.7), ``pclk`` 218.4 and 141.8 ps (208.1 and 137.7).

Figures through a macro path rest on the typical-only SRAM views and are estimates.

Own checks
----------

All ran by make in the same clone, on the final databases, and each also missed on its bad input.

=============================== ==============================================================
Check                           Result
=============================== ==============================================================
Floorplan and scan targets      pass at both levels (17 top chains, 3,894 top scan flops)
Withdrawn macro                 pass, every netlist of both levels
Scan shift                      pass: partition 2 chains of 1,942 and 1,941 flops; top 17 chains of 50 to 2,321 flops, 34,958 in all
Four-state reset run            pass, 0 unknown samples
SLVT share                      pass, 2.1% partition, 0.2% top, 1.9% flat
Flat timing, partition          pass at SS and FF in both modes (setup +4.8 ps, hold +16.8 ps SS and +7.0 ps FF)
Flat timing, top                pass at SS and FF in both modes: setup +4.8 ps at SS in func (inside a partition), boundary setup +32.7 ps, hold +22.1 ps SS and +2.9 ps FF
Clock tree, partition           pass: skew 35.7 ps, insertion 220.6 to 256.3 ps at SS
Clock tree, top                 pass: skew 59.8 ps at SS outside the designed groups, insertion 461.0 to 520.8 ps (limit 570); groups pass (reply crossbar offset 54.5 ps, key_ready offset 22.0 ps); partitions +11.5 to +43.1 ps from the top's register mean at SS, +5.2 to +32.9 ps at FF (limit 50)
=============================== ==============================================================

The partitions now stand up to 43.1 ps after the top's register mean (release 1.0: 3.7 to 0.6 ps before it), 6.9 ps inside the limit: the partitions' trunk arrives 28 to 56 ps later than in release 1.0, while the top's register mean rose 12.5 ps. Flat hold at FF is +2.9 ps, against +8.3 ps in release 1.0.

Views and latency
-----------------

``make views`` wrote both levels' folders, and their manifests name commit 0ac8ef3, without uncommitted changes. ``make check-views`` passed every item at both levels (for example ``code_value[12]`` fall 598.3 ps in the Liberty against 598.6 ps routed at SS), and ``make check-views-cases`` reported a miss on both bad views. ``make integration-figures`` gave the figures of doc/integration.rst, where the scan chains' top segments, the clock figures and the slacks changed.

``make latency`` wrote doc/latency.rst from the RTL and the final netlists (top built at 0ac8ef3, the partition at 9d4985b, byte for byte release 1.0's). All four runs ended BENCH PASS, every key was accepted and returned at the same edges at RTL and gate level, and every latency figure equals release 1.0's (miss phase maximum 96 cycles, hit 7).

Not run
-------

The release bars (``signoff run --release``) at either level, the message models (``make model``), and the order monitor of release 1.1. The own checks and the views ran before commit ef1c073, which changes only the top's sign-off configuration.

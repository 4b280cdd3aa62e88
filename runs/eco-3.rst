Routed ECO of the top with estimated new nets
=============================================

Rebuild-3's routed ECO left the top at -3.8 ps by the SDC (-22.6 ps with the flow's margins) and two partition inputs over their 80 ps slew limit (runs/rebuild-3.rst). Its log gives the cause: with the parasitics read from the extracted SPEF, ``repair_design`` and ``repair_timing`` had no estimator and warned four times ``EST-0027 no estimated parasitics. Using wire load models``. The kit's Liberty has no wire load model, so a net that a repair created had no wire in their eyes: the slew buffer that they put on ``key_valid[7]``'s long wire was a BUFx2, which gave 110 ps of slew once routed.

Commit 6ffb183 sets the estimator's source to placement after the SPEF is read (``est::set_parasitics_src placement``). The estimator then gives each net that a repair creates or changes a Steiner-tree estimate and updates only the nets that an edit invalidates, so the others keep their extracted values. The partition keeps its unestimated repairs (``eco_estimate_new_nets 0`` in its setup), since its record ends clean after one round. The detailed-routing source was tried first and stopped in ``repair_design`` with RSZ-0074 (no global routes to buffer along on a routed database).

Runs
----

Both runs start from rebuild-3's routed top (``9_route.odb`` of the clean clone of 41e4988, built at 14 threads), with rebuild-3's partition views, outside make, each in a folder of its own:

- eco-3a: the ECO script of 0fd888d with the placement source added, at 6 threads, then the final stage and GDS of 0fd888d at 14 threads, the sign-off command (``-j 11``, without ``--record``) and the top's own timing and clock checks.
- eco-3b: the ECO script of commit 6ffb183 at 14 threads, the thread count that make pins for the top, so that its repairs and routes are the ones a clean build of that commit gives if the top's earlier stages repeat rebuild-3's; then the same final stage, sign-off command and own checks.

eco-3a
------

The repairs' own count of unannotated drivers stayed at 449 from before them to after 160 new cells, so every new net had an estimate, and no EST-0027 was written. The slew buffer on ``key_valid[7]``'s wire is now a BUFx16f (SLVT), where rebuild-3's was a BUFx2::

   figure (flow margins)  routed   estimate   round 1 (extracted)   rebuild-3 round 1
   wns_ss_ps                3.8       12.0       14.6                  -22.6
   hold_ss_ps              36.7       43.3       33.0                   42.6
   hold_ff_ps               2.6       20.0       14.2                   19.3
   slew_violations            2          1          0                      2
   router_violations          -          -          0                      0

   inserted cells 160 (152 BUFx2 hold buffers, 8 slew buffers), resized cells 2

One round was clean, so the loop stopped there. The final stage, by the SDC alone: setup +41.7 ps, hold +33.0 ps at SS and +14.2 ps at FF. Rebuild-3's worst path, after the ECO (final stage's report, SS; the figures in brackets are rebuild-3's, from its sta run in runs/rebuild-3.rst)::

   key_valid[7] (in)                           973.1   (external delay from the mean register, 482.5 + 450)
   g_lane[7].u_ingress/wire16665/Y BUFx16f    1007.7   slew 18.5   (rebuild-3: BUFx2, 1013.9, slew 110.0)
   g_lane[7].u_ingress/wire2013/Y BUFx12f     1074.2               (rebuild-3: 1116.3)
   ... key_accepted, place6500, four gates    1308.2
   required                                   1349.9
   slack                                        41.7   (rebuild-3: -2.6; -3.8 in its final stage)

Sign-off command (``signoff run signoff/springbok_denc.toml -j 11 --out`` a folder of its own)::

   SIGNOFF FAIL springbok_denc (not signed off): 25 passed; failed: slack, electrical, levels, record

- slack: every timing item passes; setup +42.6 ps at SS in func (``key_valid[7]`` into lane 7's ingress), hold +33.0 ps at SS and +14.2 ps at FF. The one failing item is the pending row, which nothing fails under any more.
- electrical: every item passes; worst slew ``u_shard1/key_data[29]`` 79.45 ps against 80 at SS, driven by a BUFx24 that the ECO could not size further. Again only the pending row fails.
- levels: the run's folder held no sign-off run of the partition, so its GDS counted as unjudged; the power figure (21.2 mW) left the partitions out for the same reason. record: the figures differ from route-top-5's in runs/signoff.csv (setup, cell area, and the power above); a run with ``--record`` writes them instead.
- pass: size, design, structure, equiv, crossings, bench, placement, gatesim, rtl, coverage, lvs, grid, power, mutants, parasitics, corners, macros, exceptions, constrained, clocks, sdc, routing, ir, drc (4,211 s, 291 of 1,452 windows), goals.

Own checks, on the same databases with rebuild-3's partition:

- flat timing passes at SS and FF in both modes: SS func setup +4.8 ps (inside the partition), hold +20.5 ps, partition boundaries setup +33.1 ps; FF func hold +7.8 ps.
- the clock tree check passes at SS and FF: skew 59.7 ps outside the designed groups, insertion 449.0 to 508.7 ps, groups pass (reply crossbar offset 53.6 ps, key_ready offset 31.2 ps), partitions -3.6 to -0.4 ps from the top's register mean.

eco-3b
------

The ECO at 14 threads (1 h 30 min, beside eco-3a's sign-off run) wrote the same change list as eco-3a's, line for line, and the same figures (+14.6 ps with the flow's margins, hold +33.0 and +14.2 ps, no slew or load miss, no router violation), and its final stage wrote the same DEF and netlist (equal checksums). So the thread count did not change this ECO's routes.

Its sign-off run had what eco-3a's folder lacked: rebuild-3's sign-off run of the partition, beside it as ``build/signoff/denc_shard``, and ``--record`` (the figures went to the experiment clone's runs/signoff.csv, not to this repository's). In that clone the two pending rows of the top's slack and electrical items were removed, since nothing fails under them::

   signoff run signoff/springbok_denc.toml -j 12 --record --out (a folder of its own)
   SIGNOFF PASS springbok_denc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- slack 30 of 30: setup +42.6 ps at SS, +138.4 ps at TT, +189.0 ps at FF in func; hold +33.0 ps at SS, +21.9 ps at TT, +14.2 ps at FF; shift mode alike for hold.
- electrical 13 of 13: no pin over its slew or load limit (worst slew ``u_shard1/key_data[29]`` 79.45 ps against 80).
- power 283.5 mW (262.3 mW of it the partitions' macros, typical-only views: an estimate), IR drop 1.02%, die area 141,280 um2 within the goal, levels pass with the partition's run, drc 2,853 s (12 jobs).

Own checks on its databases, with rebuild-3's partition: flat timing passes at SS and FF in both modes (the same figures as eco-3a), the clock tree check passes at both levels (as eco-3a), and the SLVT share is 0.2% at the top and 1.8% flat (28,832 standard cells at the top).

The layout is rebuild-3's with 160 cells added and 323 nets routed anew, so no new picture was made; runs/springbok_denc_final.png stays rebuild-3's.

What this shows and what it does not
------------------------------------

Estimating the new nets closed all three misses of rebuild-3 in one round on its routed top, alike at 6 and 14 threads, and the sign-off command passes that top. The slew at ``u_shard1/key_data[29]`` passes by 0.55 ps, on a net whose driver is already the largest of its family; a different route can put it over. Neither run is a clean build: the partition is rebuild-3's, and the top's stages up to detailed routing are rebuild-3's, from commit 41e4988, whose later commits change only the ECO, the final stage's filling (the same fillers), the partition's setup (one variable that its ECO reads, 0 as before), the sign-off jobs and the records. A clean build of 0fd888d, started from a fresh clone at 11:44 with ``make -j3 SIGNOFF_JOBS=12 signoff``, was stopped at 13:50, in the top's global placement, once eco-3a had shown the fix; its partition had repeated rebuild-3's (the same ECO figures, an identical SS view). The pending rows stay until a clean build of the current commit passes.

ECO 1, third iteration: extracted values for the wired nets, repair rounds at global route
==========================================================================================

The release 1.1 ECO stage ran again from eco1-2's placed database (``1_placed.odb``, scripts of commit acbff6e up to placement) in the same working build, at 8 threads. The global-route stage is that of commit d9bbf13.

Timing at global route
----------------------

In eco1-2 the global-route stage estimated every net from the global router, the release's clock tree and every wired net among them, since ``estimate_parasitics -global_routing`` drops every SPEF value. With the release's SPEF read on the same database, the release paths were met: the scan path from ``clear_busy[6]`` into the reply crossbar, -25.5 ps of hold at FF in eco1-2, read +27.4 ps, and the crossbar register at the head of eco1-2's worst path had its clock at 473.3 ps rather than 360.7 ps. eco1-2's worst paths through the crossbar's reset register were therefore partly an artefact of the estimate, not a missing buffer tree.

``est::estimate_parasitic_net`` was tried first to estimate only the nets without wires. It estimates by the Steiner tree whatever source is set (2.49 fF on an OR4x1's net, as at placement), and that run read +13.8 ps. The stage now writes the global router's estimate of the 4,651 nets without wires to a SPEF, joins it with the release's SPEF for the nets that keep their wires (flow/springbok_denc/eco1_merge_spef.py), and reads the joined file::

   eco1_merge_spef: 29597 extracted nets kept, 292 extracted nets replaced, 4651 estimated nets written
   Found 449 unannotated drivers.
   eco1 global route: wns_ss_ps -186.4
   eco1 global route: hold_ss_ps 33.9
   eco1 global route: hold_ff_ps 11.2
   eco1 global route: slew_violations 32

The 449 unannotated drivers are those of the release (constant and tie nets). The worst paths now run through the patch's logic: a release arbitration cone of four or five gates to about 490 ps after the clock, a tapped release net with the patch's loads (17.5 fF and 200 ps of slew on an x1 NOR2), and six to eight of the patch's gates with nets of 16 to 22 fF.

Repair rounds
-------------

Repairs with the global-routing source stop at once with RSZ-0074 on a net that keeps its wires, which the global router has no route for. A round therefore repairs with the placement source, which only the nets that it edits take, places the new and resized cells, takes the wires off their nets, routes every net without wires again and reads the joined SPEF anew. With the kit's wire values the repairs read +12.2 and +12.9 ps after each round while the global routes read -126.1, -74.8 and -85.0 ps. Over the 4,651 routed nets the global route's wire capacitance was 1.53 times the kit's value per um of half perimeter (1.37 for nets under 5 um, 1.94 for nets of 20 to 50 um), so the repairs' estimate takes the kit's values times 1.6 (run 7).

============== ============ ========== ========== ========== ========== ==========
At SS          Global route Run 6, 1   Run 6, 2   Run 6, 3   Run 7, 1   Run 7, 2
============== ============ ========== ========== ========== ========== ==========
Setup          -186.4 ps    -126.1 ps  -74.8 ps   -85.0 ps   -72.4 ps   -107.0 ps
Setup TNS      -12,784 ps   -6,690 ps  -1,258 ps  -1,214 ps  -1,075 ps  -748 ps
Hold at SS     +33.9 ps     +40.6 ps   +40.6 ps   +40.6 ps   +40.7 ps   +40.6 ps
Hold at FF     +11.2 ps     +18.2 ps   +18.6 ps   +18.6 ps   +18.6 ps   +18.6 ps
Slew misses    32           41         85         0          37         42
============== ============ ========== ========== ========== ========== ==========

Run 7's repairs read -4.3 ps after round 1 and +12.1 ps after round 2, against -72.4 and -107.0 ps from the global routes, and the stage stopped after round 2, which gained nothing on the worst slack. Each round routes every net without wires again, and the worst slack moved between rounds by tens of ps while the total fell. Overflow stayed at 0 in every round, and the changed nets' wire grew from 78,162 to 81,337 um. Many of the slew misses are on ``scan_en`` leaves that the new flops joined (up to 349 ps against 320 ps). Those nets are constant in the functional mode, where the repairs leave it, so the final stage's repair round now sizes up the drivers of such pins.

Detailed route
--------------

The detailed route (flow/springbok_denc/eco1_route.tcl, 8 threads, beside a clean build at 14 threads) took run 7's database, where 803 nets had lost their wires in the rounds and every net without wires had new guides. It was stopped in its fourth pass, 1 h 50 min in, since it no longer converged:

=========== ======== ==========
Pass        Took     Violations
=========== ======== ==========
0           40 min   20,597
1           47 min   7,490
2           10 min   6,899
3           stopped  n/a
=========== ======== ==========

After pass 2 most were on M2 (2,487 shorts, 1,728 end-of-line keep-outs, 395 end-of-line and 231 spacing), fewer on M3 and M4::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0   2487     25    299      1    159      1     32
   eolKeepOut           0   1728      0    461      0    268      0     27
   EOL                  0    395      0    140      0     52      0      6

The new cells stand among the release's crossbar cells in the spine's centre, about 190 to 255 um in x and 150 to 185 um in y (runs/eco1-3_region.png, from ``1_eco.odb`` by flow/springbok_denc/eco1_picture.tcl, new cells and flops highlighted), the densest part of the spine. Global route read no overflow there. Its capacity counts free tracks in cells of 0.57 um and does not see the pin access of packed cells, which is the likely cause of the difference.

.. image:: eco1-3_region.png

Not run on this iteration: the final stage (extraction and its repair round), GDS, the sign-off run of signoff/springbok_denc_eco1.toml and the own checks on the ECO's database. ``equiv``, ``frozen`` and the scan check last ran in eco1-1.

Padding
-------

Run 8 repeated the placement and global-route stages in a scratch build from release 1.0's routed top, with two sites of padding on each side of the new cells in the global placer (one before) and one site on each side of every moving cell at each detailed placement. The rounds then converged:

============== ============ ========== ========== ========== ==========
At SS          Global route Round 1    Round 2    Round 3    Round 4
============== ============ ========== ========== ========== ==========
Setup          -157.7 ps    -13.2 ps   -10.4 ps   +15.7 ps   +15.7 ps
Setup TNS      -7,812 ps    -29.2 ps   -33.3 ps   0          0
Hold at SS     +33.7 ps     +40.8 ps   +40.7 ps   +40.6 ps   +40.6 ps
Hold at FF     +10.4 ps     +17.5 ps   +17.4 ps   +17.5 ps   +17.5 ps
Slew misses    138          99         75         40         40
============== ============ ========== ========== ========== ==========

Of the 40 slew misses after round 4, 38 were ``scan_en`` pins of new flops, up to 365 ps against 320 ps. Sizing up their drivers, tried on run 8's database with the merged SPEF, took three BUFx16f to BUFx24 and left 36, since the misses come from the leaves' wires. Commit 9cd6522 therefore gives each group of new flops its own ``scan_en`` buffer at the group's centre, fed from the host flop's leaf, keeps the padding and sizes up slew drivers in each round; that version ran as run 9 in a second scratch build, with the scripts of that commit, from release 1.0's routed top to the end of the global-route stage:

============== ============ ========== ========== ========== ==========
At SS          Global route Round 1    Round 2    Round 3    Round 4
============== ============ ========== ========== ========== ==========
Setup          -206.6 ps    -39.6 ps   -28.0 ps   -8.1 ps    -0.3 ps
Setup TNS      -9,119 ps    -232.2 ps  -215.9 ps  -30.3 ps   -0.3 ps
Hold at SS     +33.1 ps     +40.6 ps   +40.6 ps   +40.7 ps   +40.7 ps
Hold at FF     +10.2 ps     +17.3 ps   +18.1 ps   +18.4 ps   +18.1 ps
Slew misses    18           0          3          0          0
============== ============ ========== ========== ========== ==========

The 173 ``scan_en`` buffers took the slew misses away, overflow stayed at 0, the changed nets' wire came to 83,383 um, and 868 nets lost their wires in the rounds. Setup ends 0.3 ps short with the flow's margins, on one endpoint. The picture above is run 7's; the padded cells cover about the same area.

Next
----

A detailed route of run 9's placement, whose free sites should also relieve M2, then the final stage with its repair round on the extracted wires, GDS and the sign-off run. Its passes cost about 1 h 40 min on this machine under load, so it should start early in a session.

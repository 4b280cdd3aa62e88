Top with its ports' registers placed and grouped
================================================

The top of commit c5a9856, with the clock script's fix of commit 2548bb1 (the second skew group first stopped the tree on a taken instance name), was built by make in a working build with 10 threads on the views of route-4's partition, whose final stage was taken from its routed database (runs/route-4.rst). The top's own final stage was taken from its routed database too. It is not a clean checkout.

Changes and causes
------------------

route-top-2 missed setup by 16.1 ps on two outputs, and the sign-off command's timing groups found 19 slew pins and 4 pclk pins over the TT slew limit.

- ``code_value[3]``: its egress register stood beside the reply crossbar, 220 um of wire from its pin on the east edge, and the path took 472 ps against the 500 ps budget's room. After global placement each register that drives a code pin moves, with the inverters and buffers between, 3 um inside the east edge at its pin's height (``flow/springbok_denc/ports.tcl``). Placement went from -4.8 to +10.9 ps on route-3's views.
- ``scan_out[6]``: a partition's chain output crossed 260 ps of top wire to the south edge. Each top chain now ends on the top register of its segment nearest its ``scan_out`` pin.
- pclk: the presetn synchronizer's registers were up to 97 um from their leaf buffer. A pclk leaf's registers more than 25 um from it get a buffer of their own at their centre (3 added).
- The trunk balance stopped only within 12 ps, which one trial stepped past and back, leaving every register 40 ps later. It now stops within 14 ps, half a delay buffer's step.
- ``key_ready``: two trials from route-top-2's placement with route-3's views, at 6 and 5 threads, missed global route by 11.2 and 12.4 ps on ``key_valid`` into a lane's ``key_ready`` register, which the placer puts near the middle of the spine and whose clock came 45 to 50 ps before the mean there. The trial without the egress move missed the same way, so the move is not the cause. The eight registers form a second skew group, one BUFx4 ahead of each of their leaves, for 25 ps within 20 ps. In this run they arrive at 524.4 to 564.7 ps against a register mean of 505.0 ps at the clock tree.
- Setup is repaired to 10 ps at the clock tree and global route.

Results
-------

=============================== ============== ==============
Figure (SS, ps)                 route-top-2    route-top-3
=============================== ============== ==============
Synthesized cells               16,933         16,933
Placement                       -5.5           +21.9
Clock tree, repaired            -38.8          +10.2
Global route, repaired          +0.4           +10.9
Hold at global route, SS / FF   +43.9 / +19.7  +40.3 / +19.6
Final (flow's report)           -16.1          +3.4
Final hold, SS / FF             +30.6 / +8.7   +19.9 / +0.1
Sign-off command, setup         -16.3          +3.4
Sign-off command, hold          +8.7           +0.03
Slew pins at SS                 19             48
=============================== ============== ==============

Detailed routing ended with no violation and setup kept 3.4 ps of the 10.9 ps at global route. The worst hold path is at FF from ``key_data[336]`` into a lane's entry register, whose clock stands 52 ps after the mean at FF.

The sign-off command's timing groups ran on the final database (``--only slack,clocks,electrical``, partitions by their views)::

   SIGNOFF FAIL springbok_denc (not signed off): 0 passed; failed: slack; open: clocks, electrical

Setup and hold pass, and slack fails only on its pending row, which is removed. The clocks item misses by one port register: ``g_lane[0]``'s ``key_ready`` stands 56.1 ps after the mean (limit 50). The group's buffer went onto every ``key_ready`` leaf, and this one was not early, so the group needs to delay only the early ones. The pclk slews pass. Electrical finds 48 pins over the 320 ps slew limit at SS (reply crossbar inverters on ``lrsp_code``, worst 359.8 ps) and 39 at FF (request crossbar gates on the spine), the class that the routed ECO repaired on rebuild-1's top (21 to 0).

Routed ECO
----------

The top's ECO stage ran on the routed database with 8 threads in about an hour and ended with no router violation. Its own extraction reads:

=============================== ========= =========
Figure (ps)                     routed    ECO
=============================== ========= =========
Setup at SS                     +3.4      +5.4
Hold at SS                      +27.2     +43.1
Hold at FF                      +2.1      +10.9
Pins over the slew limit        48        1
Cells inserted / resized        n/a       268 / 8
=============================== ========= =========

The final stage, the GDS and the sign-off command have not run on the ECO's database.

Not run
-------

The deck, IR drop, the rest of the sign-off command, flat timing, the own clock-tree check and the views.

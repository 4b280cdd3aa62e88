Clock tree with the macros on the register tree
===============================================

The placed partition of place-2 was given a clock tree with the four macro clock pins detached during ``clock_tree_synthesis`` and joined afterwards to the net of the leaf buffer nearest each pin, clock wires estimated on M5, and setup and hold repair with the slow and fast corners loaded in one session (``make THREADS=8 cts-shard``, on the working tree after commit 2fa9981). Each macro landed 2 to 5 um from its leaf buffer::

   cts: u_table/u_way0.u_ram on clknet_leaf_453_clk_regs, 2.2 um from clkbuf_leaf_453_clk_regs
   tree: wns_ps -53.4
   tree: hold_ss_ps -40.5
   tree: hold_ff_ps -31.2
   [INFO RSZ-0032] Inserted 885 hold buffers.
   repaired: wns_ps -32.9
   repaired: hold_ss_ps 16.9
   repaired: hold_ff_ps 9.4

The macro clock pins now arrive with the registers around them. At SS, midway between early and late, the registers arrive 222 to 257 ps after the source and the macros 249 to 255 ps. The trial had the macros 140 ps after the registers.

A first run read 160 ps of skew from ``report_clock_skew``, which was taken for an imbalance between the gated and free branches. Measured one corner at a time the spread is 73 ps at SS and 45 ps at FF, early against late. A report over both corners pairs the fast corner's early arrival (115 ps) with the slow corner's late arrival (275 ps), so the flow now reports skew and latency per corner.

The five clock gates stay on a branch of their own and are clocked 110 to 140 ps ahead of the registers at SS, which is the delay of the gate and its subtree. The worst setup path runs from the input ``srsp_head_lane[11]`` into the enable of the ``head_take`` clock gate. Its 600 ps input budget counts from the mean register arrival (253 ps), but the gate's check is at 141 ps, so it misses by 32.9 ps after repair. The other 16 failing endpoints miss by 16 ps at most: registers of ``head_take`` fed from ``srsp_head_lane``, the reply grant, and the cache's ``lookup_hit`` and ``fill_valid`` registers fed from ``rsp_onehot_q``. This path is left to the constraints or the RTL, since the tree can't clock that gate later without moving its 22 registers too.

Hold was repaired with a 10 ps margin at both corners. The fast corner's RVT XOR2, XNOR2 and HAxp5 views lack some arcs of the slow view (STA-1111, 28 warnings), so hold through those cells at FF is an estimate.

================================ =========== ============== ===============
Partition at SS                  Trial       Tree, before   Tree, repaired
================================ =========== ============== ===============
WNS (ps)                         -29.3       -53.4          -32.9
TNS (ps)                         -426.6      -6,894.9       -137.3
Worst hold SS / FF (ps)          not run     -40.5 / -31.2  +16.9 / +9.4
Hold buffers                     588         n/a            885
Register latency SS (ps)         207 to 348  204 to 276     204 to 276
Clock skew SS / FF (ps)          141         73 / 45        73 / 45
Cells                            28,539      n/a            26,790
Utilization                      n/a         n/a            57.5%
================================ =========== ============== ===============

The trial started from place-1 and repaired hold at SS only, so its figures are not a like-for-like comparison.

The tree step was later given a useful-skew move on the ``head_take`` clock gate, recorded in route-1.rst. The current ``7_cts.odb`` comes from that run (WNS -15.6 ps, TNS -40.3 ps, 901 hold buffers).

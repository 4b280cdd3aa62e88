Clock tree of the top, first trial
==================================

The top was placed again with the routed partition's views (LEF, and Liberty written from the routed database and its SPEF, one corner a session), and given a clock tree with the eight partition clock pins detached while the tree was built (``make THREADS=8 gds-top`` with the flow of commit a4187c0, stopped in the clock tree step). Placement met timing with ideal clocks::

   place: wns_ps 0.4
   place: utilization_pct 72.2

The tree's registers arrive at 401.6 ps on average at SS. Each partition was then joined to the tree buffer whose output arrives nearest 401.6 - 240 = 161.6 ps, and the only such buffers are the two first-level ones::

   cts: registers at 401.6 ps, blocks wanted at 161.6 ps
   cts: u_shard3 on clknet_1_1_0_clk, 172.4 ps, 296.6 um away
   cts: u_shard7 on clknet_1_1_0_clk, 172.4 ps, 236.2 um away

The arrival was taken at the buffer's output, before the partition pins loaded its net. With up to 297 um of new unbuffered wire on those two nets, the partition pins arrive 275 to 667 ps after the source at SS, 393 ps apart::

   tree: wns_ps -364.4
   tree: hold_ss_ps -156.4
   tree: hold_ff_ps -245.2
   274.7         network latency u_shard1/clk
           667.3 network latency u_shard7/clk

Setup repair reached -275.6 ps (scan_out[14]) and hold repair found 2,560 failing endpoints, the worst at the partition inputs (u_shard3/sreq_tag[11]). The run was stopped there. The partition's own mean insertion delay at SS is 219 ps in the routed partition (runs/signoff-1.rst), so ``block_lead_ps`` is now 219.

Fix for the next trial: each partition pin needs a clock buffer of its own beside it, driven from a tree net of the right arrival, so that the long wire is driven from the trunk and the pin sees a short, sharp edge; the arrival must then be measured at the partition pin after joining, and adjusted before repair.

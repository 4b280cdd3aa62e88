Global route of the partition
=============================

The clock tree database of cts-2 was routed globally on M2 to M6 with a 0.25 layer adjustment, repaired on the routed estimate at SS and FF, and judged before detailed routing (``make THREADS=8 grt-shard``, on the working tree after commit 2fa9981). The flow goes on to detailed routing only if setup is within 40 ps of closure and hold within 5 ps at both corners::

   [INFO GRT-0303] Global routing runtime = 00:00:11
   groute: wns_ps -57.2
   groute: tns_ps -27323.5
   repaired: wns_ps -46.1
   repaired: tns_ps -480.8
   repaired: hold_ss_ps 24.8
   repaired: hold_ff_ps 10.0
   FLOW-FAIL setup misses by 46.1 ps at global route

Routing had no overflow. M3 was the fullest layer at 49% and M6 the emptiest at 6%. Repair took 10 minutes and left 14 failing endpoints. The worst was again the enable of the ``head_take`` clock gate, fed from the input ``srsp_head_lane``. The input budget counts from the mean register arrival, but that gate is clocked about 90 ps earlier, on the branch that the tree builder gives to clock gates.

The gate's clock pin was moved to the output of a tree buffer that arrives about 30 ps later at SS (``clkbuf_4_15_0_clk_regs``, 19 um away). The gate's 22 registers move with it. A trial on the tree database, at the placement estimate, took that path from -36.4 to -7.5 ps and the worst slack of the partition to -18.5 ps. The move is now part of the tree step. Rebuilt that way, the tree left -15.6 ps of setup (TNS -40.3 ps, 11 endpoints) and 901 hold buffers.

A second global route of that tree again had no overflow, and passed the judgement::

   repaired: wns_ps -22.0
   repaired: tns_ps -96.0
   repaired: hold_ss_ps 24.1
   repaired: hold_ff_ps 10.0

Eleven endpoints still fail. Ten are the ``head_take`` gate and its registers, fed from ``srsp_head_lane`` (at most 22.0 ps). The eleventh is a reply arbiter register, which misses by 0.1 ps. The database is ``8_grt.odb``. Detailed routing, fill, extraction, the GDS and the sign-off run were not started, because they take longer than the time that was left.

======================= ============ ============= ================ =============
Partition at SS         Tree (cts-2) Global route  Tree, gate moved Global route
======================= ============ ============= ================ =============
WNS (ps)                -32.9        -46.1         -15.6            -22.0
TNS (ps)                -137.3       -480.8        -40.3            -96.0
Worst hold SS / FF (ps) +16.9 / +9.4 +24.8 / +10.0 +17.4 / +9.4     +24.1 / +10.0
Hold buffers            885          +97           901              +86
Overflow                n/a          0             n/a              0
Cells                   26,790       n/a           26,803           26,894
======================= ============ ============= ================ =============

The GDS script was run once on the tree database's DEF (unrouted). It gave 118 cells and no cell without layout except the SRAM macros, which the kit ships with no layout.

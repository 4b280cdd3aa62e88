Detailed route and final database of the partition
===================================================

The global route database of route-1 (``8_grt.odb``) was routed in detail on M2 to M6, filled, extracted and streamed (``make THREADS=8 route-shard final-shard gds-shard``, on the working tree after commit e05ad03, with the global route database kept by ``-o``).

The first attempt stopped at once, because ``detailed_route`` no longer takes layer flags::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The route step now sets the layers with ``set_routing_layers``, as every other stage does. Routing then took 36 minutes on 8 threads and ended clean::

   [INFO DRT-0267] cpu time = 04:15:05, elapsed time = 00:36:27, memory = 9278.34 (MB)
   route: violations 0
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The final step then stopped in filler placement::

   [ERROR DPL-0050] No fillers found for RVTN.

The placer fills each gap with the threshold voltage of its neighbours, so it needs a filler of every flavour. The step now lists the filler cells of LVT, RVT and SLVT. With that, the final step passed and the GDS had 148 cells, with no cell left without layout except the SRAM macros, which the kit ships with no layout.

Timing after extraction (one rule set, annotated to SS and FF, 5% OCV, 10% on the typical-only macro views, so every slack through a macro is an estimate)::

   final: hold_ss_ps 14.4
   final: hold_ff_ps 4.3
   final: wns_ps -24.5
   final: tns_ps -632.9

Setup lost 2.5 ps of worst slack against global route, and the failing endpoints spread. The worst paths no longer end at the ``head_take`` gate. They run inside the lane, from the refused-request register into the PMT's request tag and set registers (-24.5 ps), and from the hash register into the ROB's free count and first flag (-13.6 ps). The final report also shows 25 slew misses, the worst 342.6 ps against 320 ps on a net of the local cache's hit logic. A repair after extraction, on the routed database, is the fix for both; the ECO stage ``flow/lib/eco_route.tcl`` was written for it (record eco-1).

======================== ============== ==================
Partition at SS          Global route   Routed, extracted
======================== ============== ==================
WNS (ps)                 -22.0          -24.5
TNS (ps)                 -96.0          -632.9
Hold SS / FF (ps)        +24.1 / +10.0  +14.4 / +4.3
DRC after routing        n/a            0
Antenna violations       n/a            0
Wire length (um)         n/a            209,394
Utilization              n/a            57.5%
======================== ============== ==================

.. image:: denc_shard_final.png

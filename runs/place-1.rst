First placement of both levels
==============================

Both levels were taken through detailed placement at ``CACHE_DEPTH`` 16 (``make place-shard abstract-shard place-top``, commit 15170d4, 4 threads).

The first partition run read no SDC at all. ``read_sdc`` was called inside ``with_output_to_variable``, whose body could not see the file name, so no clock existed and the placement was not timing driven. The SDC reader now passes the command as a list, and a constraint that matches nothing stops the stage.

The second run showed two kinds of failing path::

   Startpoint: scan_in[0] (input port clocked by clk)
   Endpoint: scan_out[0] (output port clocked by clk)
                               -400.78   slack (VIOLATED)

   Startpoint: srsp_head_lane[13] (input port clocked by clk)
   Endpoint: u_table/_7737_ (rising edge-triggered flip-flop clocked by clk)
     ... 11 levels from the head broadcast to the reply head register

The first is the RTL's scan feed-through, which exists only until the chains are stitched. The flow now stitches both chains after global placement, so scan_out comes from the last flop of each chain. The second is the reply arbiter copy: the late head broadcast of all eight shards was decoded into eight lanes before the own grant was selected by ``shard_index``. The own grant is now computed from the head's own lane and an order that depends only on registered pointers and a registered copy of ``shard_index``.

============================ ======== =========
Partition                    Before   After
============================ ======== =========
WNS (ps)                     -400.8   -0.4
TNS (ps)                     -889.9   -0.4
Cells after placement                 26,903
Utilization after placement           55.7%
============================ ======== =========

The top placed with WNS +9.7 ps and TNS 0 (26,551 cells, 72.6% utilization in the spine). A global route of the partition showed no overflow at 29% usage. The remaining partition path (-0.4 ps) runs from the last chain flop to ``scan_out[0]`` against its 750 ps output budget. Hold was not checked.

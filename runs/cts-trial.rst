Clock tree trial on the partition
=================================

The partition's placed database of place-1 was given a clock tree with the stock settings of ``clock_tree_synthesis`` and hold repair (``make cts-shard``, commit 15170d4). This was a trial ahead of the next stage, not part of the trial netlist.

::

   207.03  348.18 latency
           141.15 skew
   [INFO RSZ-0046] Found 807 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 588 hold buffers.
   cts: wns_ps -29.3
   cts: tns_ps -426.6

The tree builder put the four macros on a tree of their own, and their clock pins arrive 346 ps after the source against 207 ps at the registers. The read path from the macros lost that difference, and hold repair then inserted 588 buffers. The next run disconnects the macro clock pins before the tree is built and hangs them on the register tree afterwards, and sets the clock wire estimate to M5.

===================== =========== ===========
Partition             Placement   Clock tree
===================== =========== ===========
WNS (ps)              -0.4        -29.3
TNS (ps)              -0.4        -426.6
Clock skew (ps)       ideal       141
Cells                 26,903      28,539
===================== =========== ===========

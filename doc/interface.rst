Springbok-DENC interface specification
======================================

This document gives what is seen at the ports and registers of ``springbok_denc`` and of its partition ``denc_shard``, with the outcome of every case in which requests meet on one key, set, shard, lane or register. The function and the pipeline are described in the implementation plan (doc/plan.rst).

Top-level ports
---------------

Port delays count from the mean clock arrival at the port registers. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

=================== ===== ======= ======= ==============================================================
Port                Dir   Width   Edge    Function and budget (``func``)
=================== ===== ======= ======= ==============================================================
``clk``             in    1       south   core clock, 1.0 GHz
``rst_n``           in    1       south   core reset, active low, asynchronous at the pin
``pclk``            in    1       south   APB clock, 100 MHz, asynchronous to ``clk``
``presetn``         in    1       south   APB reset, active low, asynchronous at the pin
``scan_en``         in    1       south   scan shift enable, 0 in ``func``
``test_mode``       in    1       south   bypasses the reset synchronizers, 0 in ``func``
``scan_in``         in    17      south   scan chain inputs, timed in ``shift``
``scan_out``        out   17      south   scan chain outputs, timed in ``shift``
``key_valid``       in    8       west    lane i at bit i, 450 ps input delay on ``clk``
``key_data``        in    512     west    lane i at bits 64i+63:64i, 450 ps input delay
``key_ready``       out   8       west    lane i at bit i, from a register, 450 ps output delay
``code_valid``      out   8       east    lane i at bit i, 500 ps output delay
``code_value``      out   104     east    lane i at bits 13i+12:13i, 500 ps output delay
``code_first``      out   8       east    500 ps output delay
``code_overflow``   out   8       east    500 ps output delay
``paddr``           in    12      north   byte address, 4.0 ns input delay on ``pclk``
``psel``            in    1       north   4.0 ns input delay
``penable``         in    1       north   4.0 ns input delay
``pwrite``          in    1       north   4.0 ns input delay
``pwdata``          in    32      north   4.0 ns input delay
``prdata``          out   32      north   4.0 ns output delay
``pready``          out   1       north   4.0 ns output delay
``pslverr``         out   1       north   4.0 ns output delay
=================== ===== ======= ======= ==============================================================

Key interface
~~~~~~~~~~~~~

A key is accepted at a rising edge of ``clk`` at which ``key_valid[i]`` and ``key_ready[i]`` are both 1. ``key_ready`` comes from a register and does not depend on ``key_valid``. ``key_data`` is ignored when no key is accepted. ``key_ready`` is 0 during a core reset, during the table sweep that follows it, during a clear, and while CONTROL.enable is 0. The lanes are independent.

Code interface
~~~~~~~~~~~~~~

Lane i returns exactly one result for every key accepted on lane i, in the order of acceptance, on an edge at which ``code_valid[i]`` is 1. The code output has no ready. The consumer must take a result in every cycle in which ``code_valid`` is 1. ``code_value``, ``code_first`` and ``code_overflow`` are meaningful only with ``code_valid``.

======================= ============ ============== ============================================================
Result                  ``value``    ``first``      When
======================= ============ ============== ============================================================
first occurrence        the code     1              the owner shard claimed a way for this key on this request
repeat                  the code     0              the key already holds a way
overflow                0            0              the key's set holds four other keys
======================= ============ ============== ============================================================

The code is ``{shard[2:0], set[7:0], way[1:0]}`` of the key's hash (implementation plan, section Hash). Without contention a cache hit is taken at most 7 cycles and a miss at most 18 cycles after the key is accepted.

Partition ports
---------------

All partition ports are synchronous to ``clk``. Ports named ``lreq``, ``lrsp`` and the key and code ports belong to the lane that the partition serves; ports named ``sreq`` and ``srsp`` belong to its shard. Budgets are given in the implementation plan, section Port budgets.

======================== ===== ======= ====================================================================
Port                     Dir   Width   Function
======================== ===== ======= ====================================================================
``clk``                  in    1       core clock
``rst_n``                in    1       synchronous core reset, active low, from the top's reset pipeline
``scan_en``              in    1       scan shift enable
``test_mode``            in    1       test mode
``scan_in``              in    2       scan chain inputs
``scan_out``             out   2       scan chain outputs
``shard_index``          in    3       the partition's number i, tied at the top
``key_valid``            in    1       key from the top's ingress register
``key_data``             in    64      key
``lane_ready``           out   1       at least six free PMT and ROB entries and no sweep
``code_valid``           out   1       result of the lane, in order
``code_value``           out   13      code
``code_first``           out   1       first occurrence
``code_overflow``        out   1       overflow
``hit_event``            out   1       a lookup hit the local cache (or the reply in its cycle). Each key gives one event on ``hit_event`` or ``miss_event``, three cycles after its ``key_valid`` cycle.
``miss_event``           out   1       a lookup missed the local cache
``lreq_valid``           out   1       request register valid
``lreq_shard``           out   3       destination shard
``lreq_set``             out   8       set
``lreq_tag``             out   53      tag
``lreq_pmt``             out   4       PMT index of the request
``lreq_refused``         in    1       the request whose ``lreq_valid`` cycle was two cycles earlier was refused. The lane sends no request to that shard in the second cycle after the refusal.
``lreq_refused_shard``   in    3       its shard
``lreq_refused_pmt``     in    4       its PMT index
``lrsp_valid``           in    1       reply for this lane
``lrsp_code``            in    13      code
``lrsp_first``           in    1       first occurrence
``lrsp_overflow``        in    1       overflow
``lrsp_pmt``             in    4       PMT index
``sreq_valid``           in    1       request for this shard
``sreq_lane``            in    3       source lane
``sreq_set``             in    8       set
``sreq_tag``             in    53      tag
``sreq_pmt``             in    4       PMT index at the source lane
``sreq_credit``          out   1       one request-queue credit returned
``srsp_valid``           out   1       reply head valid (reply crossbar stage 1)
``srsp_lane``            out   3       destination lane
``srsp_code``            out   13      code, 0 on an overflow
``srsp_first``           out   1       first occurrence
``srsp_overflow``        out   1       overflow
``srsp_pmt``             out   4       PMT index at the destination lane
``srsp_head_valid``      in    8       ``srsp_valid`` of every shard, shard s at bit s
``srsp_head_lane``       in    24      ``srsp_lane`` of every shard, shard s at bits 3s+2:3s
``clear_start``          in    1       one-cycle pulse that starts the sweep. A partition reset does not sweep the table, so the top pulses ``clear_start`` after every core reset.
``clear_busy``           out   1       sweep in progress, 1 from the second cycle after ``clear_start``
======================== ===== ======= ====================================================================

Registers
---------

The register file is 32 bits wide on APB (``pclk``). Addresses are byte addresses, and ``paddr[1:0]`` must be 0. An access to an address not listed completes with ``pslverr`` = 1; a read returns 0 and a write has no effect. A write to a read-only register is ignored without an error. Bits not listed read 0 and are ignored on write. Accesses to CONTROL, STATUS and ID complete without wait states. A read of a counter is extended by three or four wait states while a snapshot of all five counters is taken in the core domain. It takes four when it follows another counter read without an idle cycle.

======= ============= ====== ============= =================================================================
Offset  Name          Access Reset         Fields
======= ============= ====== ============= =================================================================
0x000   CONTROL       RW     0x0000_0001   [0] enable. [1] clear: writing 1 requests a dictionary clear, reads 0. [2] count_clear: writing 1 clears the five counters, reads 0.
0x004   STATUS        RO     current state [0] busy: a clear is requested or in progress, or the core is in reset or sweeping. [1] count_busy: a counter clear is requested and not yet done. STATUS shows the state at once, so it reads 0x0000_0001 while the core is in reset or sweeping and 0 after ``presetn`` alone with the core idle.
0x008   ID            RO     0x4445_4E43   fixed value
0x010   KEYS          RO     0             keys accepted on all lanes
0x014   HITS          RO     0             lookups that hit a local cache
0x018   MISSES        RO     0             lookups that missed a local cache
0x01C   FIRSTS        RO     0             results returned with ``code_first`` = 1
0x020   OVERFLOWS     RO     0             results returned with ``code_overflow`` = 1
======= ============= ====== ============= =================================================================

The counters wrap at 2^32. Every accepted key is counted once in KEYS and, at its lookup, once in HITS or MISSES. A read returns the counter's value from a snapshot taken in the core domain at least twelve ``clk`` cycles after the read's setup phase begins, so the snapshot holds every key accepted and every result returned before the read started. The counters are cleared by a core reset and by CONTROL.count_clear, never by a dictionary clear or by ``presetn``.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

============================= ============ ===================================================================
Signal                        Direction    Scheme
============================= ============ ===================================================================
enable                        APB to core  two-flop synchronizer of a level
clear request and its ack     both         four-phase handshake, each side through a two-flop synchronizer
count_clear request, ack      both         four-phase handshake
snapshot request, ack         both         four-phase handshake
snapshot data (5 x 32 bits)   core to APB  held while the ack is high, so qualified by the ack synchronizer
core busy                     core to APB  two-flop synchronizer of a level
============================= ============ ===================================================================

A request is raised in the APB domain only while the synchronized ack is low. The core side raises the ack when it takes the request and lowers it when the request falls. While the core is in reset its side of every handshake follows the request at once, with a snapshot of zeros, so the APB side never waits on a core in reset. While the register file is in reset every request is 0, and the core side drops its ack.

The crossings give the following delays after a write to CONTROL completes.

==================================== ================================================================================
Effect of the write                  Delay
==================================== ================================================================================
``key_ready`` follows enable         ``key_ready`` changes at the fourth ``clk`` edge after the write completes, or at the fifth where the synchronizer resolves a cycle late.
STATUS.busy shows a clear            STATUS.busy reads 1 from the write's completion and returns to 0 within four ``pclk`` cycles after ``key_ready`` rises at the end of the clear.
STATUS.count_busy shows count_clear  STATUS.count_busy reads 0 within five ``pclk`` cycles of the write's completion, or within ten where an earlier count_clear's handshake is still open, or its waiting request is raised, when the write completes (below).
count_clear clears the counters      The counters are cleared within two ``pclk`` cycles of the write's completion, or within seven where an earlier count_clear's handshake is still open, or its waiting request is raised, when the write completes (below).
==================================== ================================================================================

A count_clear request is raised at the first ``pclk`` edge after the write's completion, unless an earlier count_clear's handshake is open at that edge. The request then waits and is raised at the sixth edge after the earlier request's, so the write is carried out late but not lost. A write that completes k ``pclk`` cycles after the earlier request was raised (k from 0 to 4; k is 0 where the write completes at the edge at which a waiting request is raised) takes 5 - k cycles longer than the figures for a single write. Written back to back after a single count_clear write (k = 1), the counters are cleared 5.2 to 5.4 ``pclk`` cycles after the second write completes, and STATUS.count_busy reads 0 in a read whose setup phase begins eight cycles after it. A write that waited opens its own handshake late, so the next write can wait even when it completes up to ten ``pclk`` cycles after the one before. A count_clear write never waits where it completes eleven or more ``pclk`` cycles after the previous count_clear write, or after a read of STATUS.count_busy that returned 0 and followed that write.

Collisions and ordering
-----------------------

=========================================================== ======================================================================================
Case                                                        Outcome
=========================================================== ======================================================================================
one key twice on one lane before its reply                  the second merges into the first's PMT entry and returns the same code with first = 0
one key on one lane in the cycle its reply is processed     the lookup takes the reply's code with first = 0 (an overflow reply: a new request)
one new key on two or more lanes                            exactly one result has first = 1: the request that the owner shard takes first. Which lane wins is free. All results carry the same code.
two new keys of one set                                     ways are claimed in the order in which the shard takes the requests
a fifth new key of a full set                               overflow, code 0, first 0. Not cached, looked up again at each occurrence.
two shards reply to one lane in one cycle                   one wins by round robin, the other waits in its reply queue. Results still retire in order.
several lanes request one shard in one cycle                one is granted by round robin, the others are refused and retry. A refused lane waits, and a waiting lane that asks wins over a lane that has had its grant and is not waiting (implementation plan, section Request crossbar).
a refused request and its lane's later ones to that shard   the order is free, so a later request can be granted first. Release 1.1's ECO, which is not part of this build, grants the refused request first (implementation plan, section Refused requests).
a clear while keys are in flight                            keys accepted before ``key_ready`` fell complete against the old dictionary. Keys accepted after the clear see an empty dictionary, so their first results have first = 1 and codes may differ from before.
a clear written before an earlier clear or sweep ends       carried out when the earlier clear or the sweep has finished, so the dictionary is cleared again. This holds for a clear written during a clear, while another is requested and not yet taken, and during the sweep that follows a core reset. A clear written while an earlier one has not yet been passed to the core is merged with it.
a clear written while CONTROL.enable is 0                   performed. ``key_ready`` stays 0 afterwards because of enable.
CONTROL written during a clear                              enable takes effect at once on ``key_ready`` after the clear. A clear bit is queued as above.
a counter read during a clear                               completes normally
a counter read during a core reset                          returns 0
an access in the first cycle after ``presetn`` rises        extended by wait states until the register file leaves reset, then completes
the first cycle after ``rst_n`` rises                       ``key_ready`` is 0 until the sweep ends
=========================================================== ======================================================================================

Testbench runs and figures
--------------------------

The top-level testbench (tb/springbok_denc_tb.sv) is self-checking. It checks every result against a scoreboard built from the rules of the implementation plan, section Codes, and ends with ``BENCH PASS`` or ``BENCH FAIL``. Each run has a watchdog. The workload run prints these figures.

.. list-table::
   :header-rows: 1
   :widths: 30 10 45 15

   * - Figure line
     - Run
     - Meaning
     - Goal
   * - ``FIGURE hit_keys_per_cycle``
     - workload
     - keys accepted per cycle over a steady window in which every lookup hits
     - at least 8
   * - ``FIGURE miss_keys_per_cycle``
     - workload
     - keys accepted per cycle over a steady window of a uniform stream that misses every local cache and hits the tables
     - at least 4
   * - ``FIGURE hit_latency_cycles``
     - latency
     - longest hit latency with no other key in flight
     - at most 7
   * - ``FIGURE miss_latency_cycles``
     - latency
     - longest miss latency with no other key in flight
     - at most 18

Springbok-DENC implementation plan
==================================

Springbok-DENC is an eight-lane dictionary encoder. Each lane accepts one 64-bit column value per cycle and returns, in arrival order, a 13-bit code that names the value's place in a dictionary split over eight shards. One hardened partition, ``denc_shard``, is placed eight times as ``u_shard0`` to ``u_shard7``. Partition i holds the front end of lane i and the table of shard i. The top level, ``springbok_denc``, holds the lane ingress and egress registers, the request and reply crossbars, the clear sequencer and the APB register file. The block runs at 1.0 GHz on ASAP7 and uses 32 ``fakeram_256x64`` macros, four in each partition.

The ports, registers and the outcome of every collision are given in the interface specification (doc/interface.rst). This document gives the function, the pipeline and its derived sizes, resets, clocks and modes, the floorplan and the power grid.

Function
--------

Hash
~~~~

Every key is multiplied by a fixed 64 x 64 matrix over GF(2). Row r of the matrix selects the key bits that are XORed into hash bit r. Each row has 15 ones, so every hash bit is a 15-input XOR and the matrix is invertible (an even row weight would put the all-ones key in the kernel). The matrix is produced by the reference model (model/denc_model.py) from a fixed seed, which also proves it invertible by computing its inverse. The model writes the matrix into the RTL package ``denc_hash_pkg`` and into tests/cases/hash_matrix.hex.

The hash h is split as follows.

=============== ========= ==========================================
Field           Bits      Use
=============== ========= ==========================================
shard           h[2:0]    owner shard, and so the partition that holds the key's table entry
set             h[10:3]   set of the shard table
tag             h[63:11]  53-bit tag stored in the table word
=============== ========= ==========================================

Because the matrix is invertible, shard, set and tag identify the key, so the table stores only a valid bit and the tag.

Codes
~~~~~

The code is ``{shard, set, way}``, 13 bits, with the way in bits 1:0 and the shard in bits 12:10. A key is a first occurrence when its shard claims a way for it. An overflowed key returns overflow = 1, first = 0 and code 0. It is not cached and is looked up again at each occurrence.

Among results with overflow = 0 since the last clear or reset:

- a key always receives the same code, and no two keys receive the same code;
- the shard and set of a code equal those of the key's hash;
- the ways of a set fill in the order 0, 1, 2, 3, and a way is never freed except by a clear;
- every key receives first = 1 exactly once, on the result of the request that claimed its way.

A result has overflow = 1 only when its set already holds four other keys.

Lookup path
~~~~~~~~~~~

A key first searches the local cache of its lane. On a hit the code is known at once. On a miss the key searches the lane's pending-miss table (PMT). If the PMT holds the same hash, the key is merged into that entry. Otherwise a PMT entry is allocated and a request is later sent through the request crossbar to the owner shard. The shard reads the four ways of the set, compares the tags and either returns the existing code, claims the first free way or reports overflow. The reply returns through the reply crossbar and completes every reorder buffer (ROB) entry that waits on that PMT entry. The ROB retires codes in arrival order.

Only the ROB entry that allocated the PMT entry receives the reply's first flag. Merged entries receive first = 0. When two lanes present the same new key, exactly one of them receives first = 1, and which one follows from the order in which the owner shard takes the two requests.

Pipeline
--------

Edges are counted from the clock edge that accepts a key at the block port (edge 0, where ``key_valid`` and ``key_ready`` are both high). A result is on ``code_valid`` after edge n and is taken by the consumer at edge n + 1, which is the latency that the testbench measures.

Hit path
~~~~~~~~

===== ================================ ===========================================
Edge  Register                         Location
===== ================================ ===========================================
0     ingress buffer (two entries)     top, west end of the spine
1     ingress register                 top, at the lane's partition
2     input register                   partition
3     hash register                    partition
4     ROB write register, cache search partition
5     output register                  partition
6     egress register                  top, east end of the spine
===== ================================ ===========================================

A hit is taken at edge 7, which meets the bound of 7 cycles.

Miss path
~~~~~~~~~

===== ======================================================== ==============================
Edge  Register                                                 Location
===== ======================================================== ==============================
4     PMT entry allocated, ROB write register                  lane partition
5     request register, ROB entry waits                        lane partition
6     request crossbar stage 1                                 top, at the lane
7     request crossbar stage 2 (arbitration and credit)        top, at the shard
8     request flop (request queue bypassed when empty)         shard partition
9     SRAM read (address taken by the macros)                  shard partition
10    result register (compare and free-way select)            shard partition
11    reply head register, reply crossbar stage 1              shard partition, spine edge
12    reply crossbar stage 2 (arbitration)                     top, at the lane
13    reply flop                                               lane partition
14    ROB fill, cache fill, PMT entry freed                    lane partition
15    output register                                          lane partition
16    egress register                                          top
===== ======================================================== ==============================

A miss without contention is taken at edge 17, which meets the bound of 18 cycles with one cycle to spare.

Partition units
---------------

=================== ================================================================ ===========================================
Unit                Contents                                                         Module
=================== ================================================================ ===========================================
Input register      valid and 64-bit key                                             ``denc_lane``
Hash                64 XOR trees of 15 inputs, one stage                             ``denc_hash``
Local cache         ``CACHE_DEPTH`` entries of valid, 64-bit hash and 2-bit way      ``denc_local_cache``
PMT                 16 entries of valid, issued and 64-bit hash, with an age matrix  ``denc_pmt``
ROB                 32 entries of state, code, first, overflow, PMT index, owner     ``denc_rob``
Request issue       oldest unsent PMT entry, one per cycle                           ``denc_pmt``
Request queue       6 entries and the request flop                                   ``denc_shard_table``
Shard table         four ``fakeram_256x64``, one way each, behind ``denc_sram_way``  ``denc_shard_table``
Insert buffer       one entry of set, way and tag                                    ``denc_shard_table``
Reply queue         6 entries including the head register                            ``denc_shard_table``
Reply arbiter copy  round-robin state of the eight destination lanes                 ``denc_reply_arbiter``
=================== ================================================================ ===========================================

Local cache
~~~~~~~~~~~

The cache follows the dedicated associative search device of "Speeding up the reuse buffer in parallel pre-execution" (section 4.2). It has a lookup port and a fill port, and each is a full search of every entry. No priority encoder is used, because an entry is written only when every match line of the fill port misses, so a hit is always unique and the code is taken from the matching entry by an AND-OR selection.

The fill port searches the hash of the replied PMT entry. If every match line misses and the reply is not an overflow, the victim entry chosen in the previous cycle is written with the hash and the reply's way. The next victim is chosen from the valid bits as they will be after the current fill: the lowest invalid entry if there is one, otherwise the entry after the one being written, which a round-robin pointer names. A full cache is therefore replaced in the order in which it was filled. The pointer advances only when an entry is written, never on an overflow reply or a fill that finds its hash already cached. Back-to-back fills therefore never reuse one entry.

A lookup in the same cycle as a reply also compares its hash with the hash of the replied PMT entry. On a match with a reply that is not an overflow, the lookup takes the reply's code as a hit with first = 0, because that PMT entry is freed at the end of the cycle and must not gain a merged ROB entry. On a match with an overflow reply, the lookup allocates a new PMT entry.

Pending-miss table and request issue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A PMT entry holds the 64-bit hash, a valid bit and an issued bit. A free entry is chosen in advance from the registered valid bits, so allocation needs no search. An age matrix orders the entries.

Each cycle the issue logic sends the oldest valid entry that is not issued and whose shard was not refused in the previous cycle. The entry is marked issued. A refusal from the request crossbar returns the PMT index and shard of the refused request, clears the issued bit and bars that shard for one cycle, so the lane tries its other shards. A PMT entry is freed by its reply.

Reorder buffer
~~~~~~~~~~~~~~

The ROB is a circular buffer of 32 entries, written in arrival order. An entry is either done (a hit, with its code) or waits on a PMT index. A reply completes every waiting entry with that index in one cycle. The owner flag marks the entry that allocated the PMT entry, and only it takes the reply's first flag. The head entry retires into the output register when it is done, one per cycle.

The search result does not reach the entries in its own cycle. At edge 4 it is taken into the ROB's write register (done, code, PMT index, owner and the entry's slot), and the entry is written from that register at edge 5. The search logic therefore ends at one register beside it rather than at the 32 entries, which the routed partition needed to meet 1.0 GHz (runs/rebuild-1.rst). Two cases keep the latency unchanged:

- A done result whose slot is the head retires at edge 5 straight from the write register, with first and overflow clear, so a hit still leaves the output register at edge 5.
- A reply in the cycle after the search that carries the write register's PMT index completes the entry as it is written at edge 5, with the reply's code, overflow and first flag (first only for the owner). Every other waiting entry with that index is completed at the same edge.

Lane stop threshold
~~~~~~~~~~~~~~~~~~~

``lane_ready`` is a register in the partition, copied into a register at the top (``lane_go``) that allows the lane's ingress buffer to release a key. A key released at edge e allocates at edge e + 3. The free counts seen at edge t therefore govern releases from edge t + 3 on, and up to five keys can allocate at edges t + 1 to t + 5 without being seen (in the hash, input and ingress registers, and two releases already decided). ``lane_ready`` is asserted only while at least six PMT entries and at least six ROB entries are free (``LANE_STOP_THRESHOLD`` = 6), so a full PMT or ROB never needs a same-cycle stall across the spine.

Shard table pipeline
~~~~~~~~~~~~~~~~~~~~

A request from the crossbar enters the request flop directly when the request queue is empty and the flop is free or moving on, and otherwise waits in the queue. The request flop drives the address of the four macros. Each macro holds one way: bit 53 is the valid bit, bits 52:0 the tag, and bits 63:54 are written 0.

The request flop issues its read when all of these hold, each taken from registered state:

- a slot of the reply queue is free for it (requests in the read and compare stages plus entries of the reply queue are fewer than 6);
- the drain stall below is not active;
- the table is not being swept.

In the compare cycle the request checks the four read words and the two inserts that may not be written yet, the one in the result register and the one in the insert buffer. A match on set and tag in either counts as a hit on its way, and a way claimed by either is not free. Because ways fill in order, the first free way is the first way that is neither valid nor claimed. If all four are taken, the result is an overflow.

The macros are single-port, so the insert buffer writes its way in a cycle without a read. Whether a cycle reads or writes is decided from registered state, so the compare result never reaches the macro enables in the same cycle. When the insert buffer and the result register both hold an insert, the request flop holds for one cycle, the buffer is written, and the result register's insert moves into the buffer (the drain stall). When the result register holds an insert and the buffer is empty, the insert simply moves into the buffer. No more than two inserts are unwritten during any compare.

Every result enters the reply queue. The reply queue's head register is the first stage of the reply crossbar. The queue's next state (head valid, read and write pointers, count) and the head gate's enable are computed for both outcomes from registered state, and the pop, which depends on the other partitions' heads, selects one of them in ``denc_late_select``. Synthesis keeps that module whole, so the pop stays the last gate on the path from the heads' pins. Folded into the next-state logic, the path took about 340 ps from the pins, and the heads' 560 ps budget left none to spare.

Request crossbar
~~~~~~~~~~~~~~~~

Stage 1 is one register for each lane. Stage 2 is one register for each shard, and a round-robin arbiter for each shard chooses among the stage 1 requests for that shard. A shard is offered requests only while it has a credit. Each shard has 6 credits, one for each entry of its request queue. A credit is spent when the crossbar grants a request, and returned by the partition (``sreq_credit``) when the request leaves the queue for the request flop.

The arbiter at each shard is fair to refused lanes. When it refuses a lane, that lane joins the shard's waiting set. While the waiting set is not empty, a lane that has had its grant is eligible again only after it is refused and waits, and a waiting lane that asks always wins over a lane that has had its grant and is not waiting. A waiting lane leaves the set when it is granted, and the set of lanes granted once is cleared when the waiting set is empty. In a cycle in which no eligible lane asks, a lane that has had its grant is still granted, so a credit is never left unused (without this, the uniform miss stream fell from about 4.8 to about 4.1 keys per cycle in a cycle model of the crossbars). The round robin's pointer moves on every grant, including grants in which a waiting lane takes no part, and a lane that has had its grant joins the waiting set again when it is refused, so the rule gives no fixed count of grants before a refused lane's turn (release 1.1 adds the rule of the next section).

A refusal returns to the lane at edge 8 with the request's PMT index and shard.

Refused requests
~~~~~~~~~~~~~~~~

Release 1.1 changes the arbiter so that the request whose refusal puts a lane into a shard's waiting set is granted there before any later request of that lane. Each shard keeps, for each waiting lane, the PMT index of that request (``wait_pmt``). Stage 1 holds two one-hot copies of each lane's request: ``target``, which the arbitration sees, and ``held_out``, which it does not. The choice is made at the crossbar as stage 1 is loaded, from the lane's request signals as they arrive and the shard's registered state, with this cycle's grant as the last term. A request is held out in these cases:

- its lane waits at the shard and its PMT index is not the kept one;
- its lane does not wait there yet but was refused there in this cycle, and its index is not the refused one;
- the kept request of another waiting lane reaches stage 1 in the same cycle at that shard.

A kept request that reaches stage 1 therefore has the shard to itself, and is granted if the shard has a credit. When several arrive together, one is chosen by a second round robin (``retry_mask``), whose pointer moves past the chosen lane when it is granted. A held-out request is refused like any other and joins the waiting set, and the lane issues it again from its PMT. The rest of the arbiter is unchanged: a waiting lane that asks wins over a lane that has had its grant and is not waiting, and a lane barred by that rule is still granted when no eligible lane asks.

From a refusal that starts a wait to the grant of the kept request, no other request of the lane is granted at that shard. That is the bound of the rule. Nothing bounds the cycles or the other lanes' grants in between. Credits spent while the kept request travels back to its lane and is issued again, and the round robins' pointers, which also move on grants in which the lane takes no part, can keep a kept request waiting for several of its arrivals. Two further limits follow from the mechanism:

- a request held out during a wait is refused, but once the kept request is granted nothing orders it against later requests of its lane, so it can be granted after a request that was issued after it;
- a held-out request is not granted even when the shard has a credit and no other lane asks, so a credit can stay unused in that cycle.

The lane's issue rule is unchanged: the oldest unsent PMT entry is sent, and a shard is barred in the cycle in which a refusal from it arrives. A kept entry stays valid until its reply and is issued again within a few cycles, since the younger requests for that shard that were in flight are refused within four cycles and none is issued ahead of it. A clear starts only once every lane has retired every key, so no lane waits when a sweep begins, and a core reset empties the waiting sets.

The rule was chosen from cycle-accurate runs of the bench's ``test=workload`` on the RTL with each candidate, against release 1.0 (4.778 keys per cycle in the miss phase, 96 and 76 cycles of maximum latency in the miss and mixed phases). Keeping the index alone gave 4.602 keys per cycle and 79 and 94 cycles, and adding the exclusive cycle gave 4.604 and 83 and 74 cycles, with no kept request losing an arbitration at which its shard had a credit. Two others were dropped: a lane that stays barred once granted until the waiting set has no ungranted lane (4.554, 99 and 74 cycles), and waiting lanes served first with their own round robin (4.598, 101 and 83 cycles).

The change is the release 1.1 ECO of the top (eco/eco1_rtl.patch), whose scripts run at commit 9d4985b on release 1.0's routed top and are not part of the current build. ``target`` keeps its name and now holds only the requests that the arbitration sees, so the arbitration, the credits and stage 2 keep their logic. The new registers (``held_out``, ``wait_pmt``, ``picked``, ``retry_mask``, 448 flops against the crossbar's 1,480) and the gates in front of ``target``, ``held_valid``, ``held_shard``, ``waiting`` and ``granted_once`` are added to the routed database.

Reply crossbar
~~~~~~~~~~~~~~

Every shard presents its reply head (stage 1) with the destination lane. For each destination lane a round-robin arbiter chooses among the heads for that lane, and the winner moves into the lane's stage 2 register at the top. The loser stays at the head of its queue.

The arbiter is copied in every partition and at every destination lane of the top. Each copy sees the same head valid and lane bits of all eight shards (``srsp_head_valid``, ``srsp_head_lane``) and keeps the same round-robin pointers, so a partition knows in the same cycle whether its head won and pops it, while the top moves the winner's data. The pointer of lane d moves to the winner plus one after every grant to lane d, and is 0 after reset. The copies agree only if all of them leave reset at the same edge, which the reset pipeline guarantees (section Resets).

A lane takes one reply per cycle, and its ROB and PMT entries exist before the request is sent, so every reply is absorbed once it wins. A request enters the SRAM pipeline only with a reply slot reserved, so the pipeline never stalls with read data in flight.

Queue depths
~~~~~~~~~~~~

The credit loop of the request queue is four cycles: a credit spent at edge 7 is returned by the partition at edge 9 and counted at the top at edge 10, ready for the arbitration that ends at edge 11. Six credits therefore cover one request per cycle with two to spare for queueing. A reply slot is held from the read at edge 9 until the head wins, at edge 12 at the earliest, so six slots cover one reply per cycle and up to three cycles of lost arbitration.

Top-level units
---------------

================= =================================================================== ======================
Unit              Contents                                                            Module
================= =================================================================== ======================
Lane ingress      two-entry buffer per lane, ``key_ready`` register, ingress register ``denc_ingress``
Request crossbar  8 x 8, 69 bits, two stages, credits, fair round-robin per shard     ``denc_request_xbar``
Reply crossbar    8 x 8, 19 bits, stage 2 and one arbiter copy for all eight lanes      ``denc_reply_xbar``
Lane egress       one register per lane                                                ``denc_egress``
Register file     APB, 32 bits                                                         ``denc_apb_regs``
Event counters    five 32-bit counters and their snapshot                             ``denc_counters``
Clear sequencer   drain, sweep and the per-lane count of keys in flight               ``denc_clear_ctrl``
Synchronizers     two-flop synchronizers and reset synchronizers                       ``denc_sync``, ``denc_reset_sync``
================= =================================================================== ======================

The top's own logic synthesizes to 16,933 cells, 3,894 of them flops, with the partitions as black boxes (the flow's synthesis of commit ec73ea3). The figures by unit come from a synthesis of the same RTL with every module kept, since the flow flattens the small ones. Registers are counted from the RTL.

=================== ================ ======= ======
Unit                Registers        Cells   Flops
=================== ================ ======= ======
Lane ingress (x8)   8 x 206 = 1,648  6,254   1,648
Request crossbar    1,480            6,355   1,472
Reply crossbar      8 x 20 = 160     1,004   160
Reply arbiter copy  8 x 3 = 24       865     24
Event counters      382              1,544   382
Register file       40               418     40
Lane egress (x8)    8 x 16 = 128     384     128
Clear sequencer     18               59      18
Synchronizers       20               40      20
Reset distribution  2                11      2
=================== ================ ======= ======

The planned size of the top is therefore about 17,000 cells, against the specification's estimate of 14,000, which is not split by unit. Every register maps to ``DFFHQNx1``, whose only output is inverted (``DFFHQx4`` has no scan twin and is kept out of synthesis), so about 2,450 inverters stand on flop outputs. The request crossbar and the lane ingress hold three quarters of the cells. The crossbar's size follows from its two stages of a 69-bit request and the 8:1 selection of 65 bits at each shard. Each lane's two 64-bit buffer entries are loaded on an enable, and without clock gates at the top every bit keeps its value through a hold multiplexer of its own (about 2,000 cells in all). Bit 0 of each priority mask of the request crossbar is constant, and synthesis removes those eight registers.

Each register was checked against its unit's description for duplicated or over-wide state. The reply crossbar held a full arbiter copy in each of its eight lane slices, 168 duplicated pointer flops and about 6,000 cells, and now holds one copy that gives each lane its winners. Three further reductions that would change no port were found and not taken, because each trades a register that the floorplan or the interface relies on: the clear sequencer keeps the eight partitions' ``clear_busy`` bits in eight boundary registers rather than one OR'd bit, to keep the OR tree off the spine wires; the ingress buffer's read pointer could be derived from its write pointer and fill count (8 flops); and the counter snapshot holds all five totals so that one snapshot is coherent across the APB reads (interface specification, section Registers).

The ``key_ready`` register is asserted when the lane's ingress buffer will hold at most one key after the current edge, ``enable`` is set, and the clear sequencer is idle. The ingress buffer releases a key to the ingress register while the lane's ``lane_go`` register is set.

Clear, enable and reset
-----------------------

Clear
~~~~~

A clear is requested by writing 1 to CONTROL.clear. The sequencer takes the request when it is idle. It stops every lane (``key_ready`` falls at the next edge), lets four cycles pass so that a key accepted at the edge where ``key_ready`` falls is counted, and then waits until every lane's count of keys accepted at the port and not yet returned on ``code_valid`` is zero. Keys accepted before the clear therefore complete against the old dictionary. It then pulses ``clear_start`` to every partition. Each partition writes 0 to all 256 sets of its four macros in 256 cycles and invalidates its local cache and PMT. The sequencer returns to idle when every partition's ``clear_busy`` has fallen, at the earliest four cycles after the pulse. STATUS.busy shows the clear with the delays given in the interface specification, section Clock-domain crossings.

Enable
~~~~~~

While CONTROL.enable is 0 no key is accepted (``key_ready`` is low), and keys already accepted complete. The register's reset value is 1.

Resets
~~~~~~

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active low and asynchronous at the pins. Each passes a two-flop synchronizer in its own domain, since no ASAP7 scan flop has an asynchronous reset and every register uses a synchronous reset. In ``test_mode`` each synchronizer output is replaced by its reset pin.

The core reset leaves the synchronizer, passes one register at the top and one register at the input of each partition (or a second register at the top for the top's own logic), so every core register leaves reset at the same edge, apart from the lanes' ``key_ready`` registers. Those take the synchronizer's output directly (the ingress's ready reset), so they enter and leave reset two edges before the other core registers: ``key_ready`` is 0 from the third edge of a core reset, and ``code_valid`` from the fifth. A ``key_ready`` register that leaves reset early stays 0, since the clear sequencer keeps the intake closed until the sweep ends. The equality of the other core registers keeps the copies of the reply arbiter in step.

================== ======================== ===========================================================================
Reset              Minimum length           What it does alone
================== ======================== ===========================================================================
``rst_n``          16 ``clk`` cycles        Clears the core, apart from the counter snapshot, and starts the table sweep. Keys accepted at the first three ``clk`` edges of the reset are lost, as is every key whose result has not been returned when ``code_valid`` falls to 0 at the fifth edge. ``key_ready`` is 0 from the third edge until the sweep ends. It rises at the 271st ``clk`` edge after ``rst_n`` rises, or the 272nd where the reset synchronizer resolves a cycle late, and the first key can be accepted at the next edge. The APB port keeps working. Counter reads return 0 while the core is in reset, and STATUS.busy reads 1 until the sweep ends. A clear request written during the reset is absorbed, since the sweep clears the dictionary anyway, or carried out when the sweep ends.
``presetn``        4 ``pclk`` cycles        Clears the register file: CONTROL returns to enable = 1, pending clear and counter-clear requests are dropped unless the core has already taken them. ``pready`` is low until the register file leaves reset, so an access that starts in the first cycle after ``presetn`` rises is extended by wait states. The core keeps encoding, and its counters keep counting.
both together      the longer of the two    As each alone.
================== ======================== ===========================================================================

A reset shorter than its minimum is not supported. The minimum of ``rst_n`` covers the synchronizer (2 cycles), the reset pipeline (2 cycles) and one full cycle of every core register with margin. Handshakes between the domains are four-phase and are written so that a reset of either side alone completes or abandons a transfer without a hang (interface specification, section Clock-domain crossings).

Clocks and modes
----------------

========= ========= ========== =========================================
Mode      ``clk``   ``pclk``   Held
========= ========= ========== =========================================
``func``  1.0 ns    10.0 ns    ``scan_en`` = 0, ``test_mode`` = 0
``shift`` 10.0 ns   10.0 ns    ``scan_en`` = 1, ``test_mode`` = 1
========= ========= ========== =========================================

``clk`` and ``pclk`` are asynchronous. Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% OCV derates on cells and nets. The macros have a typical view only and are derated by 10%, so every figure that includes a macro path is an estimate.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper ``denc_clock_gate``, instantiated in the RTL with SE on ``scan_en``, and synthesis infers none. The partition has five: the lane's reply flop (enabled by ``lrsp_valid``), and the shard table's request flop, lookup register, result register and reply head register, each enabled by its load condition. The reply head's gate takes its enable from the other partitions' heads late in the cycle (section Port budgets). The tree builder hung the head's 22 registers two buffer levels below the gate, 88 ps after its clock pin, so a gate clocked late enough for its enable put those port registers 53 ps after the mean. The partition's clock script therefore removes that branch, sizes the gate up to ``ICGx4_ASAP7_75t_L`` to drive the registers itself, and clocks it 55 ps after the tree buffer that would otherwise drive it. The head registers then arrive about 20 ps after the mean. Scan chains never mix clock domains. Each partition has two chains on its own ``scan_in`` and ``scan_out`` ports. At the top, chains 0 to 15 run through the top's own ``clk`` registers, then through chain (i mod 2) of partition i / 2, and end on the top register of their segment nearest the ``scan_out`` pin, so that no partition's chain output has to cross the die within the output budget. Chain 16 holds the ``pclk`` domain.

Clock trees
-----------

Each level builds its own ``clk`` tree from LVT buffers, routed on M5 and above. Within one corner, the clock arrivals at the registers and macros of a level must spread by at most 80 ps, and their insertion delay must not exceed 350 ps at SS. The partition's macros are left off the tree while it is built and are joined to the leaf buffer nearest their clock pin, so that they are clocked with the registers around them. At the top, a partition's clock pin must lead the top's registers by the partition's own mean insertion delay (235 ps at SS in the routed partition of rebuild-2), and the partition's registers must arrive within 50 ps of the top's mean. The top's register tree is built with the partitions detached. The partitions then get a trunk of their own: a buffer at the clock port, a repeater halfway up the channel, a root in the spine, one branch buffer for each half of the row and one buffer for each pair of facing partition pins. The clock port stands on the south edge, about 350 um of wire from the farthest partition pin, so the trunk cannot reach the pins much sooner than 280 ps at SS. Delay buffers beside the port therefore go ahead of the register tree until the partitions' pins lead its mean by 235 ps, within 14 ps, which is half the step of one delay buffer. Balance is kept, because every picosecond that a partition's registers lag the top's is lost on the reply path into the crossbar. Every level is also timed flat, with both netlists and their parasitics, at SS and FF in both modes.

The top therefore cannot meet the 350 ps insertion target, and has a target of its own, 570 ps at SS. The partition keeps 350 ps. The trunk climbs the channel from the port on M5 to the centre of the spine and runs along it on M4 and M6, about 413 um of routed wire to the outermost pairs of pins. In the routed top of runs/rebuild-1.rst it reached the pins at 246.5 to 264.5 ps at SS (0.64 ps/um over the whole path, 0.47 ps/um in its three long stages).

==================================================== ======
Term at SS                                           ps
==================================================== ======
trunk to the farthest partition pin, 413 um          265
lead of the pins over the top's register mean        235
latest register above the mean, half of 80 ps        40
margin for the balance tolerance and rerouting       25
target, rounded up                                   570
==================================================== ======

Register groups whose clock is delayed on purpose are listed in one file, ``flow/springbok_denc/skew_groups.tcl``, which the top's clock script and ``make check-clock-tree`` both read. The only group is the reply crossbar's stage 2 registers (``u_reply_xbar/lrsp_*``), whose data arrive from the partitions across the spine. Two BUFx4 cells go ahead of each of their leaf nets, for a designed offset of 55 ps over the other registers' mean at SS, held within 20 ps (estimated by inserting the cells into the clock-tree database of rebuild-1, with placement parasitics). The second group is the lanes' ``key_ready`` registers. Their next state comes from ``key_valid`` at the west edge, while the placer puts them near the middle of the spine, and at global route their clock came 45 to 50 ps before the mean, so the path from the pin missed by 11 to 12 ps in two trials. One BUFx4 goes ahead of a leaf net of theirs only when that leaf's registers come less than 5 ps after the mean (the offset less its tolerance), for a designed offset of 25 ps within 20 ps. In route-top-3 every leaf took the buffer, and lane 0's register, 26 ps after the mean before it, stood 56 ps after it at sign-off, over the port skew limit of 50 ps; the group's file names for each group whether all its leaves or only the early ones take the cells. The check holds the skew limit and the insertion target over the registers outside the groups. Each group's mean offset must match its designed value within the tolerance and its own spread must stay within 80 ps, so unplanned skew still fails.

After the groups are delayed, the top's clock script moves any register outside them that arrives more than 25 ps from the other registers' mean at SS (placement parasitics) to the nearest ungated tree buffer of ``clk`` that arrives within 12 ps of that mean and stands within 25 um of it, at most four registers to a buffer. A register with no such buffer keeps its leaf. In route-top-4 the tree builder hung one counter register straight on a branch net, 34 ps before the mean at the tree, and one spine leaf behind a repeater of the net repair held ten registers 38 ps after it. At the own check these two stood 30 ps before and 54 ps after the mean, and the spread between them was the 84.4 ps that failed the 80 ps limit (arrivals read from that run's clock-tree and final databases). Registers behind clock gates are not moved. Without the two bounds, the clock tree of rebuild-4 hung 119 registers of lane 0's ingress, 27 ps late, on one leaf buffer 40 to 50 um away, whose load then made them about 150 ps late (runs/rebuild-4.rst).

Port budgets
------------

Top-level budgets are those of the specification (interface specification, section Top-level ports). Partition budgets follow from the spine. A partition input is registered at the boundary unless noted, and a partition output comes straight from a register. Every budget counts from the mean clock arrival at the partition's registers, which the top balances to within 50 ps of its own registers (section Clock trees). An input budget is the latest arrival that the top may present, and an output budget is the time that the top needs after the output, so a partition output must be valid 250 ps after its registers' clock.

=============================================== ============= ==============================================
Partition ports                                 Budget        Reason
=============================================== ============= ==============================================
inputs registered at the boundary               600 ps input  top stage register and up to 330 um of spine
``srsp_head_valid``, ``srsp_head_lane``         560 ps input  the heads cross the spine, the arbiter copy needs 385 ps inside
outputs                                         750 ps output register and pin driver in 250 ps
``rst_n``, ``clear_start``, ``shard_index``     600 ps input  registered at the boundary, ``shard_index`` tied
=============================================== ============= ==============================================

The budgets were checked against what the routed top presents, at SS in the functional mode, on the databases of runs/rebuild-1.rst:

- The latest partition input is ``srsp_head_lane`` of the partition at the far end of the spine. Its head register drives the pin 140 ps after its registers' clock, and seven repeaters carry it about 350 um along the spine in 382 ps, so it reaches the receiving partition 534 ps after that partition's registers' clock. At the clock tree of the next top (placement parasitics, the same partition views) it arrived at 563 ps. Inside, the receiving partition needs about 385 ps from the pin (input buffer, arbiter copy, pop and the reply queue's next state, with setup and the 30 ps uncertainty), so the cycle holds the crossing with little to spare on either side. The heads' budget is therefore set at 560 ps, which the top must meet by its repeaters on the spine and which leaves the partition 385 ps. Every other input comes from a top register nearer its partition and keeps 600 ps.
- The reply outputs (``srsp_*``) leave the partition 140 ps after its registers' clock, within the 250 ps that the output budget leaves inside. The top's path from the pin to the reply crossbar's stage 2 register then has 740 ps (the budget's 750 ps less the top's own register lead), for about 120 ps of wire and the destination arbiter and winner select. In rebuild-1 that path took 764 ps, because each lane's slice of the crossbar held a full copy of the arbiter for all eight lanes. One arbiter now serves every lane and hands each lane its winners directly.

The top times the partitions through their timing views (``make abstract-shard``, one corner a session), and two things that the views leave out decide whether the budgets above hold in flat timing. OpenSTA's ``write_timing_model`` writes each input's setup arc at a sharp input edge and without the 5% derates: views written with and without the derates are identical. In route-top-5 the top delivered up to 408 ps of slew to partition inputs (530 of the 1,640 took more than 80 ps), and the reply heads of partition 4 missed flat timing by 17.7 ps at SS where the views gave them 46.1 ps (runs/route-top-5.rst). Both levels therefore share two rules:

- Each data input of the partition's views carries a slew limit of 80 ps (``input_slew_limit_ps``, written into the views by flow/lib/abstract.tcl), so that the top's repairs and the sign-off command hold the slew that the top delivers there. On rebuild-2's partition at SS, writing the views at 80 ps of input slew rather than a sharp edge lengthens a setup arc by 11.0 to 26.0 ps.
- The top's place and repair stages check the partitions' inputs with a setup uncertainty of 80 ps at the partitions' clock pins, the SDC's 30 ps plus 50 ps (``flow_margins`` in flow/springbok_denc/setup.tcl). The 50 ps are the 26.0 ps above and 24 ps for the derates inside the partition: the largest loss of an input's slack to the derates in rebuild-2's partition at SS is 33.1 ps (``srsp_head_lane[8]``), of which 9.2 ps move the clock reference of the budget and are timed by the top. The final stage and the sign-off command read the SDC alone, and flat timing (``make check-flat-timing``) judges the result.

Floorplan
---------

The top is a rectangle of 438.9 by 321.0 um (1.37:1), which follows from four partitions of 97.0 um and three channels of 11.9 um across, two partitions of 122.9 um and a spine of 60.2 um up, and the margins for the ports and the power ring. The eight partitions stand in two rows of four with channels of at most 12 um, and a horizontal spine of about 60 um between the rows holds the crossbars, the ingress and egress registers, the register file and the repeaters. Partitions 0 to 3 form the lower row from west to east and 4 to 7 the upper row. The upper row is mirrored about the x axis so that every partition's pin edge faces the spine. Above a partition the top routes only vertically on M7, so all east-west traffic runs in the spine. The central cut of the spine carries about 1,100 signals, which sets its height on M4 and M6.

Key pins are on the west edge within the spine's height, code pins on the east edge within the spine's height, APB pins on the north edge, and clock, reset and scan pins on the south edge. The egress registers, which drive the code pins with half the period as the output budget, are placed 3 um inside the east edge at their pins' height after global placement, so that the wire across the spine falls in the path into them, which has the whole period.

The partition was synthesized at every cache depth from 8 to 24 in steps of four, and ``CACHE_DEPTH`` is set to 12, the depth whose count comes nearest the planned 23,000 cells (runs/synth-depth.rst). At that depth it holds 22,931 cells (3,309 um2) and four macros of 16.72 by 42 um (2,809 um2). At 53% starting utilization (cells and macros over the core) the core is 11,543 um2. Its width is the square root of the core area over 1.25, 96.1 um, which leaves room for the 90.9 um macro row and gives the top its 1.4:1 outline. The core is therefore 96.1 um wide and 120.2 um tall, in a die of 97.0 by 122.9 um. All signal pins are on the spine edge, on M5. The four macros stand in one row along the far edge, flush with the core edge, as two facing pairs (way 0 flipped, way 1, way 2 flipped, way 3) with about 12 um between the pins of each pair. The way compare of each pair sits in its channel, and the free-way select and the insert bypass sit just above the macro row. The front end (hash, local cache, PMT and ROB) fills the spine side.

Power
-----

The partition grid has M1 and M2 rails, vertical M5 straps (0.12 um at a pitch of 5.4 um), horizontal M6 straps (0.288 um at 5.4 um) and horizontal M8 straps (0.6 um at 5.4 um) that carry its supply pins. Each M8 strap lies between two M6 pairs and is joined to the M5 straps by via stacks that leave M7 free for the top's signals. The M8 straps are 0.6 um wide because the M6 pad of each stack is as tall as the strap is wide, and M6 may be at most 640 nm tall. The rails carry the cells' current to the nearest M5 strap, and the M5 pitch sets most of the partition's drop. The pitch was 2.7 um in runs/route-3.rst, where the drop read 0.52% against the 1% share and detailed routing lost 25 ps, so it is 5.4 um again, which halves the via stacks from M2 through M4. Routed wire on M3 stayed at about 92 mm against 27 mm on M5 (runs/route-4.rst). The macros' M4 supply pins are crossed by M5 straps at 2.7 um, which are joined to M6 and, through stacks, to the M8 straps above the macros. The top has M9 straps over the whole die and M8 straps of the partition's size and pitch in the spine and channels, joined to the partitions' M8 pins. The static IR-drop limit of 3% per rail is shared out as 1% inside a partition and 2% in the top grid, since the drops of the two levels add. Each macro is assumed to draw 2.0 mW.

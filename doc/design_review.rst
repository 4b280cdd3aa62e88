Design review
=============

The plan was reviewed before design work by working concrete cases through it: ordinary operation, limits, errors and mode changes, and the timing and area budgets. Each row below is a fault that was shown with a failing case, the fix that the plan now carries, and the testbench run or flow run that covers it. Bench runs are named by their plusargs in design.json (for example ``test=inserts``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The kit's macro model ORs write data into the word and drives X on read data in cycles without a read. A sweep of zeros leaves power-up X in every word, and a clear leaves old keys valid.
     - The project's own macro model (tb/fakeram_256x64.sv: a write overwrites the word, read data is registered) is named for simulation and sign-off. Read data is used only in the cycle after its read.
     - ``test=clear`` (clear in mid-traffic, then the same keys again with first = 1). Gate-level simulation from three random starts and from all ones, on the synthesized and final netlists of both levels (sign-off check gatesim, passed at both levels in runs/rebuild-1.rst and in release 1.0, runs/release-1.0.rst).
   * - R2
     - high
     - Two shards reply to one lane in one cycle. The loser has nowhere to wait and the shard pipeline cannot stall with read data in flight, so a reply is lost and the lane hangs.
     - A six-entry reply queue per shard. A request enters the SRAM pipeline only with a reply slot reserved.
     - ``test=workload`` (miss phase, every accepted key retires). Murphi model denc_messages.
   * - R3
     - high
     - The request flop is the shard's only slot, so each shard has one credit. With a credit loop of three to four cycles the block reaches only 1.6 to 2.7 keys per cycle on misses.
     - A six-entry request queue per shard, bypassed when empty, with one credit per entry.
     - ``test=workload`` (``FIGURE miss_keys_per_cycle`` at least 4). ``test=latency`` (``FIGURE miss_latency_cycles`` at most 18).
   * - R4
     - high
     - Two inserts back to back and then a hit. The hit overwrites the result register while the insert buffer is full, so one claimed way is never written and is claimed again.
     - The write cycle is decided from registered state. When the insert buffer and the result register both hold an insert, the request flop holds for a cycle and the buffer is written.
     - ``test=inserts`` (two and three inserts to one set back to back, each followed by a hit). Murphi model denc_pipeline.
   * - R5
     - high
     - The PMT is full while keys are in registered stages behind it, and ``key_ready`` is a register, so a key is overwritten.
     - ``lane_ready`` falls while fewer than six PMT or ROB entries are free (implementation plan, section Lane stop threshold).
     - ``test=workload`` (miss phase with full PMTs, every key returns once and in order).
   * - R6
     - high
     - A key accepted in the cycle before a clear lowers ``key_ready`` is still in the ingress, input or hash register when every PMT and ROB is empty, so the sweep starts early.
     - A per-lane count of keys accepted and not returned. The sweep starts only when every count is zero.
     - ``test=clear`` (keys accepted in each of the last cycles before ``key_ready`` falls, every lane).
   * - R7
     - medium
     - After a reset, replies in three consecutive cycles all pick cache entry 0, so later repeats miss.
     - The next victim is chosen from the valid bits as they will be after the current fill, and the pointer advances on each fill.
     - ``test=burst`` (as many distinct misses as the local cache holds, 12 at the CACHE_DEPTH of 12, then the same keys again on one lane, all hits).
   * - R8
     - medium
     - Five new keys in one set. The fifth returns overflow with code 0, so the uniqueness rules fail on a correct design.
     - The code and first-occurrence rules apply only to results with overflow = 0, counted from the last clear.
     - ``test=overflow`` (overflow only when four other keys hold the set).
   * - S1
     - high
     - Shard X last granted lane 6. Lanes 6 and 7 each repeat keys stored in X every second cycle in opposite cycles, always missing their caches. Lane 0 is refused in every cycle in which it may ask and barred the next, so it is never served.
     - A refused lane joins the shard's waiting set, and a waiting lane that asks wins over every lane that has had its grant and is not waiting (implementation plan, section Request crossbar). The release 1.1 review (E3) showed that this gives no fixed count of other grants, and the plan no longer claims one.
     - ``test=starve`` (the three-lane pattern with a key every second, third and fifth cycle; the fifth-cycle pattern starves lane 0 under plain round robin, because a refused lane asks again five cycles later).
   * - M1
     - high
     - Murphi model denc_messages: a clear is taken with nothing in flight, the drain test passes at once, and a key accepted while ``key_ready`` is still 1 is in flight when the sweep starts.
     - The sequencer waits four cycles after it stops the lanes before the drain test (implementation plan, section Clear).
     - Murphi model denc_messages. ``test=clear`` (a clear written while idle, with a key on three lanes in one cycle, moved from the first edge after the write to three edges after ``key_ready`` falls).
   * - M2
     - medium
     - Murphi model denc_pipeline: a victim pointer that moves on an overflow reply lets the next two fills share one entry (misses on A and on an overflowing E, then on B and C; C overwrites B).
     - The pointer moves only when an entry is written (implementation plan, section Local cache).
     - Murphi model denc_pipeline. ``test=burst`` (misses on A and on an overflowing E, then on B and C, as the cache fills and once it is full, then every cached key hits).
   * - C1
     - medium
     - Found at the top's clock tree: the clock port stands on the south edge, about 350 um of wire from the farthest partition pin, so the partitions' pins cannot be clocked before about 280 ps at SS. Balanced against the partitions' own 219 ps, the top's registers then arrive near 500 ps, over the plan's 350 ps insertion target.
     - The partitions get a trunk of their own, and the register tree is delayed to balance it (implementation plan, section Clock trees). The insertion target stays and is listed as missed.
     - ``make check-clock-tree`` (balance of each partition, and the top's skew and insertion delay). runs/cts-top-2.rst, runs/route-top-1.rst.
   * - P1
     - high
     - Found in the routed partition of runs/rebuild-1.rst: setup missed by 26.3 ps at SS, from the hash register through the PMT merge compare and bypass match into the 32 ROB entries, seven gates of 60 to 110 ps. Repair with a margin and a tighter mapping target did not move it.
     - The search result is taken into a ROB write register at edge 4 and written into its entry at edge 5. A done result at the head retires from the write register, and a reply in the next cycle completes the entry as it is written, so no latency changes (implementation plan, section Reorder buffer). The changed stage was reviewed from the requirements and the plan alone, with a cycle-exact comparison of the unit against its former version (8 stimulus settings, 5 seeds, 200,000 cycles each, 0 mismatches). That review found no fault and led to four more invariants in ``denc_rob`` (no reply in the search cycle for a waiting result, the write register never the owner when a reply completes it, no entry both waiting and done, and the free count equal to 32 less the occupied entries and the write register).
     - Every bench run at both levels, the top's mutants, ``test=merge`` (repeats of a new key whose searches meet its reply in every relation, on every lane, and around an overflow reply). Partition timing at global route and sign-off.
   * - P2
     - medium
     - Found at global route of the partition after P1: the reply head's gate and the reply queue's pointers take their enable from ``srsp_head_lane``, which the 600 ps input budget lets arrive late, and setup missed by 26 ps. Loading the head register on an enable instead of a gated clock made it 46 ps at the clock tree. The routed top of rebuild-1 presents the heads at 534 ps after the receiving registers' clock, and the top's clock tree of the next build at 563 ps, with 4 ps to spare against the partition's own setup.
     - The heads' budget follows what the top presents and what the arbiter copy needs: 560 ps at the pin and 385 ps inside (implementation plan, section Port budgets). The head register keeps its clock gate.
     - Partition timing at global route and sign-off, the top's timing at the partitions' ``srsp_head_*`` pins, flat timing.
   * - T1
     - medium
     - Found in the top's synthesis: each of the eight lane slices of the reply crossbar held a full arbiter copy for all eight lanes, 168 duplicated pointer flops and about 6,000 cells, and the reply path into the crossbar's stage 2 registers missed setup by 23.6 ps at SS in rebuild-1.
     - One arbiter copy at the top gives each lane its winners directly (implementation plan, sections Reply crossbar and Top-level units, where the planned size is corrected to about 17,000 cells).
     - ``test=collide`` (replies of two shards meet on every lane at every pointer value), ``test=workload``. Top timing at global route and sign-off.
   * - G1
     - low
     - The deliverable asks for clock gates behind wrappers, and synthesis inferred the five gates of the partition, which the clock script then found by a generated name.
     - Every gate is a ``denc_clock_gate`` instance in the RTL (``ICGx1_ASAP7_75t_R``, SE on ``scan_en``), and synthesis infers none.
     - Equivalence and gate-level simulation (sign-off), ``make check-scan-shard`` (the gates pass the clock in shift), the four-state reset run.
   * - S1
     - medium
     - Found after release 1.0: the core reset cleared the counter snapshot at any ``clk`` edge, while the snapshot ack, which is not reset, could be high and the register file could be loading ``prdata`` from it across the crossing. A counter read with ``rst_n`` falling during its handshake could then complete normally with a word of old bits and zeros.
     - The snapshot is loaded only by a take, at the edge at which the ack rises, and a take during core reset loads zeros. The core reset no longer clears it, so it is held while the ack is high (interface specification, section Clock-domain crossings).
     - The simulation-only assertion ``snapshot_held`` in ``denc_counters`` in every bench run, with ``test=resets``, which starts a core reset at every ``clk`` cycle of a counter read's handshake and fires the assertion on the former RTL. The qualified crossing of the top's sign-off configuration.
   * - E1
     - high
     - Release 1.1 review, from the plan's text alone: read literally, a request was held out whenever its lane had been refused at the shard in the cycle before with another index, even if the lane already waited there. A waiting lane's older request for the shard then held out its kept request in every round, every six cycles, and the lane never retired a key.
     - The previous-cycle rule applies only to a lane that does not wait at the shard yet; a waiting lane is admitted with its kept index alone (implementation plan, section Refused requests). The RTL of eco/eco1_rtl.patch tests the waiting set first.
     - The ordering monitor and watchdog in every bench run of release 1.1, ``test=order``, the Murphi model denc_messages with the waiting rule.
   * - E2
     - medium
     - Release 1.1 review: a request held out during a wait is refused, and once the kept request is granted a later request of its lane that was already in flight can be granted first.
     - None in release 1.1: the guarantee is stated for the request whose refusal starts the wait, and the interface leaves the order of a lane's requests at a shard free, except that ways are claimed in the order in which the shard takes the requests.
     - Counted by the ordering monitor in every bench run of release 1.1 (figure ``held_out_overtaken``), listed as a limit.
   * - E3
     - medium
     - Release 1.1 review: the second round robin's pointer also moves on grants in which a waiting lane takes no part, so an 11-cycle pattern of three lanes keeps one kept request losing every arbitration at which its shard has a credit. The release 1.0 sentence on a refused lane's turn fails the same way.
     - The plan states only the bound that holds (no other request of the lane is granted before the kept one) and that nothing bounds the cycles or other lanes' grants; the release 1.0 sentence is corrected.
     - The ordering monitor's assertion in every bench run, and its figures of lost arbitrations and wait cycles.
   * - E4
     - medium
     - Release 1.1 review: a held-out request is not granted even when the shard has a credit and no other lane asks, so a credit can stay unused.
     - The plan says so. The miss phase of ``test=workload`` must stay at 4 keys per cycle or more.
     - ``test=workload`` and the goal ``bench_miss_keys_per_cycle`` of the release 1.1 sign-off configuration.
   * - E5
     - low
     - Release 1.1 review: the plan did not say where the hold-out is decided, and a decision at the lane would need a round trip across the spine in one cycle.
     - It is decided at the crossbar as stage 1 is loaded, from the lane's request signals as they arrive and the shard's registered state (implementation plan, section Refused requests).
     - Timing of the release 1.1 ECO database in its sign-off run.
   * - E6
     - low
     - Release 1.1 review: the added state was not sized.
     - 448 flops, against the crossbar's 1,480 (implementation plan, section Refused requests).
     - The ECO stage's report of added cells.

No requirement was eased by the review.

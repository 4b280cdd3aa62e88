diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -52,7 +52,7 @@
       "+test=clear",
       "+test=registers",
       "+test=resets",
-      "+test=starve",
+      "+test=starve +order",
       "+test=random +seed=1"
     ]
   },
diff -ruN a/tb/denc_credit_probe.sv b/tb/denc_credit_probe.sv
--- a/tb/denc_credit_probe.sv
+++ b/tb/denc_credit_probe.sv
@@ -0,0 +1,14 @@
+`timescale 1ns/1ps
+
+module denc_credit_probe (
+  input logic            clk,
+  input logic [7:0][2:0] credits
+);
+
+  // a picosecond after the falling edge, once the monitor has stepped its model
+  always @(negedge clk) begin
+    #0.001;
+    springbok_denc_tb.u_order_monitor.compare_credits(credits);
+  end
+
+endmodule
diff -ruN a/tb/denc_order_bind.sv b/tb/denc_order_bind.sv
--- a/tb/denc_order_bind.sv
+++ b/tb/denc_order_bind.sv
@@ -0,0 +1,49 @@
+`timescale 1ns/1ps
+
+// Neither bind is part of the bench's own file list, because the sign-off bench may not reach inside the
+// design. The crossbar's probe binds by module name, so a netlist, which renames or flattens the crossbar,
+// builds without it.
+bind springbok_denc_tb denc_order_monitor u_order_monitor (
+  .clk                (clk),
+  .rst_n              ({dut.u_shard7.rst_n, dut.u_shard6.rst_n, dut.u_shard5.rst_n, dut.u_shard4.rst_n,
+                        dut.u_shard3.rst_n, dut.u_shard2.rst_n, dut.u_shard1.rst_n, dut.u_shard0.rst_n}),
+  .clear_start        ({dut.u_shard7.clear_start, dut.u_shard6.clear_start, dut.u_shard5.clear_start,
+                        dut.u_shard4.clear_start, dut.u_shard3.clear_start, dut.u_shard2.clear_start,
+                        dut.u_shard1.clear_start, dut.u_shard0.clear_start}),
+  .lreq_valid         ({dut.u_shard7.lreq_valid, dut.u_shard6.lreq_valid, dut.u_shard5.lreq_valid,
+                        dut.u_shard4.lreq_valid, dut.u_shard3.lreq_valid, dut.u_shard2.lreq_valid,
+                        dut.u_shard1.lreq_valid, dut.u_shard0.lreq_valid}),
+  .lreq_shard         ({dut.u_shard7.lreq_shard, dut.u_shard6.lreq_shard, dut.u_shard5.lreq_shard,
+                        dut.u_shard4.lreq_shard, dut.u_shard3.lreq_shard, dut.u_shard2.lreq_shard,
+                        dut.u_shard1.lreq_shard, dut.u_shard0.lreq_shard}),
+  .lreq_pmt           ({dut.u_shard7.lreq_pmt, dut.u_shard6.lreq_pmt, dut.u_shard5.lreq_pmt, dut.u_shard4.lreq_pmt,
+                        dut.u_shard3.lreq_pmt, dut.u_shard2.lreq_pmt, dut.u_shard1.lreq_pmt, dut.u_shard0.lreq_pmt}),
+  .lreq_refused       ({dut.u_shard7.lreq_refused, dut.u_shard6.lreq_refused, dut.u_shard5.lreq_refused,
+                        dut.u_shard4.lreq_refused, dut.u_shard3.lreq_refused, dut.u_shard2.lreq_refused,
+                        dut.u_shard1.lreq_refused, dut.u_shard0.lreq_refused}),
+  .lreq_refused_shard ({dut.u_shard7.lreq_refused_shard, dut.u_shard6.lreq_refused_shard,
+                        dut.u_shard5.lreq_refused_shard, dut.u_shard4.lreq_refused_shard,
+                        dut.u_shard3.lreq_refused_shard, dut.u_shard2.lreq_refused_shard,
+                        dut.u_shard1.lreq_refused_shard, dut.u_shard0.lreq_refused_shard}),
+  .lreq_refused_pmt   ({dut.u_shard7.lreq_refused_pmt, dut.u_shard6.lreq_refused_pmt,
+                        dut.u_shard5.lreq_refused_pmt, dut.u_shard4.lreq_refused_pmt,
+                        dut.u_shard3.lreq_refused_pmt, dut.u_shard2.lreq_refused_pmt,
+                        dut.u_shard1.lreq_refused_pmt, dut.u_shard0.lreq_refused_pmt}),
+  .sreq_valid         ({dut.u_shard7.sreq_valid, dut.u_shard6.sreq_valid, dut.u_shard5.sreq_valid,
+                        dut.u_shard4.sreq_valid, dut.u_shard3.sreq_valid, dut.u_shard2.sreq_valid,
+                        dut.u_shard1.sreq_valid, dut.u_shard0.sreq_valid}),
+  .sreq_lane          ({dut.u_shard7.sreq_lane, dut.u_shard6.sreq_lane, dut.u_shard5.sreq_lane,
+                        dut.u_shard4.sreq_lane, dut.u_shard3.sreq_lane, dut.u_shard2.sreq_lane,
+                        dut.u_shard1.sreq_lane, dut.u_shard0.sreq_lane}),
+  .sreq_pmt           ({dut.u_shard7.sreq_pmt, dut.u_shard6.sreq_pmt, dut.u_shard5.sreq_pmt, dut.u_shard4.sreq_pmt,
+                        dut.u_shard3.sreq_pmt, dut.u_shard2.sreq_pmt, dut.u_shard1.sreq_pmt, dut.u_shard0.sreq_pmt}),
+  .sreq_credit        ({dut.u_shard7.sreq_credit, dut.u_shard6.sreq_credit, dut.u_shard5.sreq_credit,
+                        dut.u_shard4.sreq_credit, dut.u_shard3.sreq_credit, dut.u_shard2.sreq_credit,
+                        dut.u_shard1.sreq_credit, dut.u_shard0.sreq_credit})
+);
+
+bind denc_request_xbar denc_credit_probe u_credit_probe (
+  .clk     (clk),
+  .credits ({g_shard[7].credits, g_shard[6].credits, g_shard[5].credits, g_shard[4].credits,
+             g_shard[3].credits, g_shard[2].credits, g_shard[1].credits, g_shard[0].credits})
+);
diff -ruN a/tb/denc_order_monitor.sv b/tb/denc_order_monitor.sv
--- a/tb/denc_order_monitor.sv
+++ b/tb/denc_order_monitor.sv
@@ -0,0 +1,309 @@
+`timescale 1ns/1ps
+
+module denc_order_monitor (
+  input logic            clk,
+
+  // partition ports, lane or shard i at index i
+  input logic [7:0]      rst_n,
+  input logic [7:0]      clear_start,
+  input logic [7:0]      lreq_valid,
+  input logic [7:0][2:0] lreq_shard,
+  input logic [7:0][3:0] lreq_pmt,
+  input logic [7:0]      lreq_refused,
+  input logic [7:0][2:0] lreq_refused_shard,
+  input logic [7:0][3:0] lreq_refused_pmt,
+  input logic [7:0]      sreq_valid,
+  input logic [7:0][2:0] sreq_lane,
+  input logic [7:0][3:0] sreq_pmt,
+  input logic [7:0]      sreq_credit
+);
+
+  localparam int LANES = 8;
+  localparam int SHARDS = 8;
+  localparam int CREDITS = 6;
+  localparam int REPORT_LIMIT = 3;
+
+  // a request on lreq_* meets its grant or refusal two cycles later
+  localparam int OUTCOME_DELAY = 2;
+
+  // the crossbar and the partitions register the reset port once more
+  localparam int SETTLE_CYCLES = 4;
+
+  int cycle;
+  int settled;
+  bit armed;
+
+  // credits seen by the arbitration of each shard, this cycle and the last
+  int credit_count [0:SHARDS-1];
+  int credit_before [0:SHARDS-1];
+  logic [7:0] credit_returned;
+  logic [2:0] reset_history;
+
+  // requests of the last cycles, for the outcome check
+  logic [7:0]      sent_valid [0:OUTCOME_DELAY-1];
+  logic [7:0][2:0] sent_shard [0:OUTCOME_DELAY-1];
+  logic [7:0][3:0] sent_pmt [0:OUTCOME_DELAY-1];
+
+  // the refused request that each lane waits on at each shard
+  bit wait_open [0:LANES-1][0:SHARDS-1];
+  logic [3:0] wait_pmt [0:LANES-1][0:SHARDS-1];
+  int wait_start [0:LANES-1][0:SHARDS-1];
+  int wait_refusals [0:LANES-1][0:SHARDS-1];
+  int wait_lost [0:LANES-1][0:SHARDS-1];
+
+  // results of the run
+  int order_violations;
+  int refusals_max;
+  int lost_with_credit_max;
+  int wait_cycles_max;
+  int waits_closed;
+  int others_met;
+  int outcome_errors;
+  int credit_compares;
+  int credit_mismatches;
+  int shard_waits [0:SHARDS-1];
+  int shard_others [0:SHARDS-1];
+  string test_name;
+
+  initial begin
+    cycle = 0;
+    settled = 0;
+    armed = 0;
+    reset_history = '1;
+    credit_returned = '0;
+    for (int s = 0; s < SHARDS; s++) begin
+      credit_count[s] = CREDITS;
+      credit_before[s] = CREDITS;
+    end
+    for (int d = 0; d < OUTCOME_DELAY; d++)
+      sent_valid[d] = '0;
+    drop_waits();
+    order_violations = 0;
+    refusals_max = 0;
+    lost_with_credit_max = 0;
+    wait_cycles_max = 0;
+    waits_closed = 0;
+    others_met = 0;
+    outcome_errors = 0;
+    credit_compares = 0;
+    credit_mismatches = 0;
+    for (int s = 0; s < SHARDS; s++) begin
+      shard_waits[s] = 0;
+      shard_others[s] = 0;
+    end
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "workload";
+  end
+
+  task automatic drop_waits();
+    for (int l = 0; l < LANES; l++)
+      for (int s = 0; s < SHARDS; s++)
+        wait_open[l][s] = 0;
+  endtask
+
+  task automatic error(input string message);
+    springbok_denc_tb.scoreboard.fail($sformatf("order monitor: %s", message));
+  endtask
+
+  function automatic int open_waits();
+    int count;
+    count = 0;
+    for (int l = 0; l < LANES; l++)
+      for (int s = 0; s < SHARDS; s++)
+        count += wait_open[l][s];
+    return count;
+  endfunction
+
+  task automatic close_wait(input int lane, input int shard);
+    int waited;
+    waited = cycle - wait_start[lane][shard];
+    if (wait_refusals[lane][shard] > refusals_max)
+      refusals_max = wait_refusals[lane][shard];
+    if (wait_lost[lane][shard] > lost_with_credit_max)
+      lost_with_credit_max = wait_lost[lane][shard];
+    if (waited > wait_cycles_max)
+      wait_cycles_max = waited;
+    wait_open[lane][shard] = 0;
+    waits_closed++;
+    shard_waits[shard]++;
+  endtask
+
+  // sampled at the falling edge, since every port comes from a register
+  always @(negedge clk) begin
+    bit in_reset;
+    int shard;
+    int lane;
+    cycle++;
+    in_reset = rst_n !== 8'hff;
+    reset_history = {reset_history[1:0], in_reset};
+
+    // credit model: six after reset, one spent per grant, and a credit returned on sreq_credit counts for
+    // the arbitration of the next cycle. The crossbar leaves reset a cycle after the partitions' port.
+    for (int s = 0; s < SHARDS; s++) begin
+      credit_before[s] = credit_count[s];
+      if (reset_history[2])
+        credit_count[s] = CREDITS;
+      else
+        credit_count[s] = credit_count[s] - int'(sreq_valid[s] === 1'b1) + int'(credit_returned[s] === 1'b1);
+      if (armed && settled >= SETTLE_CYCLES && (credit_count[s] < 0 || credit_count[s] > CREDITS))
+        error($sformatf("shard %0d credit model at %0d", s, credit_count[s]));
+    end
+    credit_returned = sreq_credit;
+
+    if (in_reset) begin
+      armed = 1;
+      settled = 0;
+      drop_waits();
+      for (int d = 0; d < OUTCOME_DELAY; d++)
+        sent_valid[d] = '0;
+    end else if (armed) begin
+      settled++;
+
+      // a clear starts with every key retired, so no lane may still wait
+      if (clear_start[0] === 1'b1) begin
+        if (open_waits() != 0)
+          error($sformatf("%0d refused requests still wait at a clear", open_waits()));
+        drop_waits();
+      end
+
+      // every request ends in exactly one grant or refusal
+      if (settled > SETTLE_CYCLES)
+        for (int l = 0; l < LANES; l++) begin
+          bit granted;
+          bit refused;
+          bit wrong;
+          bit asked;
+          logic [2:0] asked_shard;
+          logic [3:0] asked_pmt;
+          asked = sent_valid[OUTCOME_DELAY - 1][l];
+          asked_shard = sent_shard[OUTCOME_DELAY - 1][l];
+          asked_pmt = sent_pmt[OUTCOME_DELAY - 1][l];
+          granted = 0;
+          wrong = 0;
+          refused = lreq_refused[l] === 1'b1;
+          for (int s = 0; s < SHARDS; s++)
+            if (sreq_valid[s] === 1'b1 && sreq_lane[s] == l[2:0]) begin
+              if (granted || s[2:0] != asked_shard || sreq_pmt[s] != asked_pmt)
+                wrong = 1;
+              granted = 1;
+            end
+          if (asked !== (granted || refused) || (granted && refused) || wrong) begin
+            outcome_errors++;
+            if (outcome_errors <= REPORT_LIMIT)
+              error($sformatf("lane %0d request %b to shard %0d PMT %0d, then grant %b (%b elsewhere) and refusal %b",
+                              l, asked, asked_shard, asked_pmt, granted, wrong, refused));
+          end else if (refused && (lreq_refused_shard[l] != asked_shard || lreq_refused_pmt[l] != asked_pmt)) begin
+            outcome_errors++;
+            if (outcome_errors <= REPORT_LIMIT)
+              error($sformatf("lane %0d refusal names shard %0d PMT %0d, the request was shard %0d PMT %0d", l,
+                              lreq_refused_shard[l], lreq_refused_pmt[l], asked_shard, asked_pmt));
+          end
+        end
+
+      // refusals
+      for (int l = 0; l < LANES; l++)
+        if (lreq_refused[l] === 1'b1) begin
+          shard = int'(lreq_refused_shard[l]);
+          if (!wait_open[l][shard]) begin
+            wait_open[l][shard] = 1;
+            wait_pmt[l][shard] = lreq_refused_pmt[l];
+            wait_start[l][shard] = cycle;
+            wait_refusals[l][shard] = 1;
+            wait_lost[l][shard] = 0;
+          end else if (wait_pmt[l][shard] == lreq_refused_pmt[l]) begin
+            wait_refusals[l][shard]++;
+            if (credit_before[shard] > 0)
+              wait_lost[l][shard]++;
+          end else begin
+            others_met++;
+            shard_others[shard]++;
+          end
+        end
+
+      // grants
+      for (int s = 0; s < SHARDS; s++)
+        if (sreq_valid[s] === 1'b1) begin
+          lane = int'(sreq_lane[s]);
+          if (wait_open[lane][s]) begin
+            if (sreq_pmt[s] == wait_pmt[lane][s])
+              close_wait(lane, s);
+            else begin
+              order_violations++;
+              others_met++;
+              shard_others[s]++;
+              if (order_violations <= REPORT_LIMIT)
+                error($sformatf("lane %0d PMT %0d granted at shard %0d while PMT %0d waits there since edge %0d",
+                                lane, sreq_pmt[s], s, wait_pmt[lane][s], wait_start[lane][s] + 1));
+            end
+          end
+        end
+
+      for (int d = OUTCOME_DELAY - 1; d > 0; d--) begin
+        sent_valid[d] = sent_valid[d - 1];
+        sent_shard[d] = sent_shard[d - 1];
+        sent_pmt[d] = sent_pmt[d - 1];
+      end
+      for (int l = 0; l < LANES; l++)
+        sent_valid[0][l] = lreq_valid[l] === 1'b1;
+      sent_shard[0] = lreq_shard;
+      sent_pmt[0] = lreq_pmt;
+    end
+  end
+
+  // called by the crossbar's probe a little after the falling edge, with the register of every shard
+  task automatic compare_credits(input logic [7:0][2:0] credits);
+    if (!armed || settled < SETTLE_CYCLES)
+      return;
+    credit_compares++;
+    for (int s = 0; s < SHARDS; s++)
+      if (credits[s] !== credit_count[s][2:0]) begin
+        credit_mismatches++;
+        springbok_denc_tb.scoreboard.hang($sformatf(
+          "order monitor: shard %0d credit model %0d, the crossbar holds %0d, so the refusal figures are void",
+          s, credit_count[s], credits[s]));
+      end
+  endtask
+
+  always @(springbok_denc_tb.run_end)
+    report();
+
+  task automatic report();
+    int refusals;
+    int lost;
+    int waited;
+    refusals = refusals_max;
+    lost = lost_with_credit_max;
+    waited = wait_cycles_max;
+    for (int l = 0; l < LANES; l++)
+      for (int s = 0; s < SHARDS; s++)
+        if (wait_open[l][s]) begin
+          if (wait_refusals[l][s] > refusals)
+            refusals = wait_refusals[l][s];
+          if (wait_lost[l][s] > lost)
+            lost = wait_lost[l][s];
+          if (cycle - wait_start[l][s] > waited)
+            waited = cycle - wait_start[l][s];
+        end
+    if (order_violations > REPORT_LIMIT || outcome_errors > REPORT_LIMIT)
+      $display("order monitor: %0d order violations and %0d outcome errors, %0d of each shown",
+               order_violations, outcome_errors, REPORT_LIMIT);
+    if (credit_compares == 0)
+      $display("order monitor: credit model not compared, the crossbar's register is not in this build");
+    else
+      $display("order monitor: credit model agreed with the crossbar in %0d cycles", credit_compares);
+    $display("order monitor: %0d refused requests granted, %0d still waiting, %0d other requests of a waiting lane",
+             waits_closed, open_waits(), others_met);
+
+    // the order run must put a waiting request and another of its lane at every shard
+    if (test_name == "order")
+      for (int s = 0; s < SHARDS; s++)
+        if (shard_waits[s] == 0 || shard_others[s] == 0)
+          error($sformatf("order run: shard %0d granted %0d refused requests and met %0d other requests of their lanes",
+                          s, shard_waits[s], shard_others[s]));
+    $display("FIGURE order_violations %0d", order_violations);
+    $display("FIGURE retry_lost_with_credit_max %0d", lost);
+    $display("FIGURE retry_refusals_max %0d", refusals);
+    $display("FIGURE retry_wait_cycles_max %0d", waited);
+  endtask
+
+endmodule
diff -ruN a/tb/springbok_denc_tb.sv b/tb/springbok_denc_tb.sv
--- a/tb/springbok_denc_tb.sv
+++ b/tb/springbok_denc_tb.sv
@@ -2585,6 +2585,75 @@
     check_counters(-1);
   endtask
 
+  // run: order
+  // Lanes send runs of new keys to one shard, four to a set of their own. A request refused there meets the
+  // later requests of its lane, which are already in flight behind it, while the other lanes of the run ask
+  // for the shard too. The shard claims the ways of a set in the order in which it takes the requests, so a
+  // later request of the lane granted ahead of a refused one shows as a way out of order.
+  localparam int ORDER_KEYS = 12;
+  logic [63:0] order_key [0:LANES-1][0:ORDER_KEYS-1];
+  int order_way [0:LANES-1][0:ORDER_KEYS-1];
+  int order_count [0:LANES-1];
+  int order_misplaced;
+
+  task automatic order_runs(input int shard, input int lanes_mask, input int sets, input int stagger,
+                            input int other_every);
+    int start;
+    int set_number;
+    int count;
+    int back;
+    start = edge_now() + 3;
+    for (int lane = 0; lane < LANES; lane++) begin
+      order_count[lane] = 0;
+      if (lanes_mask[lane])
+        for (int set_index = 0; set_index < sets; set_index++) begin
+          set_number = claim_set_in_shard(shard);
+          for (int way = 0; way < 4; way++) begin
+            count = order_count[lane];
+            if (other_every > 0 && count % other_every == other_every - 1) begin
+              order_key[lane][count] = random_key_in_shard((shard + 1 + lane % 7) % 8);
+              order_way[lane][count] = -1;
+              count++;
+            end
+            order_key[lane][count] = key_in_set(set_number);
+            order_way[lane][count] = way;
+            order_count[lane] = count + 1;
+          end
+        end
+      for (int k = 0; k < order_count[lane]; k++)
+        send_timed(lane, order_key[lane][k], 0, start + lane * stagger + k);
+    end
+    wait_idle(1000);
+
+    for (int lane = 0; lane < LANES; lane++)
+      for (int k = 0; k < order_count[lane]; k++) begin
+        back = order_count[lane] - 1 - k;
+        expect_result(lane, back, order_key[lane][k], order_way[lane][k] >= 0 ? 1 : -1, 0);
+        if (order_way[lane][k] >= 0 && result_code(lane, back) % 4 != order_way[lane][k]) begin
+          order_misplaced++;
+          if (order_misplaced == 1)
+            fail($sformatf("order run: lane %0d key %0d of a set took way %0d at shard %0d, behind a later key",
+                           lane, order_way[lane][k], result_code(lane, back) % 4, shard));
+        end
+      end
+  endtask
+
+  task automatic test_order();
+    order_misplaced = 0;
+    for (int shard = 0; shard < 8; shard++) begin
+      // every lane, then three and two lanes a cycle apart, then two lanes with a key to another shard
+      // among theirs
+      order_runs(shard, 8'hff, 2, 0, 0);
+      order_runs(shard, 1 << ((shard + 1) % 8) | 1 << ((shard + 4) % 8) | 1 << ((shard + 6) % 8), 2, 1, 0);
+      order_runs(shard, 1 << shard | 1 << ((shard + 5) % 8), 3, 1, 0);
+      order_runs(shard, 1 << ((shard + 2) % 8) | 1 << ((shard + 7) % 8), 2, 0, 3);
+    end
+    if (order_misplaced > 1)
+      $display("order run: %0d keys in all took a way behind a later key of their lane", order_misplaced);
+    $display("FIGURE order_misplaced_keys %0d", order_misplaced);
+    check_counters(-1);
+  endtask
+
   // the hash of the bench against the reference model
   localparam int HASH_VECTORS = 64;
   logic [127:0] hash_vectors [0:HASH_VECTORS-1];
@@ -2631,6 +2700,8 @@
       return 11;
     if (name == "merge")
       return 12;
+    if (name == "order")
+      return 13;
     return 0;
   endfunction
 
@@ -2691,6 +2762,15 @@
   initial begin
     wait (test_started && run_index == 10);
     test_starve();
+    // sign-off allows the bench twelve runs, so the order scenario follows this one when +order is given,
+    // after a clear that gives it empty sets
+    if ($test$plusargs("order")) begin
+      write_control(32'h3);
+      wait_not_ready(200);
+      wait_ready(1000);
+      forget_sets();
+      test_order();
+    end
     test_done = 1;
   end
 
@@ -2706,6 +2786,15 @@
     test_done = 1;
   end
 
+  initial begin
+    wait (test_started && run_index == 13);
+    test_order();
+    test_done = 1;
+  end
+
+  // monitors bound into the bench report their figures here, ahead of the verdict
+  event run_end;
+
   // watchdog, in cycles of clk
   always @(negedge clk)
     if (scoreboard.cycle > cycle_limit) begin
@@ -2782,6 +2871,7 @@
     traffic_stop();
     stream_stop();
     wait_idle(2000);
+    -> run_end;
     run(20);
     $display("FIGURE cycles %0d", scoreboard.cycle);
     if (scoreboard.errors != 0)

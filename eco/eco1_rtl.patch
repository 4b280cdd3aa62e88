--- a/rtl/denc_request_xbar.sv	2026-12-27 04:47:27.782862187 +0000
+++ b/rtl/denc_request_xbar.sv	2026-12-27 04:47:27.788851760 +0000
@@ -23,8 +23,12 @@
 
   localparam logic [2:0] CREDITS = 3'd6;
 
-  // stage 1, with the shard one-hot (target[l][s])
+  // stage 1, with the shard one-hot (target[l][s]). A request that its shard
+  // holds out of the arbitration stands in held_out[l][s] instead.
   logic [7:0][7:0]  target;
+  logic [7:0][7:0]  held_out;
+  logic [7:0][7:0]  admit;
+  logic [7:0][7:0]  arriving;
   logic [7:0][7:0]  stage_set;
   logic [7:0][52:0] stage_tag;
   logic [7:0][3:0]  stage_pmt;
@@ -37,7 +41,9 @@
 
   // the same bits by shard and by lane
   logic [7:0][7:0]  offer;
+  logic [7:0][7:0]  refusable;
   logic [7:0][7:0]  taken;
+  logic [7:0][7:0]  admit_by_shard;
 
   function automatic logic [7:0] lowest(input logic [7:0] bits);
     logic seen;
@@ -51,7 +57,9 @@
   for (genvar l = 0; l < 8; l++) begin : g_transpose
     for (genvar s = 0; s < 8; s++) begin : g_shard
       assign offer[s][l] = target[l][s];
+      assign refusable[s][l] = held_out[l][s];
       assign taken[l][s] = grant_q[s][l];
+      assign admit[l][s] = admit_by_shard[s][l];
     end
   end
 
@@ -60,20 +68,24 @@
     logic [2:0] shard;
     logic       granted;
 
+    assign arriving[l] = {7'd0, lreq_valid[l]} << lreq_shard[l];
+
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         target[l] <= 8'd0;
+        held_out[l] <= 8'd0;
         held_valid[l] <= 1'b0;
       end else begin
-        target[l] <= {7'd0, lreq_valid[l]} << lreq_shard[l];
-        held_valid[l] <= |target[l];
+        target[l] <= arriving[l] & admit[l];
+        held_out[l] <= arriving[l] & ~admit[l];
+        held_valid[l] <= |(target[l] | held_out[l]);
       end
     end
 
     always_comb begin
       shard = 3'd0;
       for (int s = 0; s < 8; s++) begin
-        shard = shard | ({3{target[l][s]}} & 3'(s));
+        shard = shard | ({3{target[l][s] | held_out[l][s]}} & 3'(s));
       end
     end
 
@@ -111,6 +123,14 @@
     logic [7:0]  set;
     logic [52:0] tag;
     logic [3:0]  pmt;
+    logic [7:0][3:0] wait_pmt;
+    logic [7:0]  candidate;
+    logic [7:0]  candidate_upper;
+    logic [7:0]  pick;
+    logic [7:0]  picked;
+    logic [7:0]  retry_mask;
+    logic [7:0]  retry_mask_next;
+    logic        retry_below;
 
     assign request = offer[s];
 
@@ -131,7 +151,7 @@
       end else begin
         grant = lowest(request);
       end
-      waiting_next = (waiting | request) & ~grant;
+      waiting_next = (waiting | request | refusable[s]) & ~grant;
       below = 1'b0;
       for (int l = 0; l < 8; l++) begin
         mask_next[l] = below;
@@ -139,6 +159,53 @@
       end
     end
 
+    // A waiting lane's refused request that reaches stage 1 next has the shard
+    // to itself, so that it is granted whenever a credit is free. When several
+    // arrive together, they take turns in their own round robin.
+    for (genvar l = 0; l < 8; l++) begin : g_candidate
+      assign candidate[l] = waiting[l] & arriving[l][s] & (lreq_pmt[l] == wait_pmt[l]);
+    end
+
+    always_comb begin
+      candidate_upper = candidate & retry_mask;
+      if (candidate_upper != 8'd0) begin
+        pick = lowest(candidate_upper);
+      end else begin
+        pick = lowest(candidate);
+      end
+      retry_below = 1'b0;
+      for (int l = 0; l < 8; l++) begin
+        retry_mask_next[l] = retry_below;
+        retry_below = retry_below | picked[l];
+      end
+    end
+
+    // A lane that waits here is admitted only with the PMT index of its refused
+    // request. A lane refused at this edge is not yet waiting, so its next
+    // request is compared with the refused one's index.
+    for (genvar l = 0; l < 8; l++) begin : g_admit
+      always_comb begin
+        if (pick != 8'd0 && !pick[l]) begin
+          admit_by_shard[s][l] = 1'b0;
+        end else if (grant[l]) begin
+          admit_by_shard[s][l] = 1'b1;
+        end else if (waiting[l]) begin
+          admit_by_shard[s][l] = lreq_pmt[l] == wait_pmt[l];
+        end else if (request[l] || refusable[s][l]) begin
+          admit_by_shard[s][l] = lreq_pmt[l] == stage_pmt[l];
+        end else begin
+          admit_by_shard[s][l] = 1'b1;
+        end
+      end
+
+      // index of the lane's first refused request here
+      always_ff @(posedge clk) begin
+        if (rst_n && (request[l] || refusable[s][l]) && !waiting[l] && !grant[l]) begin
+          wait_pmt[l] <= stage_pmt[l];
+        end
+      end
+    end
+
     // granted_once is empty whenever waiting is, so an empty waiting set leaves every request eligible
     always_ff @(posedge clk) begin
       if (!rst_n) begin
@@ -146,6 +213,8 @@
         waiting <= 8'd0;
         granted_once <= 8'd0;
         priority_mask <= 8'd0;
+        picked <= 8'd0;
+        retry_mask <= 8'd0;
         grant_q[s] <= 8'd0;
         sreq_valid[s] <= 1'b0;
       end else begin
@@ -159,6 +228,10 @@
         if (grant != 8'd0) begin
           priority_mask <= mask_next;
         end
+        picked <= pick;
+        if ((grant & picked) != 8'd0) begin
+          retry_mask <= retry_mask_next;
+        end
         grant_q[s] <= grant;
         sreq_valid[s] <= grant != 8'd0;
       end

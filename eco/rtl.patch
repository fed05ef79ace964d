diff --git a/rtl/smr.sv b/rtl/smr.sv
index 642b159..e961212 100644
--- a/rtl/smr.sv
+++ b/rtl/smr.sv
@@ -120,6 +120,7 @@ module smr #(
   logic [5:0]         pose_write_index;
   logic [143:0]       current_r;
   logic [59:0]        current_t;
+  logic [1:0]         current_gate;
   logic               sums_clear;
   logic [255:0]       pose_staging;
   logic               table_valid;
@@ -168,6 +169,7 @@ module smr #(
     .pose_write_index   (pose_write_index),
     .current_r          (current_r),
     .current_t          (current_t),
+    .current_gate       (current_gate),
     .sums_clear         (sums_clear),
     .irq                (irq),
     .pose_staging       (pose_staging),
@@ -583,6 +585,7 @@ module smr #(
     .hit_centroid(hit_centroid),
     .hit_normal  (hit_normal),
     .hit_dist    (hit_dist),
+    .match_gate  (current_gate),
     .hit_pop     (hit_pop),
     .res_valid   (res_valid),
     .res_tag     (res_tag),
diff --git a/rtl/smr_probe.sv b/rtl/smr_probe.sv
index 3a01e03..28481d8 100644
--- a/rtl/smr_probe.sv
+++ b/rtl/smr_probe.sv
@@ -10,6 +10,7 @@ module smr_probe #(
     input  logic [239:0] hit_centroid,
     input  logic [191:0] hit_normal,
     input  logic [91:0]  hit_dist,
+    input  logic [1:0]   match_gate,
     output logic [3:0]   hit_pop,
     output logic         res_valid,
     output logic [3:0]   res_tag,
@@ -99,10 +100,24 @@ module smr_probe #(
     assign pick_high = found_high & (~found_low | high_nearer[{pick_odd_high, pick_odd_low}]);
     assign winner = {pick_high, pick_high ? pick_odd_high : pick_odd_low};
 
+    // correspondence gate, bank by bank: the nearest surfel lies below the bound exactly
+    // when some found surfel does, so the winner's distance is never needed
+    logic wide_gate;
+    logic [3:0] join_near;
+
+    assign wide_gate = |match_gate;
+
+    for (genvar bank = 0; bank < 4; bank++) begin : g_gate
+        assign join_near[bank] = join_found[bank]
+                               & ~(wide_gate & (|join_dist[bank][11:9]))
+                               & ~(match_gate[1] & join_dist[bank][8])
+                               & ~(&match_gate & join_dist[bank][7]);
+    end
+
     // the heads hold until hit_pop, so the surfel is taken from them a cycle after the join
     always_ff @(posedge clk_result) begin
         res_tag <= join_tag;
-        res_found <= |join_found;
+        res_found <= |join_near;
         res_centroid <= hit_centroid[60*winner +: 60];
         res_normal <= hit_normal[48*winner +: 48];
     end
diff --git a/rtl/smr_regs.sv b/rtl/smr_regs.sv
index e4df4b7..31c1e00 100644
--- a/rtl/smr_regs.sv
+++ b/rtl/smr_regs.sv
@@ -23,6 +23,7 @@ module smr_regs (
   output logic [143:0]      current_r,
   output logic [59:0]       current_t,
   output logic              sums_clear,
+  output logic [1:0]        current_gate,
   output logic              irq,
 
   input  logic [255:0]      pose_staging,
@@ -51,7 +52,7 @@ module smr_regs (
   input  logic              table_released
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h534D_5201;
+  localparam logic [31:0] ID_VALUE = 32'h534D_5202;
 
   localparam logic [6:0] WORD_ID = 7'd0;
   localparam logic [6:0] WORD_CTRL = 7'd1;
@@ -64,6 +65,7 @@ module smr_regs (
   localparam logic [6:0] WORD_SWEEP_POINTS = 7'd8;
   localparam logic [6:0] WORD_FILL_POINTS = 7'd9;
   localparam logic [6:0] WORD_ITER_CYCLES = 7'd10;
+  localparam logic [6:0] WORD_MATCH_GATE = 7'd11;
   localparam logic [6:0] WORD_POSE_DATA = 7'd16;
   localparam logic [6:0] WORD_POSE_WRITE = 7'd24;
   localparam logic [6:0] WORD_NEXT = 7'd32;
@@ -112,6 +114,11 @@ module smr_regs (
   logic         current_gclk;
   logic         counter_gclk;
   logic [11:0]  next_gclk;
+  logic         gate_word;
+  logic         gate_taken;
+  logic         gate_write;
+  logic [1:0]   match_gate;
+  logic         match_gate_gclk;
 
   // address decode
   assign request_word = req_addr[8:2];
@@ -139,6 +146,7 @@ module smr_regs (
     word <= request_word;
     write_allowed <= req_write & request_mapped & (req_wstrb == 4'hF);
     refused <= ~request_mapped | (req_write & (req_wstrb != 4'hF));
+    gate_word <= (req_addr[15:9] == 7'd0) & (req_addr[1:0] == 2'd0) & (request_word == WORD_MATCH_GATE);
   end
 
   for (genvar index = 0; index < WORDS; index++) begin : g_select
@@ -252,6 +260,28 @@ module smr_regs (
     for (int k = 0; k < 3; k++) begin
       current_t[20*k +: 20] <= next_t[k];
     end
+    current_gate <= match_gate;
+  end
+
+  // correspondence gate
+  // its word is decoded apart from the other mapped words, and the access takes a write with a full
+  // strobe and answers every other access without error
+  assign gate_write = access & gate_word & req_write & (req_wstrb == 4'hF);
+  assign gate_taken = gate_word & ~(req_write & (req_wstrb != 4'hF));
+
+  smr_clock_gate u_match_gate_gate (
+    .clk        (clk),
+    .enable     (rst | gate_write),
+    .test_enable(scan_en),
+    .gated_clk  (match_gate_gclk)
+  );
+
+  always_ff @(posedge match_gate_gclk) begin
+    if (rst) begin
+      match_gate <= '0;
+    end else begin
+      match_gate <= req_wdata[1:0];
+    end
   end
 
   // status events
@@ -353,11 +383,14 @@ module smr_regs (
     end
   end
 
+  // the gate register is selected without the read qualifier, since the read data of a
+  // write is never returned
   always_comb begin
     read_data = '0;
     for (int index = 0; index < WORDS; index++) begin
       read_data = read_data | (source[index] & {32{read_select[index]}});
     end
+    read_data[1:0] = read_data[1:0] | (match_gate & {2{gate_word}});
   end
 
   // response and interrupt enable
@@ -378,7 +411,7 @@ module smr_regs (
         irq_enable <= req_wdata[4:0];
       end
       resp_rdata <= read_data;
-      resp_err <= refused;
+      resp_err <= refused & ~gate_taken;
     end
   end
 

diff -ru a/rtl/nnd.sv b/rtl/nnd.sv
--- a/rtl/nnd.sv	2026-12-23 02:58:57.475589482 +0000
+++ b/rtl/nnd.sv	2026-12-23 02:58:57.652270060 +0000
@@ -261,6 +261,8 @@
   logic [3:0]  command_set;
   logic        command_first;
   logic        command_release;
+  logic [4:0]  command_limit;
+  logic [4:0]  pass_limit;
   logic        queue_full;
   logic        x_valid;
   logic        x_first;
@@ -299,6 +301,7 @@
     .command_set       (command_set),
     .command_first     (command_first),
     .command_release   (command_release),
+    .command_limit     (command_limit),
     .queue_full        (queue_full),
     .load_request      (load_request),
     .pass_set          (pass_set),
@@ -319,6 +322,7 @@
     .llr_last          (pipeline_last),
     .busy              (busy),
     .pipeline_enable   (pipeline_enable),
+    .pass_limit        (pass_limit),
     .slot_state        (slot_state),
     .queue_depth       (queue_depth),
     .queue_valid       (queue_valid),
@@ -361,6 +365,7 @@
     .b2        (b2),
     .s1        (s1),
     .s2        (s2),
+    .limit     (pass_limit),
     .llr_valid (pipeline_valid),
     .llr_last  (pipeline_last),
     .llr_data  (pipeline_data),
@@ -418,6 +423,7 @@
     .command_set     (command_set),
     .command_first   (command_first),
     .command_release (command_release),
+    .command_limit   (command_limit),
     .queue_full      (queue_full),
     .access_request  (access_request),
     .access_write    (access_write),
diff -ru a/rtl/nnd_datapath.sv b/rtl/nnd_datapath.sv
--- a/rtl/nnd_datapath.sv	2026-12-23 02:58:57.475885256 +0000
+++ b/rtl/nnd_datapath.sv	2026-12-23 02:58:57.649737269 +0000
@@ -18,6 +18,7 @@
   input  logic [11:0]            b2,
   input  logic [3:0]             s1,
   input  logic [3:0]             s2,
+  input  logic [4:0]             limit,
 
   output logic                   llr_valid,
   output logic                   llr_last,
@@ -91,6 +92,7 @@
     .w2           (w2),
     .b2           (b2),
     .s2           (s2),
+    .limit        (limit),
     .llr_valid    (llr_valid),
     .llr_last     (llr_last),
     .llr_data     (llr_data),
diff -ru a/rtl/nnd_layer2.sv b/rtl/nnd_layer2.sv
--- a/rtl/nnd_layer2.sv	2026-12-23 02:58:57.476057168 +0000
+++ b/rtl/nnd_layer2.sv	2026-12-23 02:58:57.650523491 +0000
@@ -14,6 +14,7 @@
   input  logic [HIDDEN*3*6-1:0]  w2,
   input  logic [11:0]            b2,
   input  logic [3:0]             s2,
+  input  logic [4:0]             limit,
 
   output logic                   llr_valid,
   output logic                   llr_last,
@@ -34,6 +35,8 @@
   logic signed [ROUND_WIDTH-1:0] scaled;
   logic signed [5:0]             y;
   logic signed [6:0]             difference;
+  logic signed [6:0]             upper;
+  logic signed [6:0]             lower;
   logic                          center_valid;
   logic                          center_first;
   logic                          center_last;
@@ -88,13 +91,17 @@
       y <= scaled[5:0];
 
   // OUTPUT
+  // A limit L from 1 to 31 bounds the LLR to [-L, L]; limit 0 leaves the
+  // plain saturation to [-32, 31]. The limit is static for the whole pass.
   assign difference = 7'(y) - 7'($signed(e_output));
+  assign upper = limit == '0 ? 7'sd31 : $signed({2'b00, limit});
+  assign lower = limit == '0 ? -7'sd32 : -$signed({2'b00, limit});
 
   always_ff @(posedge clk)
-    if (difference < -32)
-      llr_data <= 6'b100000;
-    else if (difference > 31)
-      llr_data <= 6'b011111;
+    if (difference < lower)
+      llr_data <= lower[5:0];
+    else if (difference > upper)
+      llr_data <= upper[5:0];
     else
       llr_data <= difference[5:0];
 
diff -ru a/rtl/nnd_regs.sv b/rtl/nnd_regs.sv
--- a/rtl/nnd_regs.sv	2026-12-23 02:58:57.476101440 +0000
+++ b/rtl/nnd_regs.sv	2026-12-23 02:58:57.646736733 +0000
@@ -28,6 +28,7 @@
   output logic [3:0]  command_set,
   output logic        command_first,
   output logic        command_release,
+  output logic [4:0]  command_limit,
   input  logic        queue_full,
 
   // WEIGHT STORE
@@ -168,6 +169,7 @@
   assign command_set = req_wdata[7:4];
   assign command_first = req_wdata[8];
   assign command_release = req_wdata[9];
+  assign command_limit = req_wdata[14:10];
 
   // CONTROL
   always_ff @(posedge clk) begin
diff -ru a/rtl/nnd_sequencer.sv b/rtl/nnd_sequencer.sv
--- a/rtl/nnd_sequencer.sv	2026-12-23 02:58:57.476268984 +0000
+++ b/rtl/nnd_sequencer.sv	2026-12-23 02:58:57.649233757 +0000
@@ -15,6 +15,7 @@
   input  logic [3:0]  command_set,
   input  logic        command_first,
   input  logic        command_release,
+  input  logic [4:0]  command_limit,
   output logic        queue_full,
 
   // WEIGHT LOAD
@@ -41,6 +42,7 @@
   input  logic        llr_last,
   input  logic        busy,
   output logic        pipeline_enable,
+  output logic [4:0]  pass_limit,
 
   // STATUS
   output logic [1:0]  slot_state [2],
@@ -71,6 +73,7 @@
   logic        queue_slot [2];
   logic        queue_first [2];
   logic        queue_release [2];
+  logic [4:0]  queue_limit [2];
   logic        head_ready;
   logic        pass_start;
   logic        pass_end;
@@ -146,12 +149,14 @@
       queue_set[0] <= queue_set[1];
       queue_first[0] <= queue_first[1];
       queue_release[0] <= queue_release[1];
+      queue_limit[0] <= queue_limit[1];
     end
     if (command_push) begin
       queue_slot[queue_depth[0] && !pass_start] <= command_slot;
       queue_set[queue_depth[0] && !pass_start] <= command_set;
       queue_first[queue_depth[0] && !pass_start] <= command_first;
       queue_release[queue_depth[0] && !pass_start] <= command_release;
+      queue_limit[queue_depth[0] && !pass_start] <= command_limit;
     end
   end
 
@@ -173,6 +178,7 @@
       pass_set <= '0;
       pass_first <= 1'b0;
       pass_release <= 1'b0;
+      pass_limit <= '0;
     end else begin
       if (pass_start) begin
         pass_active <= 1'b1;
@@ -182,6 +188,7 @@
         pass_set <= queue_set[0];
         pass_first <= queue_first[0];
         pass_release <= queue_release[0];
+        pass_limit <= queue_limit[0];
       end else begin
         if (pass_end)
           pass_active <= 1'b0;

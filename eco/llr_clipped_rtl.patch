--- a/rtl/nnd.sv
+++ b/rtl/nnd.sv
@@ -282,6 +282,7 @@
   logic        pass_active;
   logic        loading;
   logic        pass_done;
+  logic        llr_clipped;
   logic        sector_full;
   logic        sector_dropped;
   logic        sector_aborted;
@@ -369,6 +370,7 @@
     .llr_valid (pipeline_valid),
     .llr_last  (pipeline_last),
     .llr_data  (pipeline_data),
+    .llr_clipped (llr_clipped),
     .busy      (busy)
   );
 
@@ -442,6 +444,7 @@
     .loading         (loading),
     .pass_set        (pass_set),
     .pass_done       (pass_done),
+    .llr_clipped     (llr_clipped),
     .sector_full     (sector_full),
     .sector_dropped  (sector_dropped),
     .sector_aborted  (sector_aborted),
--- a/rtl/nnd_datapath.sv
+++ b/rtl/nnd_datapath.sv
@@ -23,6 +23,7 @@
   output logic                   llr_valid,
   output logic                   llr_last,
   output logic [5:0]             llr_data,
+  output logic                   llr_clipped,
   output logic                   busy
 );
 
@@ -96,6 +97,7 @@
     .llr_valid    (llr_valid),
     .llr_last     (llr_last),
     .llr_data     (llr_data),
+    .llr_clipped  (llr_clipped),
     .busy         (layer2_busy)
   );
 
--- a/rtl/nnd_layer2.sv
+++ b/rtl/nnd_layer2.sv
@@ -19,6 +19,7 @@
   output logic                   llr_valid,
   output logic                   llr_last,
   output logic [5:0]             llr_data,
+  output logic                   llr_clipped,   // some LLR of the pass so far bounded, this one included
   output logic                   busy
 );
 
@@ -39,6 +40,8 @@
   logic signed [6:0]             lower;
   (* keep *) logic               below_lower;  // ECO hook
   (* keep *) logic               above_upper;  // ECO hook
+  logic                          llr_bounded;
+  logic                          pass_clipped;
   logic                          center_valid;
   logic                          center_first;
   logic                          center_last;
@@ -110,6 +113,20 @@
     else
       llr_data <= difference[5:0];
 
+  // CLIPPED LLRS
+  // The pass flag is cleared at the pass's last LLR, where the register file
+  // has just read it, which leaves it clear at the next pass's first LLR.
+  always_ff @(posedge clk)
+    llr_bounded <= below_lower || above_upper;
+
+  always_ff @(posedge clk)
+    if (rst || (llr_valid && llr_last))
+      pass_clipped <= 1'b0;
+    else if (llr_valid && llr_bounded)
+      pass_clipped <= 1'b1;
+
+  assign llr_clipped = llr_valid && (pass_clipped || llr_bounded);
+
   // POSITION FLAGS
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/nnd_regs.sv
+++ b/rtl/nnd_regs.sv
@@ -53,6 +53,7 @@
 
   // EVENTS
   input  logic        pass_done,
+  input  logic        llr_clipped,
   input  logic        sector_full,
   input  logic        sector_dropped,
   input  logic        sector_aborted,
@@ -84,10 +85,13 @@
   logic        overflow;
   logic        conflict;
   logic [3:0]  access_set;
-  logic [5:0]  cause;
-  logic [5:0]  cause_set;
-  logic [5:0]  cause_clear;
-  logic [5:0]  irq_enable;
+  logic [6:0]  cause;
+  logic [6:0]  cause_set;
+  logic [6:0]  irq_enable;
+
+  // The clear of CAUSE stays a named net, so that a metal-only change reads
+  // the clear strobe instead of a decode of its own.
+  (* keep *) logic [6:0] cause_clear;
   logic [31:0] register_rdata;
 
   // Register selects stay named nets, so that a metal-only ECO can tap them.
@@ -205,13 +209,15 @@
     if (rst)
       irq_enable <= '0;
     else if (irq_enable_write)
-      irq_enable <= req_wdata[5:0];
+      irq_enable <= req_wdata[6:0];
   end
 
   // CAUSE
   // A new event wins over a clear in the same cycle.
-  assign cause_set = {conflict, overflow, sector_aborted, sector_dropped, sector_full, pass_done};
-  assign cause_clear = cause_write ? req_wdata[5:0] : '0;
+  // LLR_CLIPPED belongs to the pass whose end sets PASS_DONE in the same edge.
+  assign cause_set = {pass_done && llr_clipped, conflict, overflow, sector_aborted, sector_dropped, sector_full,
+                      pass_done};
+  assign cause_clear = cause_write ? req_wdata[6:0] : '0;
 
   always_ff @(posedge clk) begin
     if (rst)

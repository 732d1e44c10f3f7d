--- a/tb/nnd_tb.sv
+++ b/tb/nnd_tb.sv
@@ -31,6 +31,7 @@
   localparam int SECTOR_ABORTED = 3;
   localparam int QUEUE_OVERFLOW = 4;
   localparam int WEIGHT_CONFLICT = 5;
+  localparam int LLR_CLIPPED = 6;
 
   localparam int FREE = 0;
   localparam int CAPTURING = 1;
@@ -289,9 +290,9 @@
   int     frame_beats_taken = 0;
   longint passes_done = 0;
   longint passes_started = 0;
-  logic [5:0] cause_pred = '0;
-  logic [5:0] cause_uncertain = '0;
-  logic [5:0] irq_enable_pred = '0;
+  logic [6:0] cause_pred = '0;
+  logic [6:0] cause_uncertain = '0;
+  logic [6:0] irq_enable_pred = '0;
   bit     ext_enable_pred = 0;
   longint ext_enable_edge = 0;
   longint irq_settle_until = 0;
@@ -341,6 +342,10 @@
   longint buffer_reads_seen = 0;
   longint weight_reads_seen = 0;
   bit     cross_check_model = 0;
+  bit     running_clipped = 0;         // the bench model bounds some LLR of the running pass
+  bit     running_clipped_known = 0;   // off for a pass whose data is not predicted
+  longint last_pass_first_llr = -1;
+  longint last_pass_end = -1;          // edge of the last pass's llr_last
   bit     weight_reads_are_loads = 0;
   byte    captured_llr [POSITIONS];   // LLRs of the running pass as they came
   byte    finished_llr [POSITIONS];   // LLRs of the last pass to end
@@ -392,6 +397,9 @@
 
     sector = slot_sector[running.slot];
     running_frame = (!running.first && frames_complete.size() > 0) ? frames_complete[0] : -1;
+    last_pass_first_llr = cycle;
+    running_clipped = 0;
+    running_clipped_known = 0;
     if (passes_started <= 64) begin
       pass_first_llr[passes_started - 1] = cycle;
       pass_buffer_read[passes_started - 1] = first_buffer_read;
@@ -403,17 +411,22 @@
       if (running.file_pass != '1) begin
         for (int n = 0; n < POSITIONS; n++)
           expected_llr[n] = byte'(file_value(int'(running.file_pass), n));
-        if (cross_check_model) begin
-          compute_expected(sector, running_frame, running.first, running.weights, int'(running.limit));
-          for (int n = 0; n < POSITIONS; n++)
-            if (model_llr[n] != expected_llr[n]) begin
-              fail($sformatf("bench model gives %0d at position %0d of vector pass %0d, the vectors %0d",
-                             model_llr[n], n, running.file_pass, expected_llr[n]));
-              break;
-            end
-        end
+        // The vectors give no flag, so the bench model runs for every vector
+        // pass and must agree with them.
+        compute_expected(sector, running_frame, running.first, running.weights, int'(running.limit));
+        running_clipped = model_clipped;
+        running_clipped_known = 1;
+        for (int n = 0; n < POSITIONS; n++)
+          if (model_llr[n] != expected_llr[n]) begin
+            fail($sformatf("bench model gives %0d at position %0d of vector pass %0d, the vectors %0d",
+                           model_llr[n], n, running.file_pass, expected_llr[n]));
+            running_clipped_known = 0;
+            break;
+          end
       end else begin
         compute_expected(sector, running_frame, running.first, running.weights, int'(running.limit));
+        running_clipped = model_clipped;
+        running_clipped_known = 1;
         for (int n = 0; n < POSITIONS; n++)
           expected_llr[n] = model_llr[n];
         if (passes_started <= RECORDED_PASSES)
@@ -430,9 +443,16 @@
     if (passes_started <= 64)
       pass_last_llr[passes_started - 1] = cycle;
     finished_llr = captured_llr;
+    last_pass_end = cycle;
     if (passes_started <= RECORDED_PASSES)
       record_llr[passes_started - 1] = captured_llr;
     set_cause(PASS_DONE);
+    if (!running_clipped_known) begin
+      cause_uncertain[LLR_CLIPPED] = 1;
+      irq_changed();
+    end else if (running_clipped) begin
+      set_cause(LLR_CLIPPED);
+    end
     if (!running.first && frames_complete.size() > 0) begin
       void'(frames_complete.pop_front());
       last_frame_free = cycle;
@@ -840,12 +860,12 @@
     case (request.address)
       IRQ_ENABLE:
         if (request.strobe[0]) begin
-          irq_enable_pred = request.data[5:0];
+          irq_enable_pred = request.data[6:0];
           irq_changed();
         end
       CAUSE:
         if (request.strobe[0]) begin
-          cause_pred &= ~request.data[5:0];
+          cause_pred &= ~request.data[6:0];
           irq_changed();
         end
       COMMAND: begin
@@ -1017,13 +1037,13 @@
     logic [31:0] data;
     logic [1:0] response;
     reg_read(CAUSE, data, response);
-    if (response != OKAY || data[31:6] != 0 || ((data[5:0] ^ cause_pred) & ~cause_uncertain) != 0)
+    if (response != OKAY || data[31:7] != 0 || ((data[6:0] ^ cause_pred) & ~cause_uncertain) != 0)
       fail($sformatf("CAUSE %s is %h, expected %b", where, data, cause_pred));
   endtask
 
-  task automatic clear_cause(logic [5:0] bits);
+  task automatic clear_cause(logic [6:0] bits);
     irq_changed();
-    write_okay(CAUSE, {26'd0, bits});
+    write_okay(CAUSE, {25'd0, bits});
     cause_uncertain &= ~bits;
   endtask
 
@@ -1448,7 +1468,7 @@
     check_cause("after the workload");
     if (!irq)
       fail("irq low with PASS_DONE set and enabled");
-    clear_cause(6'h3F);
+    clear_cause(7'h7F);
     steps(IRQ_SETTLE + 4);
     if (irq)
       fail("irq high after CAUSE was cleared");
@@ -1517,7 +1537,7 @@
     for (int f = 0; f < PASS_COUNT; f++)
       random_frame(f);
     enable_ext();
-    write_okay(IRQ_ENABLE, 6'(next_random()));
+    write_okay(IRQ_ENABLE, 7'(next_random()));
 
     phase = "random";
     send_sector(0);
@@ -1541,7 +1561,7 @@
           fail("register read answered SLVERR");
       end
       if (next_random() % 2 == 0)
-        clear_cause(6'(next_random()));
+        clear_cause(7'(next_random()));
       if (p == 3) begin
         wait_passes(3);
         send_sector(2);
@@ -2053,10 +2073,10 @@
     write_okay(CTRL, 32'hFFFF_FFFF);
     read_check(CTRL, 1);
     write_okay(CTRL, 0);
-    write_okay(IRQ_ENABLE, 32'hFFFF_FFC0);
+    write_okay(IRQ_ENABLE, 32'hFFFF_FF80);
     read_check(IRQ_ENABLE, 0);
     write_okay(IRQ_ENABLE, 32'hFFFF_FFFF);
-    read_check(IRQ_ENABLE, 32'h3F);
+    read_check(IRQ_ENABLE, 32'h7F);
     write_okay(WEIGHTS | 12'((4 * 12) << 5) | 12'h4, 32'hA5A5_A5A5, 4'b0101);
     read_check(WEIGHTS | 12'((4 * 12) << 5) | 12'h4, store_rows[4 * 12][63:32]);
     write_okay(12'hFFC, 32'h0BAD_F00D);
@@ -2110,7 +2130,7 @@
     check_cause("after a write to a queued set");
     if (!cause_pred[WEIGHT_CONFLICT])
       fail("bench did not expect WEIGHT_CONFLICT");
-    clear_cause(6'h3F);
+    clear_cause(7'h7F);
 
     // COMMAND acts whatever the byte strobes.
     phase = "command for a FREE slot";
@@ -2127,7 +2147,7 @@
       fail($sformatf("COMMAND with the queue full answered %0d", response));
     check_status("after a refused command");
     check_cause("after a refused command");
-    clear_cause(6'h3F);
+    clear_cause(7'h7F);
 
     phase = "sector start inside a sector";
     send_sector(3, 1000);
@@ -2356,7 +2376,7 @@
     end
     cause_uncertain[SECTOR_DROPPED] = 0;
     cause_pred[SECTOR_DROPPED] = 1;
-    clear_cause(6'h3F);
+    clear_cause(7'h7F);
     read_check(SECTORS, {16'(sectors_aborted), 16'(sectors_dropped)});
 
     // Weight store reads across a weight load, after resets released on both phases.
@@ -2835,6 +2855,286 @@
       fail("the commands did not reach both sides of the pass start");
   endtask
 
+  // CLIPPED LLRS
+  // Sectors for the clipped flag under the limit run's weights, where y is
+  // 2A - 1. A stays within -2 to 2 (y from -5 to 3), so LIMIT 5 bounds
+  // nothing and -5 lands on the bound. The quiet sector adds A of -16 and 16,
+  // which put y on -32 and 30, inside the rails of LIMIT 0. The head and tail
+  // sectors take A = 10 (y = 19) at their first four positions or at their
+  // last one.
+  localparam int QUIET_SECTOR = 8;
+  localparam int HEAD_SECTOR = 9;
+  localparam int TAIL_SECTOR = 10;
+  localparam int CLIP_LIMIT = 5;
+
+  function automatic int clipped_sample(int kind, int position);
+    if (kind == HEAD_SECTOR && position < 4)
+      return 10;
+    if (kind == TAIL_SECTOR && position == POSITIONS - 1)
+      return 10;
+    if (kind == QUIET_SECTOR && position % 997 == 500)
+      return -16;
+    if (kind == QUIET_SECTOR && position % 997 == 700)
+      return 16;
+    return position % 5 - 2;
+  endfunction
+
+  function automatic void clipped_sector(int sector);
+    for (int i = 0; i < SECTOR_BEATS; i++)
+      sector_store[sector * SECTOR_BEATS + i] = {6'd0, 6'(clipped_sample(sector, 2 * i + 1)),
+                                                6'd0, 6'(clipped_sample(sector, 2 * i))};
+  endfunction
+
+  // The bench model must bound exactly the positions that the case is built on.
+  function automatic void check_clipped_case(int sector, int limit, int first_bounded, int last_bounded);
+    compute_expected(sector, -1, 1, set_vector(LIMIT_SET), limit);
+    for (int n = 0; n < POSITIONS; n++)
+      if (model_bounded[n] != (n >= first_bounded && n <= last_bounded)) begin
+        fail($sformatf("sector %0d under LIMIT %0d: the bench model %s position %0d", sector, limit,
+                       model_bounded[n] ? string'("bounds") : string'("does not bound"), n));
+        return;
+      end
+  endfunction
+
+  task automatic read_clipped(output bit value, output longint accepted, output longint answered);
+    int id = post_read(CAUSE);
+    wait_done(id);
+    if (done_resp[id] != OKAY)
+      fail("CAUSE read answered SLVERR");
+    value = done_data[id][LLR_CLIPPED];
+    accepted = done_accept[id];
+    answered = done_answer[id];
+  endtask
+
+  task automatic run_clipped();
+    int delays [9] = '{0, 4, 8, 12, 16, 20, 30, 60, 200};
+    int first_set = -1;
+    int results [32];
+    bit dips [32];
+    int write_delay;
+    int before_first = 0;
+    int after_first = 0;
+    bit value;
+    bit cleared_before;
+    longint accepted;
+    longint answered;
+    logic [31:0] data;
+    logic [1:0] response;
+
+    phase = "clipped LLRs setup";
+    cycle_limit = cycle + 400000;
+    core_reset(1);
+    steps(10);
+    clipped_sector(QUIET_SECTOR);
+    clipped_sector(HEAD_SECTOR);
+    clipped_sector(TAIL_SECTOR);
+    check_clipped_case(QUIET_SECTOR, 0, 1, 0);
+    check_clipped_case(HEAD_SECTOR, 0, 1, 0);
+    check_clipped_case(HEAD_SECTOR, CLIP_LIMIT, 0, 3);
+    check_clipped_case(TAIL_SECTOR, CLIP_LIMIT, POSITIONS - 1, POSITIONS - 1);
+    write_okay(IRQ_ENABLE, 1 << LLR_CLIPPED);
+    send_sector(QUIET_SECTOR);
+    send_sector(HEAD_SECTOR);
+
+    // A pass without bounded LLRs, and right behind it a pass whose first
+    // LLRs are bounded. CAUSE is read at each delay after the first pass ends
+    // and must show the bit clear until the second pass ends.
+    foreach (delays[i]) begin
+      longint end_first;
+      longint first_index;
+      phase = $sformatf("CAUSE read %0d cycles after a pass without bounded LLRs", delays[i]);
+      queue_limited(0, LIMIT_SET, 1, 0, 0);
+      queue_limited(1, LIMIT_SET, 1, 0, CLIP_LIMIT);
+      wait_passes(passes_done + 1);
+      end_first = last_pass_end;
+      first_index = passes_started;
+      steps(delays[i]);
+      read_clipped(value, accepted, answered);
+      if (value)
+        fail($sformatf("CAUSE[6] set %0d cycles after a pass that bounded no LLR", answered - end_first));
+      if (passes_started == first_index || answered < last_pass_first_llr)
+        before_first++;
+      else
+        after_first++;
+      check_cause("while the pass with bounded LLRs runs");
+      wait_passes(passes_done + 1);
+      steps(delays[i]);
+      read_clipped(value, accepted, answered);
+      if (!value)
+        fail($sformatf("CAUSE[6] clear %0d cycles after a pass that bounded its first LLRs", answered - last_pass_end));
+      if (!irq)
+        fail("irq low with CAUSE[6] and IRQ_ENABLE[6] set");
+      check_cause("after the pass with bounded LLRs");
+      clear_cause(7'h7F);
+    end
+    $display("%s: %0d reads answered before the next pass's first LLR, %0d after it", phase, before_first,
+             after_first);
+    if (!before_first || !after_first)
+      fail("the CAUSE reads did not reach both sides of the next pass's first LLR");
+
+    // The flag is cleared at the last LLR, so a quiet pass after a bounded one
+    // leaves a cleared bit clear. A pass bounded at its last LLR alone sets it.
+    phase = "pass without bounded LLRs after one with them";
+    queue_limited(1, LIMIT_SET, 1, 0, CLIP_LIMIT);
+    wait_passes(passes_done + 1);
+    queue_limited(0, LIMIT_SET, 1, 1, 0);
+    read_clipped(value, accepted, answered);
+    if (!value)
+      fail("CAUSE[6] clear after a pass that bounded its first LLRs");
+    clear_cause(1 << LLR_CLIPPED);
+    wait_passes(passes_done + 1);
+    read_clipped(value, accepted, answered);
+    if (value)
+      fail("CAUSE[6] set by a pass without bounded LLRs after one with them");
+    check_cause("after the quiet pass");
+
+    phase = "pass bounded at its last LLR alone";
+    send_sector(TAIL_SECTOR);
+    queue_limited(0, LIMIT_SET, 1, 1, CLIP_LIMIT);
+    wait_passes(passes_done + 1);
+    read_clipped(value, accepted, answered);
+    if (!value)
+      fail("CAUSE[6] clear after a pass that bounded its last LLR");
+    check_cause("after the pass bounded at its last LLR");
+    send_sector(QUIET_SECTOR);
+
+    // Writing one clears the bit, and writing the other bits leaves it.
+    phase = "CAUSE[6] write-one-to-clear";
+    clear_cause(7'h3F);
+    read_check(CAUSE, 1 << LLR_CLIPPED);
+    clear_cause(1 << LLR_CLIPPED);
+    read_check(CAUSE, 0);
+
+    // irq follows CAUSE[6] only through IRQ_ENABLE[6].
+    phase = "irq with IRQ_ENABLE[6] clear and set";
+    write_okay(IRQ_ENABLE, 7'h3F);
+    queue_limited(1, LIMIT_SET, 1, 0, CLIP_LIMIT);
+    wait_passes(passes_done + 1);
+    clear_cause(7'h3F);
+    read_check(CAUSE, 1 << LLR_CLIPPED);
+    steps(IRQ_SETTLE + 4);
+    if (irq)
+      fail("irq high with CAUSE[6] set and IRQ_ENABLE[6] clear");
+    write_okay(IRQ_ENABLE, 7'h40);
+    steps(IRQ_SETTLE + 4);
+    if (!irq)
+      fail("irq low with CAUSE[6] and IRQ_ENABLE[6] set");
+    write_okay(IRQ_ENABLE, 7'h00);
+    steps(IRQ_SETTLE + 4);
+    if (irq)
+      fail("irq high after IRQ_ENABLE[6] was cleared");
+    write_okay(IRQ_ENABLE, 7'h40);
+
+    // A clear of CAUSE[6] placed one cycle at a time around the end of a
+    // bounded pass, with the bit set by the pass before. Once the clear no
+    // longer wins, every later end must leave the bit set and irq must not fall.
+    // The racing pass starts from the last beat of its sector, sent on odd
+    // and even clk edges, because a pass started by a command alone always
+    // ends on the same edge of axi_clk.
+    phase = "CAUSE[6] clear racing the end of a bounded pass";
+    queue_limited(0, LIMIT_SET, 1, 1, 0);
+    wait_idle();
+    begin
+      longint posted = cycle;
+      int id = post_write(CAUSE, 0);
+      wait_done(id);
+      write_delay = int'(done_accept[id] - posted);
+    end
+    for (int i = 0; i < 32; i++)
+      results[i] = -1;
+    cause_uncertain[LLR_CLIPPED] = 1;
+    for (int target = -8; target < 8; target++) begin
+      int id;
+      longint last_edge;
+      longint racing_pass;
+      int relative;
+      racing_pass = passes_done + 2;
+      queue_limited(1, LIMIT_SET, 1, 0, CLIP_LIMIT);
+      queue_limited(0, LIMIT_SET, 1, 1, CLIP_LIMIT);
+      send_sector(HEAD_SECTOR, SECTOR_BEATS - 1);
+      wait_passes(racing_pass - 1);
+      steps(2);
+      while (cycle[0] != target[0])
+        step();
+      send_sector(HEAD_SECTOR, 1, SECTOR_BEATS - 1, 0);
+      wait_llr(POSITIONS - 200);
+      last_edge = cycle + POSITIONS - 1 - llr_index;
+      while (cycle < last_edge - target - write_delay)
+        step();
+      irq_low_seen = 0;
+      watch_irq = 1;
+      id = post_write(CAUSE, 1 << LLR_CLIPPED);
+      wait_done(id);
+      wait_passes(racing_pass);
+      steps(40);
+      watch_irq = 0;
+      if (last_pass_end != last_edge)
+        fail($sformatf("last LLR at edge %0d, expected %0d", last_pass_end, last_edge));
+      relative = int'(last_pass_end - done_accept[id]);
+      read_clipped(value, accepted, answered);
+      if (relative >= -16 && relative < 16) begin
+        results[relative + 16] = value;
+        dips[relative + 16] = irq_low_seen;
+      end
+      clear_cause(1 << LLR_CLIPPED);
+      cause_uncertain[LLR_CLIPPED] = 1;
+    end
+    cause_uncertain[LLR_CLIPPED] = 0;
+    for (int i = 0; i < 32; i++)
+      if (results[i] == 1 && first_set < 0)
+        first_set = i;
+    if (trace)
+      for (int i = 0; i < 32; i++)
+        if (results[i] >= 0)
+          $display("pass end %0d cycles after the clear: bit %0d, irq fell %0d", i - 16, results[i], dips[i]);
+    cleared_before = 0;
+    for (int i = 0; i < first_set; i++)
+      if (results[i] == 0)
+        cleared_before = 1;
+    if (first_set < 0 || !cleared_before)
+      fail("the sweep did not place pass ends on both sides of the clear");
+    else begin
+      for (int i = first_set; i < 32; i++)
+        if (results[i] == 0)
+          fail($sformatf("CAUSE[6] lost for a pass end %0d cycles after the clear was taken", i - 16));
+      if (dips[first_set])
+        fail($sformatf("irq fell for the pass end %0d cycles after the clear, the first that stays set",
+                       first_set - 16));
+      $display("%s: pass ends from %0d cycles after the clear is taken stay set", phase, first_set - 16);
+    end
+    check_cause("after the race");
+
+    // A core reset clears CAUSE[6], IRQ_ENABLE[6] and the flag of a pass
+    // that it cuts short after bounded LLRs, so the quiet pass after it sets nothing.
+    phase = "core reset with CAUSE[6] set";
+    write_okay(IRQ_ENABLE, 7'h7F);
+    queue_limited(1, LIMIT_SET, 1, 0, CLIP_LIMIT);
+    wait_passes(passes_done + 1);
+    read_clipped(value, accepted, answered);
+    if (!value)
+      fail("CAUSE[6] clear after a pass that bounded its first LLRs");
+    check_cause("before the core reset");
+    queue_limited(1, LIMIT_SET, 1, 0, CLIP_LIMIT);
+    wait_llr(100);
+    core_reset(1);
+    steps(10);
+    read_check(CAUSE, 0);
+    read_check(IRQ_ENABLE, 0);
+    if (irq)
+      fail("irq high after a core reset");
+
+    phase = "pass without bounded LLRs after a core reset";
+    write_okay(IRQ_ENABLE, 1 << LLR_CLIPPED);
+    send_sector(QUIET_SECTOR);
+    queue_limited(0, LIMIT_SET, 1, 1, 0);
+    wait_idle();
+    read_clipped(value, accepted, answered);
+    if (value)
+      fail("CAUSE[6] set by a pass without bounded LLRs after a core reset cut one with them short");
+    check_cause("after the pass that followed the core reset");
+    read_check(PASSES, 1);
+  endtask
+
   task automatic run_limit();
     logic [1:0] response;
     int stopped_at;
@@ -2939,6 +3239,7 @@
     check_apart(6, 5, 0, POSITIONS - 1, "the command cleared by the reset");
 
     sweep_commands_at_start();
+    run_clipped();
   endtask
 
   // MAIN
--- a/tb/nnd_tb_model.sv
+++ b/tb/nnd_tb_model.sv
@@ -12,6 +12,8 @@
   byte model_e [POSITIONS];
   byte model_llr [POSITIONS];
   byte model_plain [POSITIONS];   // sat6(y - E) before the pass limit
+  bit  model_bounded [POSITIONS]; // y - E lay beyond the pass's bound
+  bit  model_clipped;             // some LLR of the pass bounded
   int  model_hidden_value [5][POSITIONS];
 
   function automatic int field_signed(weight_set_t set, int low, int width);
@@ -49,6 +51,13 @@
     return value;
   endfunction
 
+  // Judged on y - E before the cut, so a value at a bound is not bounded.
+  function automatic bit beyond(int value, int limit);
+    if (limit == 0)
+      return value > 31 || value < -32;
+    return value > limit || value < -limit;
+  endfunction
+
   // Division by 2^shift, nearest, halves away from zero, then saturation.
   function automatic int round_shift(int value, int shift);
     int magnitude = (value < 0) ? -value : value;
@@ -104,14 +113,20 @@
       end
 
     // LAYER TWO AND OUTPUT
+    model_clipped = 0;
     for (int n = 0; n < POSITIONS; n++) begin
       int total = b2;
+      int difference;
       for (int k = 0; k < hidden; k++)
         for (int t = 0; t < 3; t++)
           if (n + t - 1 >= 0 && n + t - 1 < POSITIONS)
             total += w2[k][t] * model_hidden_value[k][n + t - 1];
-      model_plain[n] = byte'(saturate(round_shift(total, s2) - int'(model_e[n])));
+      difference = round_shift(total, s2) - int'(model_e[n]);
+      model_plain[n] = byte'(saturate(difference));
       model_llr[n] = byte'(bound(int'(model_plain[n]), limit));
+      model_bounded[n] = beyond(difference, limit);
+      if (model_bounded[n])
+        model_clipped = 1;
     end
   endfunction
 

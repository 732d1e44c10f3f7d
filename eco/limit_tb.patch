--- a/tb/nnd_tb_model.sv
+++ b/tb/nnd_tb_model.sv
@@ -11,6 +11,7 @@
   byte model_b [POSITIONS];
   byte model_e [POSITIONS];
   byte model_llr [POSITIONS];
+  byte model_plain [POSITIONS];   // sat6(y - E) before the pass limit
   int  model_hidden_value [5][POSITIONS];
 
   function automatic int field_signed(weight_set_t set, int low, int width);
@@ -37,6 +38,17 @@
     return value;
   endfunction
 
+  // COMMAND LIMIT of the pass: 0 leaves the value as it is.
+  function automatic int bound(int value, int limit);
+    if (limit == 0)
+      return value;
+    if (value > limit)
+      return limit;
+    if (value < -limit)
+      return -limit;
+    return value;
+  endfunction
+
   // Division by 2^shift, nearest, halves away from zero, then saturation.
   function automatic int round_shift(int value, int shift);
     int magnitude = (value < 0) ? -value : value;
@@ -57,7 +69,7 @@
     endcase
   endfunction
 
-  function automatic void detect(weight_set_t set, int hidden, bit first);
+  function automatic void detect(weight_set_t set, int hidden, bit first, int limit = 0);
     int w1 [5][3][7];
     int w2 [5][3];
     int b1 [5];
@@ -98,7 +110,8 @@
         for (int t = 0; t < 3; t++)
           if (n + t - 1 >= 0 && n + t - 1 < POSITIONS)
             total += w2[k][t] * model_hidden_value[k][n + t - 1];
-      model_llr[n] = byte'(saturate(round_shift(total, s2) - int'(model_e[n])));
+      model_plain[n] = byte'(saturate(round_shift(total, s2) - int'(model_e[n])));
+      model_llr[n] = byte'(bound(int'(model_plain[n]), limit));
     end
   endfunction
 
--- a/tb/nnd_tb.sv
+++ b/tb/nnd_tb.sv
@@ -268,6 +268,7 @@
   // PREDICTED STATE
   typedef struct packed {
     logic [1023:0] weights;
+    logic [4:0]    limit;         // COMMAND LIMIT, 0 for none
     logic [31:0]   file_pass;     // all ones: the bench model gives the LLRs
     logic          check_data;
     logic          release_slot;
@@ -348,13 +349,20 @@
   bit     watch_irq = 0;
   bit     irq_low_seen = 0;
 
-  function automatic void compute_expected(int sector, int frame, bit first, weight_set_t weights);
+  // Each pass's model LLRs before its limit, and its LLRs as they came.
+  localparam int RECORDED_PASSES = 48;
+  byte    record_plain [RECORDED_PASSES][POSITIONS];
+  byte    record_llr [RECORDED_PASSES][POSITIONS];
+  int     record_limit [RECORDED_PASSES];
+
+  function automatic void compute_expected(int sector, int frame, bit first, weight_set_t weights,
+                                           int limit = 0);
     for (int n = 0; n < POSITIONS; n++) begin
       model_a[n] = byte'(sample_a(sector, n));
       model_b[n] = byte'(sample_b(sector, n));
       model_e[n] = (frame >= 0) ? byte'(frame_value(frame, n)) : 8'sd0;
     end
-    detect(weights, hidden, first);
+    detect(weights, hidden, first, limit);
   endfunction
 
   function automatic void start_pass();
@@ -396,7 +404,7 @@
         for (int n = 0; n < POSITIONS; n++)
           expected_llr[n] = byte'(file_value(int'(running.file_pass), n));
         if (cross_check_model) begin
-          compute_expected(sector, running_frame, running.first, running.weights);
+          compute_expected(sector, running_frame, running.first, running.weights, int'(running.limit));
           for (int n = 0; n < POSITIONS; n++)
             if (model_llr[n] != expected_llr[n]) begin
               fail($sformatf("bench model gives %0d at position %0d of vector pass %0d, the vectors %0d",
@@ -405,11 +413,15 @@
             end
         end
       end else begin
-        compute_expected(sector, running_frame, running.first, running.weights);
+        compute_expected(sector, running_frame, running.first, running.weights, int'(running.limit));
         for (int n = 0; n < POSITIONS; n++)
           expected_llr[n] = model_llr[n];
+        if (passes_started <= RECORDED_PASSES)
+          record_plain[passes_started - 1] = model_plain;
       end
     end
+    if (passes_started <= RECORDED_PASSES)
+      record_limit[passes_started - 1] = int'(running.limit);
   endfunction
 
   function automatic void end_pass();
@@ -418,6 +430,8 @@
     if (passes_started <= 64)
       pass_last_llr[passes_started - 1] = cycle;
     finished_llr = captured_llr;
+    if (passes_started <= RECORDED_PASSES)
+      record_llr[passes_started - 1] = captured_llr;
     set_cause(PASS_DONE);
     if (!running.first && frames_complete.size() > 0) begin
       void'(frames_complete.pop_front());
@@ -837,6 +851,7 @@
         pass.set_number = request.data[7:4];
         pass.first = request.data[8];
         pass.release_slot = request.data[9];
+        pass.limit = request.data[14:10];
         pass.weights = set_vector(int'(request.data[7:4]));
         pass.file_pass = next_file_pass;
         pass.check_data = next_check_data;
@@ -2545,6 +2560,290 @@
     read_check(PASSES, 6);
   endtask
 
+  // OUTPUT LIMIT
+  // Passes with LIMIT 5, 31, 0, 0, 31 and 1 back to back, two of them queued
+  // behind a running pass, a command dropped with the queue full, and a core
+  // reset in the pass with LIMIT 1 followed by a pass without limit. LIMIT
+  // 31 and 0 are each written into an empty and into a waiting queue, as an
+  // odd and as an even command, so that every stored limit bit takes both
+  // values whichever way the queue is built.
+  localparam int LIMIT_EDGE = 32;   // positions at each end of a pass where a neighbour's limit is looked for
+  localparam int LIMIT_SET = 5;
+
+  // A and -A at twice their value through two hidden channels, less one, so
+  // that y runs from -32 to 30 and y - E reaches both rails.
+  function automatic weight_set_t limit_weights();
+    weight_set_t set = '0;
+    set[6 * 3 +: 6] = 6'd2;          // w1[0][A][0]
+    set[6 * 24 +: 6] = -6'd2;        // w1[1][A][0]
+    set[630 + 6 * 1 +: 6] = 6'd1;    // w2[0][0]
+    set[630 + 6 * 4 +: 6] = -6'd1;   // w2[1][0]
+    set[780 +: 12] = -12'd1;         // b2
+    return set;
+  endfunction
+
+  task automatic queue_limited(int slot, int set_number, bit first, bit release_slot, int limit,
+                               logic [16:0] reserved = '0);
+    logic [1:0] response;
+    next_file_pass = -1;
+    next_check_data = 1;
+    reg_write(COMMAND, {reserved, 5'(limit), release_slot, first, set_number[3:0], 3'd0, slot[0]}, response);
+    if (response != OKAY)
+      fail($sformatf("COMMAND with LIMIT %0d answered %0d", limit, response));
+  endtask
+
+  // Every LLR that came within the pass's bound, and the cases the run is for.
+  function automatic void check_limited_pass(int index, int limit);
+    int bounded = 0;
+    int low_before = 0;
+    int low_after = 0;
+    int raised = 0;
+    if (record_limit[index] != limit)
+      fail($sformatf("pass %0d ran with LIMIT %0d in the bench, the run asked for %0d", index + 1,
+                     record_limit[index], limit));
+    for (int n = 0; n < POSITIONS; n++) begin
+      int plain = int'(record_plain[index][n]);
+      int llr = int'(record_llr[index][n]);
+      if (limit != 0 && (llr > limit || llr < -limit))
+        fail($sformatf("LLR %0d of pass %0d is %0d, outside LIMIT %0d", n, index + 1, llr, limit));
+      if (llr != plain)
+        bounded++;
+      if (plain == -32)
+        low_before++;
+      if (llr == -32)
+        low_after++;
+      if (plain == -32 && llr == -31)
+        raised++;
+    end
+    $display("pass %0d, LIMIT %0d: %0d LLRs bounded, %0d of -32 before the limit and %0d after it", index + 1,
+             limit, bounded, low_before, low_after);
+    if (limit != 0 && bounded == 0)
+      fail($sformatf("LIMIT %0d bounds no LLR of pass %0d", limit, index + 1));
+    if (limit == 31 && raised == 0)
+      fail($sformatf("no LLR of -32 raised to -31 in pass %0d", index + 1));
+    if (limit == 0 && low_after == 0)
+      fail($sformatf("no LLR of -32 in pass %0d, which has no limit", index + 1));
+  endfunction
+
+  // The data must tell the pass's own limit from another at some position,
+  // or a leak of that limit would pass unseen.
+  function automatic void check_apart(int index, int other, int first_position, int last_position, string whose);
+    int limit = record_limit[index];
+    for (int n = first_position; n <= last_position; n++)
+      if (bound(int'(record_plain[index][n]), limit) != bound(int'(record_plain[index][n]), other))
+        return;
+    fail($sformatf("pass %0d gives the same LLRs at positions %0d to %0d under LIMIT %0d and %0d (%s)",
+                   index + 1, first_position, last_position, limit, other, whose));
+  endfunction
+
+  // Neighbours with the same limit cannot leak into each other, so they are skipped.
+  function automatic void check_ends(int index, int previous_limit, int next_limit);
+    if (previous_limit != record_limit[index])
+      check_apart(index, previous_limit, 0, LIMIT_EDGE - 1, "the previous pass's");
+    if (next_limit != record_limit[index])
+      check_apart(index, next_limit, POSITIONS - LIMIT_EDGE, POSITIONS - 1, "the next pass's");
+  endfunction
+
+  // COMMANDS AROUND A PASS START
+  // A chain of passes, each waiting for the last beat of its own frame. The
+  // beat is released offset cycles after the next command is posted, and
+  // posting always starts in the same axi_clk phase, so each step moves the
+  // command one clk cycle later against the pass start and one step lands in
+  // the cycle of the start itself. The limits here are new to the run and
+  // repeat only every third pass, so that a command which takes the limit of
+  // any older command, one cleared by a reset included, shows in its own LLRs.
+  localparam int SWEEP_FIRST = -5;
+  localparam int SWEEP_LAST = 10;
+
+  task automatic sweep_commands_at_start();
+    int limits [3] = '{9, 22, 14};
+    int frame = 0;
+    int first_index = int'(passes_started);
+    int answered_before = 0;
+    int accepted_after = 0;
+    longint previous_taken = 0;
+    longint last_beat;
+    longint load_first;
+
+    phase = "commands around a pass start";
+    send_sector(3);
+    decoder_hold_beat = FRAME_BEATS - 1;
+    decoder_frames.push_back(frame);
+    queue_limited(0, LIMIT_SET, 0, 0, limits[0]);
+    wait_until_beats(FRAME_BEATS - 1);
+    steps(6);
+
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      int id;
+      int step_index = offset - SWEEP_FIRST;
+      int lead = offset < 0 ? -offset : 0;
+      longint passes_before = passes_done;
+
+      weight_read_edges.delete();
+      record_weight_reads = 1;
+      while (!axi_edge(cycle + 1 + lead))
+        step();
+      if (offset < 0) begin
+        fire_trigger();
+        steps(lead);
+      end
+      id = post_write(COMMAND, {17'd0, 5'(limits[(step_index + 1) % 3]), 1'b0, 1'b0, 4'(LIMIT_SET), 3'd0, 1'b0});
+      if (offset >= 0) begin
+        steps(offset);
+        fire_trigger();
+      end
+      // The next frame goes out up to its last beat while this pass runs. It
+      // is offered only now, so that ext_take_edge still holds this frame's last beat.
+      wait_frames(1);
+      last_beat = ext_take_edge;
+      decoder_hold_beat = FRAME_BEATS - 1;
+      frame = (frame + 1) % 8;
+      decoder_frames.push_back(frame);
+      wait_done(id);
+      if (done_resp[id] != OKAY)
+        fail($sformatf("COMMAND posted %0d cycles before the last beat was released answered %0d", offset,
+                       done_resp[id]));
+      wait_llr(8);
+      record_weight_reads = 0;
+      load_first = load_start();
+      if (load_first < 0)
+        fail("no weight load of four store reads seen");
+      if (offset > SWEEP_FIRST && done_accept[id] - last_beat != previous_taken - 1)
+        fail($sformatf("command taken %0d cycles after the last beat, one step before %0d", done_accept[id] - last_beat,
+                       previous_taken));
+      previous_taken = done_accept[id] - last_beat;
+      if (done_answer[id] < last_beat)
+        answered_before++;
+      if (done_accept[id] > load_first)
+        accepted_after++;
+      if (trace)
+        $display("%s: offset %0d, command taken %0d and answered %0d cycles after the last beat, load at %0d",
+                 phase, offset, done_accept[id] - last_beat, done_answer[id] - last_beat, load_first - last_beat);
+      wait_passes(passes_before + 1);
+      wait_until_beats(FRAME_BEATS - 1);
+      steps(6);
+    end
+    fire_trigger();
+    decoder_hold_beat = -1;
+    wait_idle();
+
+    for (int index = first_index + 1; index < int'(passes_started) && index < RECORDED_PASSES; index++) begin
+      check_apart(index, record_limit[index - 1], 0, POSITIONS - 1, "the pass before it");
+      if (index > first_index + 1)
+        check_apart(index, record_limit[index - 2], 0, POSITIONS - 1, "the pass two before it");
+    end
+    $display("%s: %0d commands answered before the last beat, %0d taken after the weight load began", phase,
+             answered_before, accepted_after);
+    if (answered_before == 0 || accepted_after == 0)
+      fail("the commands did not reach both sides of the pass start");
+  endtask
+
+  task automatic run_limit();
+    logic [1:0] response;
+    int stopped_at;
+
+    phase = "limit setup";
+    cycle_limit = 250000;
+    setup_random_data(32'hC0DE_0007);
+    write_set(LIMIT_SET, limit_weights());
+    write_okay(IRQ_ENABLE, 6'h3F);
+    enable_ext();
+    for (int f = 0; f < 4; f++)
+      decoder_frames.push_back(f);
+    send_sector(0);
+    send_sector(1);
+    wait_frames(2);
+
+    phase = "first-iteration pass with LIMIT 5";
+    queue_limited(0, LIMIT_SET, 1, 0, 5);
+    wait_llr(100);
+
+    // Reserved bits 31:15 are set in the second command and must be ignored.
+    phase = "LIMIT 31 and 0 queued behind a running pass";
+    queue_limited(1, LIMIT_SET, 0, 0, 31);
+    queue_limited(0, LIMIT_SET, 0, 0, 0, '1);
+    check_status("with two commands queued");
+
+    phase = "command with LIMIT 1 dropped by a full queue";
+    reg_write(COMMAND, {17'd0, 5'd1, 1'b0, 1'b1, 4'(LIMIT_SET), 3'd0, 1'b0}, response);
+    if (response != SLVERR)
+      fail($sformatf("COMMAND with the queue full answered %0d", response));
+    check_status("after the dropped command");
+    check_cause("after the dropped command");
+
+    // Each command is written once the pass two ahead of it runs.
+    phase = "LIMIT 0 as the next accepted command";
+    wait_passes(1);
+    wait_llr(100);
+    queue_limited(1, LIMIT_SET, 0, 0, 0);
+    phase = "LIMIT 31 after two passes without limit";
+    wait_passes(2);
+    wait_llr(100);
+    queue_limited(0, LIMIT_SET, 0, 0, 31);
+    phase = "first-iteration pass with LIMIT 1";
+    wait_passes(3);
+    wait_llr(100);
+    queue_limited(1, LIMIT_SET, 1, 0, 1);
+    phase = "LIMIT 5 queued behind the pass with LIMIT 1";
+    wait_passes(4);
+    wait_llr(100);
+    queue_limited(0, 12, 1, 0, 5);
+
+    phase = "core reset in the pass with LIMIT 1";
+    wait_passes(5);
+    wait_llr(1000);
+    check_status("before the core reset");
+    core_reset(1);
+    stopped_at = llr_index;
+    for (int n = 0; n < stopped_at; n++)
+      if (captured_llr[n] > 1 || captured_llr[n] < -1)
+        fail($sformatf("LLR %0d of the pass stopped by the reset is %0d, outside LIMIT 1", n, captured_llr[n]));
+    steps(10);
+    check_status("after the core reset");
+    read_check(PASSES, 0);
+
+    phase = "pass without limit after the core reset";
+    enable_ext();
+    write_okay(IRQ_ENABLE, 6'h3F);
+    decoder_frames.push_back(4);
+    send_sector(2);
+    wait_frames(1);
+    queue_limited(0, LIMIT_SET, 0, 1, 0);
+    wait_idle();
+    check_status("at the end");
+    read_check(PASSES, 1);
+
+    // PASS RECORDS
+    phase = "limit records";
+    if (passes_started != 7)
+      fail($sformatf("%0d passes started, expected 7", passes_started));
+    check_limited_pass(0, 5);
+    check_limited_pass(1, 31);
+    check_limited_pass(2, 0);
+    check_limited_pass(3, 0);
+    check_limited_pass(4, 31);
+    check_limited_pass(6, 0);
+    if (record_limit[5] != 1)
+      fail($sformatf("the pass stopped by the reset ran with LIMIT %0d in the bench", record_limit[5]));
+
+    check_ends(0, 0, 31);
+    check_ends(1, 5, 0);
+    check_ends(2, 31, 0);
+    check_ends(3, 0, 31);
+    check_ends(4, 0, 1);
+    check_apart(5, 31, 0, LIMIT_EDGE - 1, "the previous pass's");
+    for (int index = 0; index < 5; index++)
+      check_apart(index, 1, 0, POSITIONS - 1, "the dropped command's");
+    check_apart(0, 0, 0, POSITIONS - 1, "a queued command's");
+    check_apart(1, 0, 0, POSITIONS - 1, "a queued command's");
+    check_apart(5, 5, 0, stopped_at - 1, "the command cleared by the reset");
+    check_apart(5, 0, 0, stopped_at - 1, "the pass after the reset");
+    check_apart(6, 1, 0, POSITIONS - 1, "the pass stopped by the reset");
+    check_apart(6, 5, 0, POSITIONS - 1, "the command cleared by the reset");
+
+    sweep_commands_at_start();
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2568,6 +2867,7 @@
         "crossing": run_crossing();
         "fifo": run_fifo();
         "counters": run_counters();
+        "limit": run_limit();
         default: fail($sformatf("no test named %s", test_name));
       endcase
     end

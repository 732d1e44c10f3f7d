// Self-checking testbench of the detector block.
module nnd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import nnd_memory_trace::*;
  import nnd_tb_model::*;

  // FORMATS
  localparam int SECTOR_BEATS = 2304;
  localparam int FRAME_BEATS = 256;
  localparam int MAX_SECTORS = 12;
  localparam int MAX_FRAMES = 16;
  localparam int MAX_FILE_PASSES = 8;
  localparam int MAX_IDS = 4096;

  // REGISTERS
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] CAUSE = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] COMMAND = 12'h014;
  localparam logic [11:0] SECTORS = 12'h018;
  localparam logic [11:0] PASSES = 12'h01C;
  localparam logic [11:0] WEIGHTS = 12'h800;

  localparam int PASS_DONE = 0;
  localparam int SECTOR_FULL = 1;
  localparam int SECTOR_DROPPED = 2;
  localparam int SECTOR_ABORTED = 3;
  localparam int QUEUE_OVERFLOW = 4;
  localparam int WEIGHT_CONFLICT = 5;
  localparam int LLR_CLIPPED = 6;

  localparam int FREE = 0;
  localparam int CAPTURING = 1;
  localparam int FULL = 2;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // TIMING LIMITS
  localparam int FIRST_LLR_LIMIT = 20;      // first buffer read to first LLR
  localparam int PASS_GAP_LIMIT = 46;       // last LLR to the next pass's first LLR
  localparam int START_LIMIT = 120;         // start conditions met to first LLR, not specified
  localparam int RESPONSE_LIMIT = 128;      // 64 axi_clk cycles, in clk cycles
  localparam int IRQ_SETTLE = 24;           // event or register write to irq, not specified
  localparam int EXT_READY_SETTLE = 40;     // frame freed or enable written to ext_ready high
  localparam int FRAME_FREE_EARLY = 64;     // a frame may be freed this many LLRs before the end
  localparam int CORE_RELEASE_LIMIT = 16;   // rst_n rising to the first AXI transfer taken
  localparam int AXI_RELEASE_LIMIT = 12;    // axi_rst_n rising to the first AXI transfer taken
  localparam int AXI_RESET_GRACE = 6;       // AXI edges 1 to 3 of an AXI reset may still take a transfer

  // CLOCKS
  real    period_ns = 0.909;
  longint cycle = 0;  // rising clk edges so far; odd edges are also axi_clk edges
  logic   clk = 1'b0;
  logic   axi_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      cycle++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  function automatic bit axi_edge(longint edge_number);
    return edge_number[0];
  endfunction

  // DUT
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         fe_valid = 1'b0;
  logic         fe_sector_start = 1'b0;
  logic [23:0]  fe_data = '0;
  logic         ext_valid = 1'b0;
  logic         ext_ready;
  logic [107:0] ext_data = '0;
  logic         llr_valid;
  logic         llr_last;
  logic [5:0]   llr_data;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic [7:0]   scan_out;

  nnd dut (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .fe_valid        (fe_valid),
    .fe_sector_start (fe_sector_start),
    .fe_data         (fe_data),
    .ext_valid       (ext_valid),
    .ext_ready       (ext_ready),
    .ext_data        (ext_data),
    .llr_valid       (llr_valid),
    .llr_last        (llr_last),
    .llr_data        (llr_data),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .irq             (irq),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // RESULTS
  string  test_name = "workload";
  bit     trace = 0;   // prints handshakes and store reads
  string  phase = "reset";
  int     seed = 1;
  int     error_count = 0;
  longint cycle_limit = 200000;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %s: %s (clk cycle %0d)", phase, message, cycle);
    $error("check failed in %s", phase);
    if (error_count >= 20)
      $fatal(1, "BENCH FAIL too many failures");
  endfunction

  function automatic void note(string message);
    $display("note %s: %s (clk cycle %0d)", phase, message, cycle);
  endfunction

  // RANDOM NUMBERS
  // A generator of the bench's own, so that a run repeats whatever the simulator's seeding.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // STEPS
  // Stimulus changes a quarter period after a rising edge, and the monitor
  // samples at the falling edge, so neither races the design.
  task automatic step();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  task automatic axi_step();
    do step(); while (!axi_edge(cycle));
  endtask

  // The port engines act before the tests in each cycle, so that a request
  // made by a test is taken up one cycle later whatever the process order.
  task automatic engine_step();
    @(posedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic engine_axi_step();
    do engine_step(); while (!axi_edge(cycle));
  endtask

  // STORES
  logic [23:0]  sector_store [MAX_SECTORS * SECTOR_BEATS];
  logic [107:0] frame_store [MAX_FRAMES * FRAME_BEATS];
  logic [107:0] file_llr [MAX_FILE_PASSES * FRAME_BEATS];
  logic [255:0] store_rows [64];   // weight store as written over AXI
  int           hidden = 4;

  function automatic int sample_a(int sector, int position);
    logic [23:0] beat = sector_store[sector * SECTOR_BEATS + position / 2];
    return position[0] ? int'($signed(beat[17:12])) : int'($signed(beat[5:0]));
  endfunction

  function automatic int sample_b(int sector, int position);
    logic [23:0] beat = sector_store[sector * SECTOR_BEATS + position / 2];
    return position[0] ? int'($signed(beat[23:18])) : int'($signed(beat[11:6]));
  endfunction

  function automatic int frame_value(int frame, int position);
    logic [107:0] beat = frame_store[frame * FRAME_BEATS + position / 18];
    logic [5:0] value = beat[6 * (position % 18) +: 6];
    return int'($signed(value));
  endfunction

  function automatic int file_value(int pass_index, int position);
    logic [107:0] beat = file_llr[pass_index * FRAME_BEATS + position / 18];
    logic [5:0] value = beat[6 * (position % 18) +: 6];
    return int'($signed(value));
  endfunction

  function automatic weight_set_t set_vector(int set_number);
    return {store_rows[4 * set_number + 3], store_rows[4 * set_number + 2],
            store_rows[4 * set_number + 1], store_rows[4 * set_number]};
  endfunction

  function automatic void random_sector(int sector);
    for (int i = 0; i < SECTOR_BEATS; i++)
      sector_store[sector * SECTOR_BEATS + i] = 24'(next_random());
  endfunction

  function automatic void random_frame(int frame);
    for (int i = 0; i < FRAME_BEATS; i++)
      frame_store[frame * FRAME_BEATS + i] = {12'(next_random()), 32'(next_random()),
                                              32'(next_random()), 32'(next_random())};
  endfunction

  // Weights with layer sums that neither vanish nor always saturate.
  function automatic weight_set_t random_weights(int span);
    weight_set_t set = '0;
    for (int i = 0; i < 105; i++)
      set[6 * i +: 6] = 6'(random_range(-span, span - 1));
    for (int j = 0; j < 15; j++)
      set[630 + 6 * j +: 6] = 6'(random_range(-span, span - 1));
    for (int k = 0; k < 5; k++)
      set[720 + 12 * k +: 12] = 12'(random_range(-512, 511));
    set[780 +: 12] = 12'(random_range(-512, 511));
    set[792 +: 4] = 4'(random_range(3, 7));
    set[796 +: 4] = 4'(random_range(3, 7));
    set[1023:800] = {7{32'(next_random())}};
    return set;
  endfunction

  // PREDICTED STATE
  typedef struct packed {
    logic [1023:0] weights;
    logic [4:0]    limit;         // COMMAND LIMIT, 0 for none
    logic [31:0]   file_pass;     // all ones: the bench model gives the LLRs
    logic          check_data;
    logic          release_slot;
    logic          first;
    logic [3:0]    set_number;
    logic          slot;
  } pass_t;

  pass_t  queued [$];
  int     slot_state [2] = '{FREE, FREE};
  int     slot_sector [2] = '{-1, -1};
  int     capture_slot = -1;
  int     capture_beats = 0;
  int     sectors_dropped = 0;
  int     sectors_aborted = 0;
  int     frames_complete [$];
  int     sending_frame = -1;
  int     frame_beats_taken = 0;
  longint passes_done = 0;
  longint passes_started = 0;
  logic [6:0] cause_pred = '0;
  logic [6:0] cause_uncertain = '0;
  logic [6:0] irq_enable_pred = '0;
  bit     ext_enable_pred = 0;
  longint ext_enable_edge = 0;
  longint irq_settle_until = 0;
  longint last_frame_free = 0;

  // Set by a test before a COMMAND write, taken when the write completes.
  int     next_file_pass = -1;
  bit     next_check_data = 1;

  function automatic void irq_changed();
    irq_settle_until = cycle + IRQ_SETTLE;
  endfunction

  function automatic void set_cause(int bit_number);
    cause_pred[bit_number] = 1'b1;
    irq_changed();
  endfunction

  // RESET WINDOWS
  bit     checks_armed = 0;
  bit     core_reset_on = 0;
  longint core_edge1 = -1000;
  longint core_axi_cutoff = -1000;
  longint core_release_edge = -1000;
  longint core_clear_edge = -1000;
  bit     axi_reset_on = 0;
  longint axi_edge1 = -1000;
  longint axi_release_edge = -1000;
  longint axi_irq_edge = -1000;      // irq follows CAUSE and IRQ_ENABLE again from this edge
  longint axi_take_deadline = -1;

  // PASS MONITOR STATE
  pass_t  running;
  bit     pass_active = 0;
  bit     pass_aborting = 0;
  int     llr_index = 0;
  byte    expected_llr [POSITIONS];
  int     running_frame = -1;
  longint first_buffer_read = -1;
  longint first_weight_read = -1;
  longint previous_last_llr = -1;
  longint gap_from = -1;
  longint start_ready_since = -1;
  longint pass_first_llr [64];
  longint pass_last_llr [64];
  longint pass_buffer_read [64];
  longint pass_weight_read [64];
  longint buffer_reads_seen = 0;
  longint weight_reads_seen = 0;
  bit     cross_check_model = 0;
  bit     running_clipped = 0;         // the bench model bounds some LLR of the running pass
  bit     running_clipped_known = 0;   // off for a pass whose data is not predicted
  longint last_pass_first_llr = -1;
  longint last_pass_end = -1;          // edge of the last pass's llr_last
  bit     weight_reads_are_loads = 0;
  byte    captured_llr [POSITIONS];   // LLRs of the running pass as they came
  byte    finished_llr [POSITIONS];   // LLRs of the last pass to end
  bit     record_weight_reads = 0;
  longint weight_read_edges [$];
  bit     watch_irq = 0;
  bit     irq_low_seen = 0;

  // Each pass's model LLRs before its limit, and its LLRs as they came.
  localparam int RECORDED_PASSES = 48;
  byte    record_plain [RECORDED_PASSES][POSITIONS];
  byte    record_llr [RECORDED_PASSES][POSITIONS];
  int     record_limit [RECORDED_PASSES];

  function automatic void compute_expected(int sector, int frame, bit first, weight_set_t weights,
                                           int limit = 0);
    for (int n = 0; n < POSITIONS; n++) begin
      model_a[n] = byte'(sample_a(sector, n));
      model_b[n] = byte'(sample_b(sector, n));
      model_e[n] = (frame >= 0) ? byte'(frame_value(frame, n)) : 8'sd0;
    end
    detect(weights, hidden, first, limit);
  endfunction

  function automatic void start_pass();
    int sector;
    if (queued.size() == 0) begin
      fail("llr_valid with no pass queued");
      running = '0;
      running.file_pass = '1;
    end else begin
      running = queued.pop_front();
    end
    passes_started++;
    pass_active = 1;
    llr_index = 0;
    start_ready_since = -1;
    gap_from = -1;

    // Start conditions
    if (slot_state[running.slot] != FULL)
      fail($sformatf("pass on slot %0d started while the slot is not FULL", running.slot));
    if (!running.first && frames_complete.size() == 0)
      fail("pass without FIRST started with no complete extrinsic frame");
    if (first_buffer_read < 0)
      fail("first LLR of a pass with no sample or extrinsic read before it");
    else if (cycle - first_buffer_read > FIRST_LLR_LIMIT)
      fail($sformatf("first LLR %0d cycles after the pass's first buffer read", cycle - first_buffer_read));

    sector = slot_sector[running.slot];
    running_frame = (!running.first && frames_complete.size() > 0) ? frames_complete[0] : -1;
    last_pass_first_llr = cycle;
    running_clipped = 0;
    running_clipped_known = 0;
    if (passes_started <= 64) begin
      pass_first_llr[passes_started - 1] = cycle;
      pass_buffer_read[passes_started - 1] = first_buffer_read;
      pass_weight_read[passes_started - 1] = first_weight_read;
    end

    // Expected LLRs
    if (running.check_data) begin
      if (running.file_pass != '1) begin
        for (int n = 0; n < POSITIONS; n++)
          expected_llr[n] = byte'(file_value(int'(running.file_pass), n));
        // The vectors give no flag, so the bench model runs for every vector
        // pass and must agree with them.
        compute_expected(sector, running_frame, running.first, running.weights, int'(running.limit));
        running_clipped = model_clipped;
        running_clipped_known = 1;
        for (int n = 0; n < POSITIONS; n++)
          if (model_llr[n] != expected_llr[n]) begin
            fail($sformatf("bench model gives %0d at position %0d of vector pass %0d, the vectors %0d",
                           model_llr[n], n, running.file_pass, expected_llr[n]));
            running_clipped_known = 0;
            break;
          end
      end else begin
        compute_expected(sector, running_frame, running.first, running.weights, int'(running.limit));
        running_clipped = model_clipped;
        running_clipped_known = 1;
        for (int n = 0; n < POSITIONS; n++)
          expected_llr[n] = model_llr[n];
        if (passes_started <= RECORDED_PASSES)
          record_plain[passes_started - 1] = model_plain;
      end
    end
    if (passes_started <= RECORDED_PASSES)
      record_limit[passes_started - 1] = int'(running.limit);
  endfunction

  function automatic void end_pass();
    pass_active = 0;
    passes_done++;
    if (passes_started <= 64)
      pass_last_llr[passes_started - 1] = cycle;
    finished_llr = captured_llr;
    last_pass_end = cycle;
    if (passes_started <= RECORDED_PASSES)
      record_llr[passes_started - 1] = captured_llr;
    set_cause(PASS_DONE);
    if (!running_clipped_known) begin
      cause_uncertain[LLR_CLIPPED] = 1;
      irq_changed();
    end else if (running_clipped) begin
      set_cause(LLR_CLIPPED);
    end
    if (!running.first && frames_complete.size() > 0) begin
      void'(frames_complete.pop_front());
      last_frame_free = cycle;
    end
    if (running.release_slot) begin
      slot_state[running.slot] = FREE;
      slot_sector[running.slot] = -1;
    end
    previous_last_llr = cycle;
    first_buffer_read = -1;
    first_weight_read = -1;

    // The next pass is held to the gap limit only when it could start at once.
    if (queued.size() > 0 && slot_state[queued[0].slot] == FULL
        && (queued[0].first || frames_complete.size() > 0))
      gap_from = cycle;
  endfunction

  function automatic bit head_can_start();
    if (queued.size() == 0 || pass_active || core_reset_on)
      return 0;
    if (slot_state[queued[0].slot] != FULL)
      return 0;
    return queued[0].first || frames_complete.size() > 0;
  endfunction

  function automatic void monitor_llr();
    bit low_after_reset = core_reset_on && cycle >= core_edge1 + 6;

    if (checks_armed && $isunknown({llr_valid, llr_last}))
      fail("llr_valid or llr_last unknown");
    if (low_after_reset && llr_valid)
      fail("llr_valid high after edge 7 of a core reset");
    if (checks_armed && llr_last && !llr_valid)
      fail("llr_last without llr_valid");

    if (pass_aborting) begin
      if (!llr_valid || low_after_reset) begin
        pass_aborting = 0;
        pass_active = 0;
        note($sformatf("pass stopped by the core reset after %0d LLRs", llr_index));
        return;
      end
    end

    if (llr_valid === 1'b1 && !low_after_reset && checks_armed) begin
      if (!pass_active)
        start_pass();
      captured_llr[llr_index] = $signed(llr_data);
      if (running.check_data && ($isunknown(llr_data) || $signed(llr_data) != expected_llr[llr_index]))
        fail($sformatf("LLR %0d of pass %0d is %0d, expected %0d", llr_index, passes_started,
                       $signed(llr_data), expected_llr[llr_index]));
      if (llr_last !== (llr_index == POSITIONS - 1))
        fail($sformatf("llr_last is %b at position %0d", llr_last, llr_index));
      llr_index++;
      if (pass_aborting && llr_last)
        fail("llr_last from a pass stopped by a core reset");
      if (llr_index == POSITIONS)
        end_pass();
    end else if (pass_active && !pass_aborting && checks_armed) begin
      fail($sformatf("llr_valid low at position %0d of a pass", llr_index));
      pass_active = 0;
    end

    // Pass starts
    if (gap_from >= 0 && !pass_active && cycle - gap_from > PASS_GAP_LIMIT) begin
      fail($sformatf("next pass's first LLR not within %0d cycles of the last one", PASS_GAP_LIMIT));
      gap_from = -1;
    end
    if (head_can_start()) begin
      if (start_ready_since < 0)
        start_ready_since = cycle;
      else if (cycle - start_ready_since > START_LIMIT) begin
        fail("a queued pass whose slot is FULL did not start");
        start_ready_since = -1;
      end
    end else begin
      start_ready_since = -1;
    end
  endfunction

  // Reads while the core is held in reset belong to no pass. From an
  // all-ones start the buffers read until the reset reaches them.
  function automatic void monitor_reads();
    if (buffer_reads != buffer_reads_seen) begin
      if (first_buffer_read < 0 && !pass_active && !core_reset_on)
        first_buffer_read = cycle;
      buffer_reads_seen = buffer_reads;
    end
    if (weight_reads != weight_reads_seen) begin
      if (trace)
        $display("weight store read at edge %0d", cycle);
      if (first_weight_read < 0 && !pass_active && !core_reset_on)
        first_weight_read = cycle;
      if (record_weight_reads)
        weight_read_edges.push_back(cycle);
      if (weight_reads_are_loads && pass_active && !pass_aborting)
        fail("weight store read while a pass emits LLRs");
      weight_reads_seen = weight_reads;
    end
  endfunction

  // EXTRINSIC PORT
  longint ext_take_edge = -1;
  int     ext_low_count = 0;

  function automatic int frames_held_for_ready();
    int held = frames_complete.size();
    if (pass_active && !running.first && llr_index >= POSITIONS - FRAME_FREE_EARLY)
      held--;
    return held;
  endfunction

  function automatic void monitor_ext();
    longint next_edge = cycle + 1;
    bit taken = ext_valid && ext_ready === 1'b1;

    if (checks_armed && $isunknown(ext_ready))
      fail("ext_ready unknown");

    // Core reset: low after edge 3, and until EXT_ENABLE is written again.
    if (core_reset_on && cycle >= core_edge1 + 2 && ext_ready)
      fail($sformatf("ext_ready high after edge %0d of a core reset", cycle - core_edge1 + 1));
    if (!ext_enable_pred && cycle > ext_enable_edge + 16 && ext_ready && checks_armed)
      fail("ext_ready high while EXT_ENABLE is clear");
    if (taken && frames_held_for_ready() >= 2)
      fail("extrinsic beat taken while two frames are held");
    // Registered inputs make ready fall for a cycle ahead of a frame's last
    // beat when valid is low, so only a longer gap counts.
    if (ext_enable_pred && !core_reset_on && frames_complete.size() < 2 && !ext_ready
        && cycle > ext_enable_edge + EXT_READY_SETTLE && cycle > last_frame_free + EXT_READY_SETTLE
        && cycle > core_release_edge + EXT_READY_SETTLE)
      ext_low_count++;
    else
      ext_low_count = 0;
    if (ext_low_count > 2)
      fail($sformatf("ext_ready low with EXT_ENABLE set, %0d complete frames and %0d beats held (pass %0d at LLR %0d)",
                     frames_complete.size(), frame_beats_taken, passes_started, llr_index));
    // A beat taken in a core reset goes to a buffer that the reset clears.
    if (taken) begin
      ext_take_edge = next_edge;
      if (!core_reset_on && sending_frame >= 0) begin
        frame_beats_taken++;
        if (frame_beats_taken == FRAME_BEATS) begin
          if (trace)
            $display("frame %0d complete at edge %0d", sending_frame, next_edge);
          frames_complete.push_back(sending_frame);
          frame_beats_taken = 0;
        end
      end
    end
  endfunction

  // AXI MONITOR
  bit          write_pending = 0;
  bit          read_pending = 0;
  longint      write_accept_edge = 0;
  longint      read_accept_edge = 0;
  logic [11:0] pending_write_address;
  logic [31:0] pending_write_data;
  logic [11:0] pending_read_address;
  longint      hs_write_edge = -1;
  longint      hs_read_edge = -1;
  longint      hs_b_edge = -1;
  longint      hs_r_edge = -1;
  logic [1:0]  b_value;
  logic [1:0]  r_value;
  logic [31:0] r_data_value;
  bit          b_waiting = 0;
  bit          r_waiting = 0;
  logic [1:0]  b_held;
  logic [1:0]  r_held;
  logic [31:0] r_data_held;
  bit          previous_both_valid = 0;
  bit          b_seen = 0;
  bit          r_seen = 0;

  function automatic void monitor_axi();
    longint next_edge = cycle + 1;
    bit readies_forbidden;
    bit responses_forbidden = axi_reset_on && cycle >= axi_edge1;
    bit aw_taken = s_axi_awvalid && s_axi_awready === 1'b1;
    bit w_taken = s_axi_wvalid && s_axi_wready === 1'b1;
    bit ar_taken = s_axi_arvalid && s_axi_arready === 1'b1;
    bit b_taken = s_axi_bvalid === 1'b1 && s_axi_bready;
    bit r_taken = s_axi_rvalid === 1'b1 && s_axi_rready;

    // The response valids are judged at every clk edge from AXI edge 1 on,
    // not only ahead of the axi_clk edges.
    if (checks_armed && responses_forbidden && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
      fail($sformatf("%s high after edge 1 of an AXI reset", s_axi_bvalid === 1'b1 ? "bvalid" : "rvalid"));

    // Nothing is judged before the first reset has acted.
    if (!axi_edge(next_edge) || !checks_armed)
      return;

    if (checks_armed && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      fail("AXI ready or response valid unknown");
    if (checks_armed && s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
      fail("bresp unknown");
    if (checks_armed && s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))
      fail("rresp or rdata unknown");

    // Reset windows
    readies_forbidden = (core_reset_on && next_edge > core_axi_cutoff)
                        || (axi_reset_on && next_edge >= axi_edge1 + AXI_RESET_GRACE);
    // A transfer taken at edges 1 to 3 is dropped with the rest.
    if (responses_forbidden) begin
      write_pending = 0;
      read_pending = 0;
      b_waiting = 0;
      r_waiting = 0;
    end
    if (readies_forbidden && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail($sformatf("AXI ready high before clk edge %0d of %s reset",
                     next_edge - (core_reset_on ? core_edge1 : axi_edge1) + 1,
                     core_reset_on ? string'("a core") : string'("an AXI")));

    // One transfer at a time
    if (checks_armed && s_axi_awready !== s_axi_wready)
      fail("awready and wready differ");
    if ((write_pending || read_pending) && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail("AXI ready high while a transfer or its response is pending");
    if (s_axi_bvalid === 1'b1 && !write_pending && !responses_forbidden)
      fail("bvalid with no write outstanding");
    if (s_axi_rvalid === 1'b1 && !read_pending && !responses_forbidden)
      fail("rvalid with no read outstanding");
    if (b_waiting && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held))
      fail("bvalid or bresp changed before bready");
    if (r_waiting && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_held || s_axi_rdata !== r_data_held))
      fail("rvalid, rresp or rdata changed before rready");
    if (s_axi_bvalid === 1'b1 && s_axi_bresp != OKAY && s_axi_bresp != SLVERR)
      fail($sformatf("bresp %0d", s_axi_bresp));
    if (s_axi_rvalid === 1'b1 && s_axi_rresp != OKAY && s_axi_rresp != SLVERR)
      fail($sformatf("rresp %0d", s_axi_rresp));
    if (write_pending && !b_seen && next_edge - write_accept_edge > RESPONSE_LIMIT)
      fail($sformatf("no write response within 64 axi_clk cycles (address %h)", pending_write_address));
    if (read_pending && !r_seen && next_edge - read_accept_edge > RESPONSE_LIMIT)
      fail($sformatf("no read response within 64 axi_clk cycles (address %h)", pending_read_address));
    if (aw_taken != w_taken)
      fail("write address and data taken in different cycles");
    if (ar_taken && s_axi_awvalid && s_axi_wvalid && previous_both_valid)
      fail("read taken ahead of a write that was valid in the same cycle");
    previous_both_valid = s_axi_awvalid && s_axi_wvalid && s_axi_arvalid && !(aw_taken && w_taken);

    if (axi_take_deadline >= 0) begin
      if (aw_taken || ar_taken)
        axi_take_deadline = -1;
      else if (next_edge > axi_take_deadline && !core_reset_on && !axi_reset_on) begin
        fail("no AXI transfer taken after the reset ended, with valid held high");
        axi_take_deadline = -1;
      end
    end

    // Handshakes at the coming edge
    if (s_axi_bvalid === 1'b1)
      b_seen = 1;
    if (s_axi_rvalid === 1'b1)
      r_seen = 1;
    b_waiting = s_axi_bvalid === 1'b1 && !s_axi_bready;
    b_held = s_axi_bresp;
    r_waiting = s_axi_rvalid === 1'b1 && !s_axi_rready;
    r_held = s_axi_rresp;
    r_data_held = s_axi_rdata;
    if (b_taken) begin
      hs_b_edge = next_edge;
      b_value = s_axi_bresp;
      write_pending = 0;
    end
    if (r_taken) begin
      hs_r_edge = next_edge;
      r_value = s_axi_rresp;
      r_data_value = s_axi_rdata;
      read_pending = 0;
    end
    if (trace && (aw_taken || ar_taken || b_taken || r_taken))
      $display("axi edge %0d: aw %b ar %b b %b r %b addr %h/%h data %h resp %0d/%0d", next_edge, aw_taken, ar_taken,
               b_taken, r_taken, s_axi_awaddr, s_axi_araddr, s_axi_rdata, s_axi_bresp, s_axi_rresp);
    if (aw_taken && w_taken) begin
      hs_write_edge = next_edge;
      write_pending = 1;
      b_seen = 0;
      write_accept_edge = next_edge;
      pending_write_address = s_axi_awaddr;
      pending_write_data = s_axi_wdata;
      if (s_axi_awaddr == CTRL && s_axi_wstrb[0]) begin
        ext_enable_pred = s_axi_wdata[0];
        ext_enable_edge = next_edge;
      end
    end
    if (ar_taken) begin
      hs_read_edge = next_edge;
      read_pending = 1;
      r_seen = 0;
      read_accept_edge = next_edge;
      pending_read_address = s_axi_araddr;
    end
  endfunction

  // IRQ
  function automatic void monitor_irq();
    bit known_high = |(cause_pred & irq_enable_pred & ~cause_uncertain);
    bit known_low = ((cause_pred | cause_uncertain) & irq_enable_pred) == 0;
    bit held_low = cycle >= axi_edge1 && (axi_reset_on || cycle < axi_irq_edge);
    if (!checks_armed)
      return;
    if ($isunknown(irq)) begin
      fail("irq unknown");
      return;
    end
    // AXI reset: low after edge 1, and until the third axi_clk edge after the release
    if (held_low && irq)
      fail(axi_reset_on ? string'("irq high after edge 1 of an AXI reset")
                        : string'("irq high before the third axi_clk edge after an AXI reset"));
    if (cycle <= irq_settle_until || core_reset_on || axi_reset_on || cycle < axi_irq_edge
        || cycle <= core_release_edge + IRQ_SETTLE)
      return;
    if (known_high && !irq)
      fail($sformatf("irq low with CAUSE %b and IRQ_ENABLE %b", cause_pred, irq_enable_pred));
    if (known_low && irq)
      fail($sformatf("irq high with CAUSE %b and IRQ_ENABLE %b", cause_pred, irq_enable_pred));
  endfunction

  always @(negedge clk) begin
    if (cycle > cycle_limit)
      $fatal(1, "BENCH FAIL %s: watchdog after %0d clk cycles", phase, cycle);
    monitor_reads();
    monitor_llr();
    monitor_ext();
    monitor_axi();
    monitor_irq();
  end

  // AXI MASTER
  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [31:0] id;
  } request_t;

  request_t    write_requests [$];
  request_t    read_requests [$];
  int          next_id = 0;
  bit          done_flag [MAX_IDS];
  bit          dropped_flag [MAX_IDS];
  logic [1:0]  done_resp [MAX_IDS];
  logic [31:0] done_data [MAX_IDS];
  longint      done_accept [MAX_IDS];
  longint      done_answer [MAX_IDS];
  bit          ready_random = 0;   // bready and rready follow the random generator
  bit          write_drop_armed = 0;   // an AXI reset drops what is in flight
  bit          read_drop_armed = 0;
  bit          valids_withdrawn = 0;   // the master holds the AXI reset and abandons what it presents
  bit          responses_held = 0;     // bready and rready low, whatever ready_random

  function automatic int new_id();
    int id = next_id % MAX_IDS;
    next_id++;
    done_flag[id] = 0;
    dropped_flag[id] = 0;
    return id;
  endfunction

  function automatic int post_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    request_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.id = new_id();
    write_requests.push_back(request);
    return int'(request.id);
  endfunction

  function automatic int post_read(logic [11:0] address);
    request_t request;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    request.id = new_id();
    read_requests.push_back(request);
    return int'(request.id);
  endfunction

  // Effects of a write as the bench predicts them.
  function automatic void apply_write(request_t request, logic [1:0] response, longint accepted);
    int row;
    int word;
    bit wiped = accepted <= core_clear_edge;   // a core reset after it clears what it did
    if (response != OKAY) begin
      if (request.address == COMMAND && !wiped && queued.size() >= 2)
        set_cause(QUEUE_OVERFLOW);
      return;
    end
    if (request.address >= WEIGHTS) begin
      row = int'(request.address[10:5]);
      word = int'(request.address[4:2]);
      for (int b = 0; b < 4; b++)
        if (request.strobe[b])
          store_rows[row][32 * word + 8 * b +: 8] = request.data[8 * b +: 8];
      // A queued pass loads the set later, so it takes the new words.
      foreach (queued[i])
        if (int'(queued[i].set_number) == row / 4) begin
          queued[i].weights = set_vector(row / 4);
          if (!wiped)
            set_cause(WEIGHT_CONFLICT);
        end
      return;
    end
    if (wiped)
      return;
    case (request.address)
      IRQ_ENABLE:
        if (request.strobe[0]) begin
          irq_enable_pred = request.data[6:0];
          irq_changed();
        end
      CAUSE:
        if (request.strobe[0]) begin
          cause_pred &= ~request.data[6:0];
          irq_changed();
        end
      COMMAND: begin
        pass_t pass;
        pass.slot = request.data[0];
        pass.set_number = request.data[7:4];
        pass.first = request.data[8];
        pass.release_slot = request.data[9];
        pass.limit = request.data[14:10];
        pass.weights = set_vector(int'(request.data[7:4]));
        pass.file_pass = next_file_pass;
        pass.check_data = next_check_data;
        queued.push_back(pass);
        next_file_pass = -1;
        next_check_data = 1;
      end
      default: ;
    endcase
  endfunction

  initial begin : write_engine
    request_t current;
    request_t in_flight [$];
    bit presenting;
    presenting = 0;
    forever begin
      engine_axi_step();
      if (presenting && hs_write_edge == cycle) begin
        in_flight.push_back(current);
        done_accept[current.id] = cycle;
        presenting = 0;
      end
      if (hs_b_edge == cycle && in_flight.size() > 0) begin
        request_t finished;
        finished = in_flight.pop_front();
        done_resp[finished.id] = b_value;
        done_answer[finished.id] = cycle;
        done_flag[finished.id] = 1;
        apply_write(finished, b_value, done_accept[finished.id]);
      end
      if (write_drop_armed && axi_rst_n) begin
        while (in_flight.size() > 0) begin
          request_t dropped;
          dropped = in_flight.pop_front();
          dropped_flag[dropped.id] = 1;
          done_flag[dropped.id] = 1;
        end
        write_drop_armed = 0;
      end
      if (valids_withdrawn && presenting) begin
        dropped_flag[current.id] = 1;
        done_flag[current.id] = 1;
        presenting = 0;
      end
      if (!presenting && write_requests.size() > 0 && !valids_withdrawn) begin
        current = write_requests.pop_front();
        s_axi_awaddr = current.address;
        s_axi_wdata = current.data;
        s_axi_wstrb = current.strobe;
        presenting = 1;
      end
      s_axi_awvalid = presenting;
      s_axi_wvalid = presenting;
      if (responses_held)
        s_axi_bready = 1'b0;
      else
        s_axi_bready = ready_random ? next_random() % 4 != 0 : 1'b1;
    end
  end

  initial begin : read_engine
    request_t current;
    request_t in_flight [$];
    bit presenting;
    presenting = 0;
    forever begin
      engine_axi_step();
      if (presenting && hs_read_edge == cycle) begin
        in_flight.push_back(current);
        done_accept[current.id] = cycle;
        presenting = 0;
      end
      if (hs_r_edge == cycle && in_flight.size() > 0) begin
        request_t finished;
        finished = in_flight.pop_front();
        done_resp[finished.id] = r_value;
        done_data[finished.id] = r_data_value;
        done_answer[finished.id] = cycle;
        done_flag[finished.id] = 1;
      end
      if (read_drop_armed && axi_rst_n) begin
        while (in_flight.size() > 0) begin
          request_t dropped;
          dropped = in_flight.pop_front();
          dropped_flag[dropped.id] = 1;
          done_flag[dropped.id] = 1;
        end
        read_drop_armed = 0;
      end
      if (valids_withdrawn && presenting) begin
        dropped_flag[current.id] = 1;
        done_flag[current.id] = 1;
        presenting = 0;
      end
      if (!presenting && read_requests.size() > 0 && !valids_withdrawn) begin
        current = read_requests.pop_front();
        s_axi_araddr = current.address;
        presenting = 1;
      end
      s_axi_arvalid = presenting;
      if (responses_held)
        s_axi_rready = 1'b0;
      else
        s_axi_rready = ready_random ? next_random() % 4 != 0 : 1'b1;
    end
  end

  task automatic wait_done(int id, int limit = 20000);
    longint deadline = cycle + limit;
    while (!done_flag[id]) begin
      step();
      if (cycle > deadline) begin
        fail("AXI transfer never completed");
        return;
      end
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobe = 4'hF);
    int id = post_write(address, data, strobe);
    wait_done(id);
    response = done_resp[id];
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int id = post_read(address);
    wait_done(id);
    data = done_data[id];
    response = done_resp[id];
  endtask

  task automatic write_okay(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    reg_write(address, data, response, strobe);
    if (response != OKAY)
      fail($sformatf("write of %h to %h answered %0d", data, address, response));
  endtask

  task automatic read_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                            logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    reg_read(address, data, response);
    if (response != expected_response)
      fail($sformatf("read of %h answered %0d, expected %0d", address, response, expected_response));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  function automatic logic [31:0] status_pred(int queue_depth, int frames, bit active, bit loading);
    return {22'd0, loading, active, 2'(frames), 2'(queue_depth), 2'(slot_state[1]), 2'(slot_state[0])};
  endfunction

  task automatic check_status(string where);
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] expected = status_pred(queued.size(), frames_complete.size(), pass_active, 0);
    reg_read(STATUS, data, response);
    if (response != OKAY || data !== expected)
      fail($sformatf("STATUS %s is %h, expected %h", where, data, expected));
  endtask

  task automatic check_cause(string where);
    logic [31:0] data;
    logic [1:0] response;
    reg_read(CAUSE, data, response);
    if (response != OKAY || data[31:7] != 0 || ((data[6:0] ^ cause_pred) & ~cause_uncertain) != 0)
      fail($sformatf("CAUSE %s is %h, expected %b", where, data, cause_pred));
  endtask

  task automatic clear_cause(logic [6:0] bits);
    irq_changed();
    write_okay(CAUSE, {25'd0, bits});
    cause_uncertain &= ~bits;
  endtask

  task automatic write_set(int set_number, weight_set_t set);
    int ids [32];
    for (int row = 0; row < 4; row++)
      for (int word = 0; word < 8; word++)
        ids[8 * row + word] = post_write(WEIGHTS | 12'((4 * set_number + row) << 5) | 12'(word << 2),
                                         set[256 * row + 32 * word +: 32]);
    for (int i = 0; i < 32; i++) begin
      wait_done(ids[i]);
      if (done_resp[ids[i]] != OKAY)
        fail($sformatf("weight write of set %0d answered %0d", set_number, done_resp[ids[i]]));
    end
  endtask

  task automatic queue_pass(int slot, int set_number, bit first, bit release_slot,
                            int file_pass = -1, bit check_data = 1, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    next_file_pass = file_pass;
    next_check_data = check_data;
    reg_write(COMMAND, {22'd0, release_slot, first, set_number[3:0], 3'd0, slot[0]}, response, strobe);
    if (response != OKAY)
      fail($sformatf("COMMAND for slot %0d answered %0d", slot, response));
  endtask

  // FRONT END
  bit fe_gaps = 0;
  bit fe_stop = 0;         // ends the sector being sent
  bit fe_mirror_off = 0;   // beats whose capture the bench cannot predict

  // Drives one beat with the capture that the bench expects from it.
  task automatic fe_beat(int sector, int beat, bit start);
    fe_valid = 1'b1;
    fe_sector_start = start;
    fe_data = sector_store[sector * SECTOR_BEATS + beat];
    if (fe_mirror_off) begin
      step();
      return;
    end
    if (start) begin
      if (capture_slot >= 0) begin
        slot_state[capture_slot] = FREE;
        slot_sector[capture_slot] = -1;
        if (sectors_aborted < 65535)
          sectors_aborted++;
        set_cause(SECTOR_ABORTED);
      end
      capture_slot = -1;
      if (slot_state[0] == FREE)
        capture_slot = 0;
      else if (slot_state[1] == FREE)
        capture_slot = 1;
      if (capture_slot < 0) begin
        if (sectors_dropped < 65535)
          sectors_dropped++;
        set_cause(SECTOR_DROPPED);
      end else begin
        slot_state[capture_slot] = CAPTURING;
        slot_sector[capture_slot] = sector;
        capture_beats = 0;
      end
    end
    if (capture_slot >= 0) begin
      capture_beats++;
      if (capture_beats == SECTOR_BEATS) begin
        slot_state[capture_slot] = FULL;
        capture_slot = -1;
        set_cause(SECTOR_FULL);
      end
    end
    step();
  endtask

  task automatic fe_idle(int count = 1);
    fe_valid = 1'b0;
    fe_sector_start = 1'b0;
    steps(count);
  endtask

  task automatic send_sector(int sector, int beats = SECTOR_BEATS, int first_beat = 0, bit start = 1);
    for (int i = first_beat; i < first_beat + beats && !fe_stop; i++) begin
      if (fe_gaps)
        while (next_random() % 5 == 0)
          fe_idle();
      fe_beat(sector, i, start && i == first_beat);
    end
    // A stopped sector leaves its last beat on the port, so valid stays high.
    if (!fe_stop) begin
      fe_valid = 1'b0;
      fe_sector_start = 1'b0;
    end
  endtask

  // DECODER
  // Frames go out in order with valid held, each from its beat 0.
  int  decoder_frames [$];
  bit  ext_gaps = 0;
  int  decoder_hold_beat = -1;   // the decoder stops before this beat until it is cleared

  initial begin : decoder
    int beat;
    beat = 0;
    forever begin
      engine_step();
      if (ext_take_edge == cycle && sending_frame >= 0 && !core_reset_on) begin
        beat++;
        if (beat == FRAME_BEATS) begin
          beat = 0;
          sending_frame = -1;
        end
      end
      if (!rst_n)
        beat = 0;
      if (sending_frame < 0 && decoder_frames.size() > 0 && rst_n) begin
        sending_frame = decoder_frames.pop_front();
        frame_beats_taken = 0;
        beat = 0;
      end
      if (sending_frame >= 0) begin
        ext_data = frame_store[sending_frame * FRAME_BEATS + beat];
        ext_valid = !(ext_gaps && next_random() % 4 == 0) && beat != decoder_hold_beat;
      end else begin
        ext_valid = 1'b0;
      end
    end
  end

  task automatic wait_frames(int count, int limit = 20000);
    longint deadline = cycle + limit;
    while (frames_complete.size() < count) begin
      step();
      if (cycle > deadline) begin
        fail($sformatf("extrinsic frames not taken (%0d held)", frames_complete.size()));
        return;
      end
    end
  endtask

  // WAITS
  task automatic wait_passes(longint count, int limit = 30000);
    longint deadline = cycle + limit;
    while (passes_done < count) begin
      step();
      if (cycle > deadline) begin
        fail($sformatf("pass %0d did not end", count));
        return;
      end
    end
  endtask

  task automatic wait_llr(int position, int limit = 30000);
    longint deadline = cycle + limit;
    while (!(pass_active && llr_index >= position)) begin
      step();
      if (cycle > deadline) begin
        fail($sformatf("LLR %0d never came", position));
        return;
      end
    end
  endtask

  task automatic wait_slot_full(int slot, int limit = 20000);
    longint deadline = cycle + limit;
    while (slot_state[slot] != FULL) begin
      step();
      if (cycle > deadline) begin
        fail($sformatf("slot %0d never FULL", slot));
        return;
      end
    end
  endtask

  task automatic wait_idle(int limit = 40000);
    longint deadline = cycle + limit;
    while (queued.size() > 0 || pass_active) begin
      step();
      if (cycle > deadline) begin
        fail("passes still queued");
        return;
      end
    end
    steps(8);
  endtask

  // RESETS
  // Edge numbers follow the interface: edge 1 is the first rising clk edge with the reset low.
  task automatic core_reset_assert();
    core_edge1 = cycle + 1;
    core_axi_cutoff = core_edge1 + 2;
    while (!axi_edge(core_axi_cutoff))
      core_axi_cutoff++;
    core_clear_edge = core_edge1 + 6;
    rst_n = 1'b0;
    core_reset_on = 1;
    pass_aborting = pass_active;
    start_ready_since = -1;
    gap_from = -1;
    queued.delete();
    frames_complete.delete();
    frame_beats_taken = 0;
    slot_state = '{FREE, FREE};
    slot_sector = '{-1, -1};
    capture_slot = -1;
    sectors_dropped = 0;
    sectors_aborted = 0;
    cause_pred = '0;
    cause_uncertain = '0;
    irq_enable_pred = '0;
    // Low from edge 3 on, which the disabled-enable check then carries past the release.
    ext_enable_pred = 0;
    ext_enable_edge = core_edge1 + 2 - 17;
    first_buffer_read = -1;
    first_weight_read = -1;
    previous_last_llr = -1;
    irq_changed();
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_release_edge = cycle + 1;
    core_reset_on = 0;
    if (s_axi_awvalid || s_axi_arvalid)
      axi_take_deadline = core_release_edge + CORE_RELEASE_LIMIT;
  endtask

  // Holds the reset for length clk edges, starting on an axi_clk edge when aligned is set.
  task automatic core_reset(bit aligned, int length = 10);
    while (axi_edge(cycle + 1) != aligned)
      step();
    core_reset_assert();
    steps(length);
    core_reset_release();
  endtask

  // The third axi_clk edge after a release at the coming clk edge.
  function automatic longint third_axi_edge();
    longint edge_number = cycle + 1;
    while (!axi_edge(edge_number))
      edge_number++;
    return edge_number + 4;
  endfunction

  task automatic axi_reset_assert();
    axi_edge1 = cycle + 1;
    while (!axi_edge(axi_edge1))
      axi_edge1++;
    axi_rst_n = 1'b0;
    axi_reset_on = 1;
    write_drop_armed = 1;
    read_drop_armed = 1;
  endtask

  task automatic axi_reset_release();
    axi_rst_n = 1'b1;
    axi_release_edge = cycle + 1;
    axi_irq_edge = third_axi_edge();
    axi_reset_on = 0;
    if (s_axi_awvalid || s_axi_arvalid)
      axi_take_deadline = axi_release_edge + AXI_RELEASE_LIMIT;
  endtask

  // FILES
  logic [23:0] load_samples [3 * SECTOR_BEATS];
  logic [107:0] load_frames [6 * FRAME_BEATS];
  logic [31:0] load_weights [6 * 33];
  logic [15:0] load_passes [6];

  function automatic string case_file(string name);
    return {"tests/cases/", name};
  endfunction

  task automatic load_sectors(string name, int count, int first_sector);
    $readmemh(case_file(name), load_samples, 0, count * SECTOR_BEATS - 1);
    for (int i = 0; i < count * SECTOR_BEATS; i++)
      sector_store[first_sector * SECTOR_BEATS + i] = load_samples[i];
  endtask

  task automatic load_frames_file(string name, int count, int first_frame);
    $readmemh(case_file(name), load_frames, 0, count * FRAME_BEATS - 1);
    for (int i = 0; i < count * FRAME_BEATS; i++)
      frame_store[first_frame * FRAME_BEATS + i] = load_frames[i];
  endtask

  // Writes every set of a weights file and returns their set numbers.
  task automatic load_weight_file(string name, int count, output int numbers [6]);
    weight_set_t set;
    $readmemh(case_file(name), load_weights, 0, count * 33 - 1);
    for (int s = 0; s < count; s++) begin
      numbers[s] = int'(load_weights[33 * s]);
      for (int w = 0; w < 32; w++)
        set[32 * w +: 32] = load_weights[33 * s + 1 + w];
      write_set(numbers[s], set);
    end
  endtask

  // SETUP
  // Both resets low for 16 clk cycles with both clocks running.
  task automatic reset_block();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_reset_on = 1;
    core_edge1 = 1;
    core_clear_edge = 7;
    core_axi_cutoff = 1000000;
    ext_enable_edge = core_edge1 + 2 - 17;
    axi_reset_on = 1;
    axi_edge1 = 1000000;
    for (int i = 1; i <= 16; i++) begin
      step();
      if (i == 12)
        checks_armed = 1;
    end
    axi_rst_n = 1'b1;
    axi_reset_on = 0;
    core_reset_release();
    axi_release_edge = cycle + 1;
    axi_irq_edge = third_axi_edge();
    steps(12);
  endtask

  task automatic start_block();
    logic [31:0] data;
    logic [1:0] response;
    reset_block();
    phase = "registers after reset";
    reg_read(ID, data, response);
    if (response != OKAY || data[31:8] != 24'h4E4E44 || data[7:4] != 0 || data[3:0] < 3 || data[3:0] > 5)
      fail($sformatf("ID is %h", data));
    hidden = int'(data[3:0]);
    $display("build HIDDEN = %0d", hidden);
    read_check(CTRL, 0);
    read_check(STATUS, 0);
    read_check(CAUSE, 0);
    read_check(IRQ_ENABLE, 0);
    read_check(COMMAND, 0);
    read_check(SECTORS, 0);
    read_check(PASSES, 0);
  endtask

  task automatic enable_ext();
    write_okay(CTRL, 1);
  endtask

  // WORKLOAD
  // Eight passes over sectors X and Y in the order of a decoder's global
  // iterations, with each frame sent while the pass before its own runs.
  task automatic run_workload();
    int numbers [6];
    int order_sector [8] = '{0, 1, 0, 1, 0, 1, 0, 1};
    longint first_weight;
    longint largest_first = 0;
    longint largest_span = 0;
    longint total;
    longint weight_reads_before;

    phase = "workload setup";
    cycle_limit = 60000;
    load_sectors("workload_samples.hex", 2, 0);
    load_frames_file($sformatf("workload_ext_h%0d.hex", hidden), 6, 0);
    $readmemh(case_file($sformatf("workload_llr_h%0d.hex", hidden)), file_llr, 0, 8 * FRAME_BEATS - 1);
    load_weight_file("workload_weights.hex", 2, numbers);
    enable_ext();
    write_okay(IRQ_ENABLE, 6'b000001);
    steps(20);
    weight_reads_before = weight_reads;
    weight_reads_are_loads = 1;
    first_weight_read = -1;

    phase = "workload";
    fork
      begin
        send_sector(0);
        send_sector(1);
      end
      begin
        // Passes go into the queue as soon as STATUS shows room.
        for (int p = 0; p < 8; p++) begin
          logic [31:0] data;
          logic [1:0] response;
          do begin
            reg_read(STATUS, data, response);
            if (data[5:4] >= 2)
              axi_step();
          end while (data[5:4] >= 2);
          queue_pass(order_sector[p], numbers[order_sector[p]], p < 2, p >= 6, p);
        end
      end
      begin
        // The frame of pass p + 1 goes out once pass p has started.
        for (int p = 1; p < 7; p++) begin
          while (passes_started < p)
            step();
          decoder_frames.push_back(p - 1);
        end
      end
    join
    wait_passes(8, 40000);
    steps(40);

    // FIGURES
    first_weight = pass_weight_read[0];
    for (int p = 0; p < 8; p++) begin
      longint first_llr = pass_first_llr[p] - pass_buffer_read[p];
      longint span = pass_last_llr[p] - pass_first_llr[p] + 1;
      if (first_llr > largest_first)
        largest_first = first_llr;
      if (span > largest_span)
        largest_span = span;
    end
    total = pass_last_llr[7] - first_weight + 1;
    for (int p = 0; p < 8; p++)
      $display("pass %0d: weight read %0d, buffer read %0d, LLRs %0d to %0d", p, pass_weight_read[p],
               pass_buffer_read[p], pass_first_llr[p], pass_last_llr[p]);
    $display("FIGURE first_llr_cycles %0d", largest_first);
    $display("FIGURE pass_cycles %0d", largest_span);
    $display("FIGURE cycles %0d", total);
    if (largest_first > FIRST_LLR_LIMIT)
      fail($sformatf("first_llr_cycles %0d above %0d", largest_first, FIRST_LLR_LIMIT));
    if (largest_span > POSITIONS)
      fail($sformatf("pass_cycles %0d above %0d", largest_span, POSITIONS));
    if (36864.0 / real'(total) < 0.99)
      fail($sformatf("sustained rate %f below 0.99", 36864.0 / real'(total)));
    if (weight_reads - weight_reads_before != 32)
      fail($sformatf("%0d weight store reads for eight passes, expected 32", weight_reads - weight_reads_before));
    weight_reads_are_loads = 0;

    phase = "workload end";
    check_status("after the workload");
    read_check(PASSES, 8);
    read_check(SECTORS, 0);
    check_cause("after the workload");
    if (!irq)
      fail("irq low with PASS_DONE set and enabled");
    clear_cause(7'h7F);
    steps(IRQ_SETTLE + 4);
    if (irq)
      fail("irq high after CAUSE was cleared");
  endtask

  // ARITHMETIC
  // Passes over the vectors that put every rounding, saturation and edge case at its limit.
  task automatic run_arith();
    int numbers [6];
    int frame = 0;
    int next_capture;

    phase = "arith setup";
    cycle_limit = 60000;
    cross_check_model = 1;
    load_sectors("arith_samples.hex", 3, 0);
    load_frames_file("arith_ext.hex", 3, 0);
    $readmemh(case_file($sformatf("arith_llr_h%0d.hex", hidden)), file_llr, 0, 6 * FRAME_BEATS - 1);
    $readmemh(case_file("arith_passes.hex"), load_passes);
    load_weight_file("arith_weights.hex", 6, numbers);
    enable_ext();
    write_okay(IRQ_ENABLE, 6'b000011);

    phase = "arith";
    send_sector(int'(load_passes[0][11:8]));
    for (int p = 0; p < 6; p++) begin
      int slot = (slot_state[0] == FULL && slot_sector[0] == int'(load_passes[p][11:8])) ? 0 : 1;
      if (!load_passes[p][4]) begin
        decoder_frames.push_back(frame);
        frame++;
      end
      queue_pass(slot, int'(load_passes[p][3:0]), load_passes[p][4], 1, p);
      // The next sector is captured into the other slot while this pass runs.
      if (p < 5) begin
        wait_llr(1);
        send_sector(int'(load_passes[p + 1][11:8]));
      end
      wait_passes(p + 1);
    end
    steps(20);
    check_status("after the arithmetic passes");
    read_check(PASSES, 6);

    layer_one_sum_bits();
  endtask

  // LAYER-ONE SUM BITS
  // Each hidden channel reads one tap of A or B at unit weight, with no bias,
  // and layer two adds the channels at unit weight with alternating signs and
  // no shift. Samples from 0 to 7 keep every sum and every LLR well inside the
  // rails, so a change in any low bit of a channel's layer-one sum moves the
  // LLR. Shifts 0 and 1 keep bit 1 of the sum above the rounding.
  localparam int SUM_BITS_SECTOR = 3;
  localparam int SUM_BITS_SETS [2] = '{14, 15};

  function automatic weight_set_t sum_bits_weights(int shift);
    weight_set_t set = '0;
    int channel_input [5] = '{0, 1, 0, 1, 0};
    int channel_tap [5] = '{0, 0, -1, -1, 1};
    for (int k = 0; k < 5; k++) begin
      set[6 * ((3 * k + channel_input[k]) * 7 + channel_tap[k] + 3) +: 6] = 6'd1;
      set[630 + 6 * (3 * k + 1) +: 6] = k % 2 == 0 ? 6'd1 : 6'h3F;
    end
    set[792 +: 4] = 4'(shift);
    return set;
  endfunction

  function automatic void small_sector(int sector);
    for (int i = 0; i < SECTOR_BEATS; i++)
      sector_store[sector * SECTOR_BEATS + i] = {6'(next_random() % 8), 6'(next_random() % 8),
                                                6'(next_random() % 8), 6'(next_random() % 8)};
  endfunction

  // A hidden value or an LLR within two steps of a rail would hide a change of the sum.
  function automatic void check_sum_bits_case(int sector, int shift);
    compute_expected(sector, -1, 1, sum_bits_weights(shift));
    for (int k = 0; k < hidden; k++)
      for (int n = 0; n < POSITIONS; n++)
        if (model_hidden_value[k][n] > 29) begin
          fail($sformatf("shift %0d: hidden value %0d of channel %0d at position %0d", shift,
                         model_hidden_value[k][n], k, n));
          return;
        end
    for (int n = 0; n < POSITIONS; n++)
      if (model_plain[n] > 29 || model_plain[n] < -30) begin
        fail($sformatf("shift %0d: LLR %0d at position %0d", shift, model_plain[n], n));
        return;
      end
  endfunction

  task automatic layer_one_sum_bits();
    int slot;
    phase = "layer-one sums with shifts 0 and 1";
    cycle_limit = cycle + 40000;
    random_state = 32'h5EED_0003;
    small_sector(SUM_BITS_SECTOR);
    for (int i = 0; i < 2; i++) begin
      check_sum_bits_case(SUM_BITS_SECTOR, i);
      write_set(SUM_BITS_SETS[i], sum_bits_weights(i));
    end
    send_sector(SUM_BITS_SECTOR);
    slot = slot_sector[0] == SUM_BITS_SECTOR ? 0 : 1;
    queue_pass(slot, SUM_BITS_SETS[0], 1, 0);
    queue_pass(slot, SUM_BITS_SETS[1], 1, 1);
    wait_idle();
    check_status("after the layer-one sum passes");
    read_check(PASSES, 8);
  endtask

  // RANDOM
  // Random weights, samples and extrinsics against the bench model, with gaps
  // on every port and random response readiness on the AXI side.
  task automatic run_random();
    int set_numbers [2];
    int frame = 0;
    localparam int PASS_COUNT = 5;

    phase = "random setup";
    cycle_limit = 60000;
    random_state = 32'h9E37_79B9 ^ seed;
    void'(next_random());
    fe_gaps = 1;
    ext_gaps = 1;
    ready_random = 1;
    for (int s = 0; s < 2; s++) begin
      set_numbers[s] = random_range(0, 7) + 8 * s;
      write_set(set_numbers[s], random_weights(random_range(6, 16)));
    end
    for (int s = 0; s < 3; s++)
      random_sector(s);
    for (int f = 0; f < PASS_COUNT; f++)
      random_frame(f);
    enable_ext();
    write_okay(IRQ_ENABLE, 7'(next_random()));

    phase = "random";
    send_sector(0);
    send_sector(1);
    // Slots 0 and 1 twice each, the last two passes releasing their slot,
    // then slot 0 again with a sector captured during the fourth pass.
    for (int p = 0; p < PASS_COUNT; p++) begin
      bit first = (p == 0) || (next_random() % 3 == 0);
      logic [31:0] data;
      logic [1:0] response;
      while (passes_started + 2 <= p)
        step();
      if (!first) begin
        decoder_frames.push_back(frame);
        frame++;
      end
      queue_pass(p % 2, set_numbers[random_range(0, 1)], first, p >= 2);
      repeat (random_range(1, 4)) begin
        reg_read(12'(4 * random_range(0, 7)), data, response);
        if (response != OKAY)
          fail("register read answered SLVERR");
      end
      if (next_random() % 2 == 0)
        clear_cause(7'(next_random()));
      if (p == 3) begin
        wait_passes(3);
        send_sector(2);
      end
    end
    wait_idle();
    fe_gaps = 0;
    ext_gaps = 0;
    ready_random = 0;
    check_status("after the random passes");
    read_check(PASSES, PASS_COUNT);
  endtask

  // AXI TRAFFIC
  // Keeps a write and a read presented at every cycle, for the reset runs.
  bit       traffic_on = 0;
  int       traffic_set = 12;
  int       traffic_word = 0;
  request_t traffic_writes [$];
  int       traffic_reads [$];

  task automatic axi_traffic();
    while (traffic_on) begin
      if (write_requests.size() == 0) begin
        request_t request;
        request.address = WEIGHTS | 12'((4 * traffic_set + traffic_word / 8) << 5) | 12'((traffic_word % 8) << 2);
        request.data = next_random();
        request.strobe = 4'hF;
        request.id = post_write(request.address, request.data);
        traffic_writes.push_back(request);
        traffic_word = (traffic_word + 1) % 32;
      end
      if (read_requests.size() == 0)
        traffic_reads.push_back(post_read(ID));
      step();
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1;
    fork
      axi_traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    step();
    foreach (traffic_writes[i])
      wait_done(int'(traffic_writes[i].id));
    foreach (traffic_reads[i])
      wait_done(traffic_reads[i]);
  endtask

  // Every traffic write left its word as its answer says: OKAY written, SLVERR
  // untouched, and a write dropped by an AXI reset either way.
  task automatic check_traffic();
    logic [31:0] data;
    logic [1:0] response;
    int dropped = 0;
    int refused = 0;
    for (int i = 0; i < traffic_writes.size(); i++) begin
      request_t request = traffic_writes[i];
      int row = int'(request.address[10:5]);
      int word = int'(request.address[4:2]);
      bit later = 0;
      for (int j = i + 1; j < traffic_writes.size(); j++)
        if (traffic_writes[j].address == request.address && !dropped_flag[traffic_writes[j].id])
          later = 1;
      if (done_resp[request.id] == SLVERR && !dropped_flag[request.id])
        refused++;
      if (dropped_flag[request.id] && !later) begin
        dropped++;
        reg_read(request.address, data, response);
        if (data !== store_rows[row][32 * word +: 32] && data !== request.data)
          fail($sformatf("weight word %h is %h after a dropped write of %h (before %h)", request.address,
                         data, request.data, store_rows[row][32 * word +: 32]));
        store_rows[row][32 * word +: 32] = data;
      end
    end
    foreach (traffic_reads[i])
      if (!dropped_flag[traffic_reads[i]] && done_resp[traffic_reads[i]] == OKAY
          && done_data[traffic_reads[i]] !== {24'h4E4E44, 4'h0, 4'(hidden)})
        fail($sformatf("ID read during traffic gave %h", done_data[traffic_reads[i]]));
    for (int word = 0; word < 32; word++)
      read_check(WEIGHTS | 12'((4 * traffic_set + word / 8) << 5) | 12'((word % 8) << 2),
                 store_rows[4 * traffic_set + word / 8][32 * (word % 8) +: 32]);
    $display("%s: %0d traffic writes, %0d answered SLVERR, %0d dropped", phase, traffic_writes.size(),
             refused, dropped);
    traffic_writes.delete();
    traffic_reads.delete();
  endtask

  // COMMON SETUP
  weight_set_t base_set;

  task automatic setup_random_data(int unsigned key);
    random_state = key;
    void'(next_random());
    base_set = random_weights(12);
    write_set(3, base_set);
    write_set(12, random_weights(8));
    write_set(13, random_weights(8));
    for (int s = 0; s < 6; s++)
      random_sector(s);
    for (int f = 0; f < 8; f++)
      random_frame(f);
  endtask

  task automatic wait_until_beats(int count, int limit = 5000);
    longint deadline = cycle + limit;
    while (frame_beats_taken < count) begin
      step();
      if (cycle > deadline) begin
        fail($sformatf("extrinsic beat %0d never taken", count));
        return;
      end
    end
  endtask

  // CORE RESET
  // A core reset at beat 100 of a frame and near LLR 1,000 of a pass, with
  // valid held on every port, once on an axi_clk edge and once between.
  task automatic run_core_reset();
    phase = "core reset setup";
    cycle_limit = 40000;
    setup_random_data(32'hC0DE_0001);

    for (int round = 0; round < 2; round++) begin
      bit aligned = round == 0;
      logic [31:0] data;
      logic [1:0] response;
      phase = aligned ? string'("core reset on an axi_clk edge") : string'("core reset between axi_clk edges");
      enable_ext();
      write_okay(IRQ_ENABLE, 6'h3F);
      decoder_frames.push_back(2 * round);
      send_sector(0);
      queue_pass(0, 3, 0, 0);
      wait_llr(400);
      fork
        send_sector(1);
      join_none
      wait_llr(898);
      decoder_frames.push_back(2 * round + 1);
      start_traffic();
      wait_until_beats(100);
      while (axi_edge(cycle + 1) != aligned)
        step();
      if (llr_index < 990 || llr_index > 1010 || frame_beats_taken < 100 || frame_beats_taken > 102)
        fail($sformatf("reset placed at LLR %0d and beat %0d", llr_index, frame_beats_taken));
      core_reset_assert();
      steps(6);
      fe_stop = 1;
      steps(aligned ? 4 : 5);
      fe_stop = 0;

      // First cycle after the reset: a sector start, with the held AXI
      // transfers and extrinsic beat still valid.
      core_reset_release();
      fe_mirror_off = 1;
      cause_uncertain[SECTOR_FULL] = 1;
      fork
        send_sector(2);
      join_none
      steps(40);
      stop_traffic();

      phase = {"state after ", phase};
      read_check(CTRL, 0);
      read_check(IRQ_ENABLE, 0);
      read_check(SECTORS, 0);
      read_check(PASSES, 0);
      read_check(CAUSE, 0, 32'hFFFF_FFFD);
      reg_read(STATUS, data, response);
      if (response != OKAY || data[31:2] != 0 || data[1:0] > CAPTURING)
        fail($sformatf("STATUS after the reset is %h", data));
      if (ext_ready)
        fail("ext_ready high before EXT_ENABLE");
      while (fe_valid || fe_sector_start)
        step();
      steps(4);
      fe_mirror_off = 0;
      reg_read(STATUS, data, response);
      if (data[1:0] == FULL) begin
        slot_state[0] = FULL;
        slot_sector[0] = 2;
        cause_pred[SECTOR_FULL] = 1;
        note("sector started in the first cycle after rst_n rose was captured");
      end else begin
        if (data[1:0] != FREE)
          fail($sformatf("slot 0 is in state %0d after a sector sent from the first cycle", data[1:0]));
        note("sector started in the first cycle after rst_n rose was ignored");
        send_sector(2);
      end
      cause_uncertain[SECTOR_FULL] = 0;
      check_status("before EXT_ENABLE");

      // The decoder restarts the interrupted frame from its beat 0.
      enable_ext();
      wait_frames(1);
      queue_pass(0, 3, 0, 1);
      check_traffic();
      wait_idle();
      read_check(PASSES, 1);
      write_okay(CTRL, 0);
    end
  endtask

  // AXI RESET
  // An AXI reset in the middle of a pass, capture and frame, with valid held
  // on every port. The core carries on.
  task automatic run_axi_reset();
    int done_before;
    phase = "AXI reset setup";
    cycle_limit = 40000;
    setup_random_data(32'hC0DE_0002);
    enable_ext();
    write_okay(IRQ_ENABLE, 6'h3F);

    for (int round = 0; round < 2; round++) begin
      bit aligned = round == 0;
      phase = aligned ? string'("AXI reset on an axi_clk edge") : string'("AXI reset between axi_clk edges");
      decoder_frames.push_back(2 * round);
      send_sector(0);
      queue_pass(0, 3, 0, 1);
      wait_llr(400);
      fork
        send_sector(1);
      join_none
      wait_llr(898);
      decoder_frames.push_back(2 * round + 1);
      start_traffic();
      wait_until_beats(100);
      while (axi_edge(cycle + 1) != aligned)
        step();
      axi_reset_assert();
      steps(8);
      fe_stop = 1;
      steps(aligned ? 4 : 5);
      fe_stop = 0;

      // First cycle after the reset: a sector start that aborts the one in
      // slot 1, with the held AXI transfers and extrinsic beats.
      axi_reset_release();
      fork
        send_sector(2);
      join_none
      steps(40);
      stop_traffic();

      phase = {"state after ", phase};
      read_check(CTRL, 1);
      read_check(IRQ_ENABLE, 6'h3F);
      read_check(SECTORS, {16'(sectors_aborted), 16'(sectors_dropped)});
      check_cause("after the AXI reset");
      check_traffic();
      wait_passes(2 * round + 1);
      wait_slot_full(1);
      wait_frames(1);
      queue_pass(1, 3, 0, 1);
      wait_idle();
      check_status("after the AXI reset round");
      read_check(PASSES, 2 * round + 2);
    end

    // The master drops its valids with the reset, in the cycle after the
    // slave raised its ready. Neither transfer was handed over, so neither
    // may answer or act.
    for (int kind = 0; kind < 2; kind++) begin
      int id;
      longint deadline;
      phase = kind == 0 ? string'("AXI reset with a read withdrawn under arready")
                        : string'("AXI reset with a write withdrawn under awready");
      steps(20);
      id = kind == 0 ? post_read(ID) : post_write(IRQ_ENABLE, 32'h0);
      deadline = cycle + 40;
      while ((kind == 0 ? s_axi_arready : s_axi_awready) !== 1'b1 && cycle < deadline)
        step();
      if (cycle >= deadline) begin
        fail("the slave never raised its ready");
      end else begin
        axi_reset_assert();
        valids_withdrawn = 1;
        s_axi_arvalid = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        steps(12);
        axi_reset_release();
        valids_withdrawn = 0;
        steps(20);
      end
      wait_done(id, 100);
      if (!dropped_flag[id])
        fail("a transfer withdrawn with the reset was taken");
      read_check(IRQ_ENABLE, 6'h3F);
    end
    check_status("after the withdrawn transfers");

    responses_across_axi_reset();
  endtask

  // RESPONSES ACROSS AN AXI RESET
  // A write response, a read response, and a write response with irq high
  // are held with bready and rready low when axi_rst_n falls, once before
  // and once after the clk edge between two axi_clk edges. The master keeps
  // its valids low and raises both readies after edge 1, which AXI allows
  // during a reset. The monitors judge the valids and irq in every cycle.
  localparam int HELD_WRITE = 0;
  localparam int HELD_READ = 1;
  localparam int HELD_IRQ = 2;

  task automatic responses_across_axi_reset();
    string held_names [3] = '{"write response", "read response", "write response and irq"};
    for (int late = 0; late < 2; late++)
      for (int held = 0; held < 3; held++) begin
        int id;
        longint deadline;
        bit response_up;
        phase = $sformatf("AXI reset in the %s half of an axi_clk cycle with a %s held",
                          late ? string'("second") : string'("first"), held_names[held]);

        // Cause and enable
        if (held == HELD_WRITE)
          clear_cause(7'h7F);
        if (held != HELD_READ)
          write_okay(IRQ_ENABLE, 0);
        if (held == HELD_IRQ)
          send_sector(3 + late);

        // Response held
        responses_held = 1;
        id = held == HELD_READ ? post_read(ID) : post_write(IRQ_ENABLE, 32'h3);
        deadline = cycle + RESPONSE_LIMIT + 8;
        do begin
          step();
          response_up = (held == HELD_READ ? s_axi_rvalid : s_axi_bvalid) === 1'b1;
        end while (!response_up && cycle < deadline);
        if (!response_up) begin
          fail("no response to hold");
          responses_held = 0;
          wait_done(id, 200);
          continue;
        end

        // The engine drops a write whose response is lost, so its effect is
        // entered here. A write whose response is offered has been carried out.
        if (held != HELD_READ) begin
          irq_enable_pred = 7'h3;
          irq_changed();
        end
        steps(IRQ_SETTLE);
        if (held == HELD_IRQ && irq !== 1'b1)
          fail($sformatf("irq low with CAUSE %b and IRQ_ENABLE 3 before the reset", cause_pred));

        // Reset with the readies high
        while (axi_edge(cycle) == late)
          step();
        if ((held == HELD_READ ? s_axi_rvalid : s_axi_bvalid) !== 1'b1)
          fail("the held response fell before the reset");
        axi_reset_assert();
        responses_held = 0;
        steps(16);
        axi_reset_release();
        while (cycle < axi_irq_edge)
          step();
        if (held == HELD_IRQ && irq !== 1'b1)
          fail("irq not high again at the third axi_clk edge after the release");
        steps(20);

        // Outcome
        wait_done(id, 100);
        if (!dropped_flag[id])
          fail($sformatf("the %s held at the reset was handed over", held == HELD_READ
                         ? string'("read response") : string'("write response")));
        if (held != HELD_READ)
          read_check(IRQ_ENABLE, 3);
      end
    check_status("after the held responses");
  endtask

  // PASS TRIGGER
  // A queued pass whose frame lacks only its last beat starts when the
  // decoder sends that beat, which places its weight load to the cycle.
  int load_delay = 0;     // last extrinsic beat taken to the first weight store read of the pass
  int store_delay = 0;    // AXI weight read taken to its weight store read
  int post_delay = 0;     // read posted to read taken

  task automatic arm_trigger(int sector, int frame, bit check_data = 1);
    enable_ext();
    decoder_hold_beat = FRAME_BEATS - 1;
    decoder_frames.push_back(frame);
    send_sector(sector);
    queue_pass(0, 3, 0, 0, -1, check_data);
    wait_until_beats(FRAME_BEATS - 1);
    steps(6);
  endtask

  task automatic fire_trigger();
    decoder_hold_beat = -1;
  endtask

  // A word of set 13 that no pass uses, different for each offset.
  function automatic logic [11:0] probe_address(int offset);
    return WEIGHTS | 12'((4 * 13 + (offset + 8) % 4) << 5) | 12'(((offset + 8) % 8) << 2);
  endfunction

  function automatic logic [31:0] probe_value(int offset);
    return store_rows[4 * 13 + (offset + 8) % 4][32 * ((offset + 8) % 8) +: 32];
  endfunction

  task automatic calibrate_trigger();
    int id;
    longint posted;
    longint reads_before;
    longint taken_at;
    logic [31:0] data;
    logic [1:0] response;

    phase = "trigger calibration";
    reads_before = weight_reads;
    posted = cycle;
    id = post_read(probe_address(0));
    while (weight_reads == reads_before)
      step();
    taken_at = cycle;
    wait_done(id);
    store_delay = int'(taken_at - done_accept[id]);
    post_delay = int'(done_accept[id] - posted);

    arm_trigger(0, 0);
    reads_before = weight_reads;
    fire_trigger();
    while (weight_reads == reads_before)
      step();
    load_delay = int'(cycle - ext_take_edge);
    $display("trigger: weight load %0d cycles after the last beat, AXI read at the store %0d cycles after it is taken",
             load_delay, store_delay);
    $display("trigger: AXI read taken %0d cycles after it is posted", post_delay);
    steps(20);
    core_reset(1);
    steps(10);
  endtask

  // Starts a pass so that an AXI access posted now or later reaches the
  // weight store offset cycles after the first row of the weight load.
  localparam int PROBE_READ = 0;
  localparam int PROBE_WRITE = 1;
  localparam int PROBE_COMMAND = 2;
  localparam int PROBE_STATUS = 3;
  localparam int PROBE_OWN_SET = 4;
  localparam int PROBE_WRITE_PAIR = 5;

  int paired_id = -1;   // the second write of a PROBE_WRITE_PAIR

  // Word 0 of the first row of set 3, the set of the triggered pass.
  localparam logic [11:0] OWN_SET_WORD = WEIGHTS | 12'((4 * 3) << 5);

  // The weight load is the first four store reads on consecutive edges.
  function automatic longint load_start();
    for (int i = 0; i + 3 < weight_read_edges.size(); i++)
      if (weight_read_edges[i + 3] == weight_read_edges[i] + 3)
        return weight_read_edges[i];
    return -1;
  endfunction

  task automatic post_into_load(int offset, int kind, output int id);
    int advance = offset + load_delay + 1 - store_delay - post_delay;
    if (advance >= 0) begin
      fire_trigger();
      steps(advance);
    end
    case (kind)
      PROBE_READ: id = post_read(probe_address(offset));
      PROBE_WRITE: id = post_write(probe_address(offset), next_random());
      PROBE_COMMAND: id = post_write(COMMAND, 32'h0000_0130);
      PROBE_OWN_SET: id = post_write(OWN_SET_WORD, ~store_rows[4 * 3][31:0]);
      PROBE_WRITE_PAIR: begin
        id = post_write(probe_address(offset), ~probe_value(offset));
        paired_id = post_write(probe_address(offset + 1), ~probe_value(offset) ^ 32'h5A5A_0F0F, 4'b0101);
      end
      default: id = post_read(STATUS);
    endcase
    if (advance < 0) begin
      steps(-advance);
      fire_trigger();
    end
  endtask

  // RESETS AGAINST WAITING TRANSFERS
  // A weight store read, a weight store write and a command write are held
  // behind a weight load when one of the resets arrives.
  task automatic run_reset_waiting();
    string kinds [3] = '{"weight read", "weight write", "command write"};
    phase = "waiting transfers setup";
    cycle_limit = 90000;
    setup_random_data(32'hC0DE_0003);
    calibrate_trigger();

    for (int core = 1; core >= 0; core--)
      for (int kind = 0; kind < 3; kind++)
        for (int delay = 0; delay < 4; delay += 3) begin
          int id;
          logic [31:0] data;
          logic [1:0] response;
          logic [31:0] word_before;
          phase = $sformatf("%s reset with a %s waiting (reset %0d cycles after it is taken)",
                            core ? string'("core") : string'("AXI"), kinds[kind], delay);
          arm_trigger(0, kind);
          word_before = probe_value(1);
          post_into_load(1, kind, id);
          while (!(write_pending || read_pending))
            step();
          steps(delay);
          if (core) begin
            core_reset(cycle[0]);
            wait_done(id, 400);
          end else begin
            axi_reset_assert();
            steps(12);
            axi_reset_release();
            steps(20);
            wait_done(id, 400);
          end
          steps(10);
          response = done_resp[id];
          if (dropped_flag[id])
            note("transfer dropped without a response");
          else
            note($sformatf("transfer answered %s", response == OKAY ? string'("OKAY") : string'("SLVERR")));

          // Outcome
          if (kind == 0 && !dropped_flag[id] && response == OKAY && done_data[id] !== probe_value(1))
            fail($sformatf("weight read during the load gave %h, expected %h", done_data[id], probe_value(1)));
          if (kind == 1) begin
            reg_read(probe_address(1), data, response);
            if (dropped_flag[id]) begin
              if (data !== word_before && data !== pending_write_data)
                fail($sformatf("weight word is %h after a dropped write of %h", data, pending_write_data));
              store_rows[4 * 13 + 1][32 +: 32] = data;
            end else if (data !== probe_value(1))
              fail($sformatf("weight word is %h after a write answered %0d, expected %h", data, done_resp[id],
                             probe_value(1)));
          end
          if (kind == 2 && !core) begin
            reg_read(STATUS, data, response);
            if (data[5:4] > 1)
              fail($sformatf("queue depth %0d after one command write", data[5:4]));
          end

          // Clean start for the next case
          core_reset(cycle[0]);
          steps(10);
          check_status("after the case");
        end

    reset_across_pass_start();
  endtask

  // CORE RESET ACROSS A PASS START
  // A pass queued behind a running one starts a fixed number of cycles after
  // the running pass's last LLR, which places its weight load to the cycle.
  // The core is cleared at edge 7 of a core reset, and the reset is placed
  // so that this edge falls from three cycles before the load's first store
  // read to three after it. Offset 0 holds the core in reset in the one cycle
  // between the pass start and its load grant. The running pass ends between
  // edges 1 and 6 of the reset, except for the earliest offsets, where edge 7
  // cuts its last LLRs. Nothing of the stopped passes may follow the reset,
  // and the next pass loads its own set.
  localparam int ACROSS_FIRST = -3;
  localparam int ACROSS_LAST = 3;

  // Starts pass A on slot 0 with pass B queued behind it on slot 1, and
  // returns the edge of pass A's last LLR.
  task automatic start_pass_pair(output longint last_edge);
    send_sector(0);
    send_sector(1);
    queue_pass(0, 3, 1, 1);
    queue_pass(1, 12, 1, 1);
    wait_llr(POSITIONS - 200);
    last_edge = cycle + POSITIONS - 1 - llr_index;
  endtask

  task automatic reset_across_pass_start();
    int start_delay;
    longint last_edge;
    longint load_first;
    longint reset_edge;
    longint reads_before;
    longint passes_before;
    int stopped_before = 0;
    int stopped_after = 0;

    phase = "core reset across a pass start, calibration";
    cycle_limit = cycle + 200000;
    weight_read_edges.delete();
    record_weight_reads = 1;
    start_pass_pair(last_edge);
    wait_passes(passes_done + 2);
    record_weight_reads = 0;
    load_first = -1;
    foreach (weight_read_edges[i])
      if (load_first < 0 && weight_read_edges[i] > last_edge)
        load_first = weight_read_edges[i];
    start_delay = int'(load_first - last_edge);
    $display("%s: pass B's first weight read %0d cycles after pass A's last LLR", phase, start_delay);
    if (load_first < 0) begin
      fail("no weight load of the queued pass seen after the running pass's last LLR");
      return;
    end
    read_check(PASSES, 2);

    for (int offset = ACROSS_FIRST; offset <= ACROSS_LAST; offset++) begin
      phase = $sformatf("core reset clearing the core %0d cycles from a pass's first weight read", offset);
      core_reset(1);
      steps(10);
      weight_read_edges.delete();
      record_weight_reads = 1;
      passes_before = passes_done;
      start_pass_pair(last_edge);
      while (cycle < last_edge + start_delay + offset - 7)
        step();
      core_reset_assert();
      reset_edge = core_clear_edge;
      // The core runs until edge 7, so a pass whose last LLR comes before it
      // ends whole, and the reset then clears what its end set.
      if (last_edge < reset_edge)
        pass_aborting = 0;
      steps(10);
      core_reset_release();
      cause_pred = '0;
      irq_changed();
      steps(10);
      record_weight_reads = 0;
      load_first = -1;
      foreach (weight_read_edges[i])
        if (load_first < 0 && weight_read_edges[i] > last_edge)
          load_first = weight_read_edges[i];
      if (passes_done - passes_before != (last_edge < reset_edge ? 1 : 0))
        fail($sformatf("%0d passes ended before the reset", passes_done - passes_before));
      if (load_first >= 0 && load_first <= reset_edge)
        stopped_after++;
      else
        stopped_before++;

      // After the reset
      check_status("after the reset");
      read_check(PASSES, 0);
      read_check(CAUSE, 0);
      read_check(SECTORS, 0);
      steps(300);
      check_status("300 cycles after the reset");

      reads_before = weight_reads;
      send_sector(2);
      queue_pass(0, 13, 1, 1);
      wait_idle();
      read_check(PASSES, 1);
      if (weight_reads - reads_before != 4)
        fail($sformatf("%0d weight store reads for one pass after the reset, expected 4",
                       weight_reads - reads_before));
    end
    if (!stopped_before || !stopped_after)
      fail("the resets did not land both before and after the queued pass's weight load began");
  endtask

  // COLLISIONS
  task automatic run_collisions();
    weight_set_t other_set;
    int ids [2];
    logic [31:0] data;
    logic [1:0] response;

    phase = "collisions setup";
    cycle_limit = 60000;
    setup_random_data(32'hC0DE_0004);
    other_set = random_weights(10);
    write_set(6, other_set);
    write_okay(IRQ_ENABLE, 6'h3F);

    phase = "register access";
    for (int i = 0; i < 3; i++) begin
      logic [11:0] address = i == 0 ? 12'h020 : i == 1 ? 12'h400 : 12'h7FC;
      logic [1:0] write_response;
      read_check(address, 0, '1, SLVERR);
      reg_write(address, 32'hFFFF_FFFF, write_response);
      if (write_response != SLVERR)
        fail($sformatf("write to unmapped %h answered %0d", address, write_response));
    end
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address = i == 0 ? ID : i == 1 ? STATUS : i == 2 ? SECTORS : PASSES;
      write_okay(address, 32'hFFFF_FFFF);
    end
    read_check(ID, {24'h4E4E44, 4'h0, 4'(hidden)});
    read_check(STATUS, 0);
    read_check(SECTORS, 0);
    read_check(PASSES, 0);
    write_okay(CTRL, 32'hFFFF_FFFF, 4'b1110);
    read_check(CTRL, 0);
    write_okay(CTRL, 32'hFFFF_FFFF);
    read_check(CTRL, 1);
    write_okay(CTRL, 0);
    write_okay(IRQ_ENABLE, 32'hFFFF_FF80);
    read_check(IRQ_ENABLE, 0);
    write_okay(IRQ_ENABLE, 32'hFFFF_FFFF);
    read_check(IRQ_ENABLE, 32'h7F);
    write_okay(WEIGHTS | 12'((4 * 12) << 5) | 12'h4, 32'hA5A5_A5A5, 4'b0101);
    read_check(WEIGHTS | 12'((4 * 12) << 5) | 12'h4, store_rows[4 * 12][63:32]);
    write_okay(12'hFFC, 32'h0BAD_F00D);
    write_okay(12'hFE0, 32'h1234_5678);
    read_check(12'hFFC, 32'h0BAD_F00D);
    read_check(12'hFE0, 32'h1234_5678);

    // Reads leave the store as it was, after a write to another word of
    // their own row and of another row.
    write_okay(12'hFD8, 32'h0F1E_2D3C);
    write_okay(12'hFAC, 32'h4B5A_6978);
    write_okay(12'hFC4, 32'hC3D2_E1F0);
    write_okay(12'hFC4, 32'h8796_A5B4, 4'b0110);
    read_check(12'hFD8, 32'h0F1E_2D3C);
    read_check(12'hFAC, 32'h4B5A_6978);
    read_check(12'hFFC, 32'h0BAD_F00D);
    read_check(12'hFD8, 32'h0F1E_2D3C);
    read_check(12'hFAC, 32'h4B5A_6978);
    read_check(12'hFFC, 32'h0BAD_F00D);
    read_check(12'hFC4, 32'hC396_A5F0);

    // Write and read valid in the same cycle
    ids[0] = post_write(IRQ_ENABLE, 32'h15);
    ids[1] = post_read(IRQ_ENABLE);
    wait_done(ids[0]);
    wait_done(ids[1]);
    if (done_accept[ids[1]] <= done_accept[ids[0]])
      fail("a read valid with a write was taken first");
    if (done_data[ids[1]] !== 32'h15)
      fail($sformatf("read behind a write to IRQ_ENABLE gave %h", done_data[ids[1]]));
    write_okay(IRQ_ENABLE, 6'h3F);

    phase = "sector start with no FREE slot";
    send_sector(0);
    send_sector(1);
    send_sector(2, 1000);
    fe_idle(10);
    check_status("after a dropped sector");
    read_check(SECTORS, 32'h0000_0001);
    check_cause("after a dropped sector");

    phase = "weight writes while passes run and wait";
    queue_pass(0, 3, 1, 1);
    wait_llr(100);
    queue_pass(1, 6, 1, 0);
    // Own set of the running pass: no conflict, effect at the next load.
    write_okay(WEIGHTS | 12'((4 * 3 + 2) << 5), 32'h1357_9BDF);
    check_cause("after a write to the running pass's set");
    // Set of the queued pass: conflict, and the pass loads the new word.
    write_okay(WEIGHTS | 12'((4 * 6 + 1) << 5) | 12'h8, 32'h2468_ACE0);
    check_cause("after a write to a queued set");
    if (!cause_pred[WEIGHT_CONFLICT])
      fail("bench did not expect WEIGHT_CONFLICT");
    clear_cause(7'h7F);

    // COMMAND acts whatever the byte strobes.
    phase = "command for a FREE slot";
    wait_passes(1);
    queue_pass(0, 3, 1, 1);
    queue_pass(1, 6, 1, 1, -1, 1, 4'b0000);
    wait_passes(2);
    steps(300);
    check_status("with the head waiting on a FREE slot");

    phase = "queue full";
    reg_write(COMMAND, 32'h0000_0101, response);
    if (response != SLVERR)
      fail($sformatf("COMMAND with the queue full answered %0d", response));
    check_status("after a refused command");
    check_cause("after a refused command");
    clear_cause(7'h7F);

    phase = "sector start inside a sector";
    send_sector(3, 1000);
    fe_idle(10);
    check_status("with slot 0 capturing");
    send_sector(4);
    read_check(SECTORS, 32'h0001_0001);
    check_cause("after an aborted sector");

    phase = "weight reads around a weight load";
    wait_llr(POSITIONS - 30);
    for (int i = 0; i < 12; i++) begin
      read_check(WEIGHTS | 12'((4 * 13 + i % 4) << 5) | 12'((i % 8) << 2),
                 store_rows[4 * 13 + i % 4][32 * (i % 8) +: 32]);
    end
    wait_idle();
    read_check(PASSES, 4);
    check_status("after four passes");

    // The aborted sector was in slot 1 and the new one takes slot 0.
    phase = "sector start inside a sector, lower slot free";
    send_sector(0);
    queue_pass(0, 3, 1, 1);
    wait_llr(100);
    send_sector(1, 1000);
    wait_passes(5);
    check_status("with slot 1 capturing and slot 0 free");
    send_sector(2);
    check_status("after the abort");
    queue_pass(0, 6, 1, 1);
    wait_idle();
    read_check(SECTORS, {16'(sectors_aborted), 16'(sectors_dropped)});
    read_check(PASSES, 6);
    check_status("at the end");

    start_flag_alone();
  endtask

  // START FLAG WITHOUT A BEAT
  // A start flag with fe_valid low carries nothing, with both slots FREE, in
  // the middle of a capture and with both slots FULL. The flag lasts three
  // cycles and the data changes under it.
  task automatic fe_start_alone(int count);
    fe_valid = 1'b0;
    fe_sector_start = 1'b1;
    repeat (count) begin
      fe_data = 24'(next_random());
      step();
    end
    fe_sector_start = 1'b0;
    fe_idle(4);
  endtask

  task automatic check_start_alone(string where);
    check_status(where);
    read_check(SECTORS, {16'(sectors_aborted), 16'(sectors_dropped)});
    check_cause(where);
  endtask

  task automatic start_flag_alone();
    int slot;

    phase = "sector start flag without fe_valid, both slots FREE";
    cycle_limit = cycle + 40000;
    wait_idle();
    clear_cause(7'h7F);
    fe_start_alone(3);
    check_start_alone("after a start flag alone with both slots FREE");

    phase = "sector start flag without fe_valid inside a sector";
    send_sector(4, 1000);
    fe_start_alone(3);
    send_sector(4, SECTOR_BEATS - 1000, 1000, 0);
    fe_idle(4);
    check_start_alone("after a start flag alone inside a sector");
    slot = slot_sector[0] == 4 ? 0 : 1;

    phase = "sector start flag without fe_valid, both slots FULL";
    send_sector(5);
    fe_idle(4);
    fe_start_alone(3);
    check_start_alone("after a start flag alone with both slots FULL");

    // Whole passes show that the flag took no beat from the sector around it.
    phase = "passes over the sectors around the start flags";
    queue_pass(slot, 3, 1, 1);
    queue_pass(1 - slot, 6, 1, 1);
    wait_idle();
    read_check(PASSES, 8);
    check_status("after the passes");
  endtask

  // SECTOR COUNTERS
  // Both counts are driven past 65,535 with single-beat sector starts. While a
  // slot is free every start aborts the one before it, and once both slots
  // are FULL every start is dropped.
  task automatic run_counters();
    localparam int SATURATED = 65535;

    phase = "counters setup";
    cycle_limit = 150000;
    write_set(3, random_weights(12));
    random_sector(0);
    random_sector(1);
    write_okay(IRQ_ENABLE, 6'h3F);

    phase = "abort count";
    fe_beat(0, 0, 1);
    for (int aborts = 1; aborts <= SATURATED + 2; aborts++) begin
      fe_beat(0, 0, 1);
      if (aborts == 1 || aborts >= SATURATED - 1) begin
        fe_idle(4);
        read_check(SECTORS, {16'(aborts > SATURATED ? SATURATED : aborts), 16'd0});
      end
    end
    check_status("with the last sector capturing");
    check_cause("after the aborts");

    phase = "drop count";
    send_sector(0, SECTOR_BEATS - 1, 1, 0);
    send_sector(1);
    fe_idle(4);
    check_status("with both slots FULL");
    for (int drops = 1; drops <= SATURATED + 2; drops++) begin
      fe_beat(1, 0, 1);
      if (drops == 1 || drops >= SATURATED - 1) begin
        fe_idle(4);
        read_check(SECTORS, {16'(SATURATED), 16'(drops > SATURATED ? SATURATED : drops)});
      end
    end
    check_status("after the drops");
    check_cause("after the drops");

    // Both slots stay usable, and a core reset clears both counts.
    queue_pass(1, 3, 1, 1);
    wait_idle();
    read_check(PASSES, 1);
    check_status("after a pass on the last sector");
    core_reset(1);
    steps(10);
    read_check(SECTORS, 0);
    check_status("after a core reset");
  endtask

  // CROSSING
  // Requests from the slave act exactly once and responses are never lost,
  // whatever the phase of the two clocks.
  task automatic run_crossing();
    int ids [3];
    int results [64];
    bit dips [64];
    int first_set = -1;
    int write_delay;
    bit cleared_before;
    bit load_seen = 0;
    bit read_before = 0;
    bit read_after = 0;
    int pair_before = 0;
    int pair_during = 0;
    int pair_after = 0;
    int write_before = 0;
    int write_after = 0;
    int write_held = 0;
    int write_waited = 0;
    int status_offsets [12] = '{-10, -9, -3, -2, -1, 0, 1, 2, 3, 4, 7, 8};
    logic [31:0] data;
    logic [1:0] response;

    phase = "crossing setup";
    cycle_limit = 500000;
    setup_random_data(32'hC0DE_0005);
    write_okay(IRQ_ENABLE, 6'h3F);

    phase = "back-to-back commands";
    queue_pass(0, 3, 1, 0);
    check_status("after one command");
    ids[0] = post_write(COMMAND, 32'h0000_0131);
    ids[1] = post_write(CAUSE, 32'h3F);
    wait_done(ids[0]);
    wait_done(ids[1]);
    if (done_resp[ids[0]] != OKAY || done_resp[ids[1]] != OKAY)
      fail("back-to-back command and clear not both OKAY");
    check_status("after two commands");
    check_cause("after two commands");
    ids[0] = post_write(COMMAND, 32'h0000_0130);
    ids[1] = post_write(COMMAND, 32'h0000_0131);
    wait_done(ids[0]);
    wait_done(ids[1]);
    if (done_resp[ids[0]] != SLVERR || done_resp[ids[1]] != SLVERR)
      fail("commands with the queue full not refused");
    check_status("after refused commands");
    check_cause("after refused commands");
    send_sector(0);
    send_sector(1);
    wait_passes(2);
    steps(20);
    read_check(PASSES, 2);

    phase = "back-to-back CAUSE clears";
    send_sector(2, 100);
    fe_idle(10);
    check_cause("with four causes set");
    ids[0] = post_write(CAUSE, 1 << PASS_DONE);
    ids[1] = post_write(CAUSE, 1 << SECTOR_FULL);
    wait_done(ids[0]);
    wait_done(ids[1]);
    cause_pred[PASS_DONE] = 0;
    cause_pred[SECTOR_FULL] = 0;
    irq_changed();
    check_cause("after two clears");
    read_check(CAUSE, (1 << SECTOR_DROPPED) | (1 << QUEUE_OVERFLOW));

    // A drop event per sector start, placed around the clear one cycle at a time.
    phase = "CAUSE clear racing a new event";
    write_okay(IRQ_ENABLE, 1 << SECTOR_DROPPED);
    cause_uncertain[SECTOR_DROPPED] = 1;
    for (int i = 0; i < 64; i++)
      results[i] = -1;
    begin
      longint posted = cycle;
      int id = post_write(CAUSE, 0);
      wait_done(id);
      write_delay = int'(done_accept[id] - posted);
    end
    for (int target = -16; target < 24; target++) begin
      int id;
      longint posted;
      longint event_edge;
      int relative;
      send_sector(2, 1);
      fe_idle(30);
      // A beat driven at cycle c is taken at edge c + 1.
      if (target + write_delay - 1 >= 0) begin
        posted = cycle;
        id = post_write(CAUSE, 1 << SECTOR_DROPPED);
        steps(target + write_delay - 1);
      end else begin
        steps(1);
        event_edge = cycle + 1;
        send_sector(2, 1);
        fe_idle(-(target + write_delay) - 1);
        posted = cycle;
        id = post_write(CAUSE, 1 << SECTOR_DROPPED);
      end
      if (target + write_delay - 1 >= 0) begin
        event_edge = cycle + 1;
        send_sector(2, 1);
      end
      irq_low_seen = 0;
      watch_irq = 1;
      wait_done(id);
      fe_idle(40);
      watch_irq = 0;
      relative = int'(event_edge - done_accept[id]);
      reg_read(CAUSE, data, response);
      if (relative >= -16 && relative < 48) begin
        results[relative + 16] = data[SECTOR_DROPPED];
        dips[relative + 16] = irq_low_seen;
      end
    end
    for (int i = 0; i < 64; i++)
      if (results[i] == 1 && first_set < 0)
        first_set = i;
    if (trace)
      for (int i = 0; i < 64; i++)
        if (results[i] >= 0)
          $display("event %0d cycles after the clear: bit %0d, irq fell %0d", i - 16, results[i], dips[i]);
    cleared_before = 0;
    for (int i = 0; i < first_set; i++)
      if (results[i] == 0)
        cleared_before = 1;
    if (first_set < 0 || !cleared_before)
      fail("the sweep did not place events on both sides of the clear");
    else begin
      for (int i = first_set; i < 64; i++)
        if (results[i] == 0)
          fail($sformatf("CAUSE bit lost for an event %0d cycles after the clear was taken", i - 16));
      if (dips[first_set])
        fail($sformatf("irq fell for the event %0d cycles after the clear, the first that stays set",
                       first_set - 16));
      $display("%s: events from %0d cycles after the clear is taken stay set", phase, first_set - 16);
    end
    cause_uncertain[SECTOR_DROPPED] = 0;
    cause_pred[SECTOR_DROPPED] = 1;
    clear_cause(7'h7F);
    read_check(SECTORS, {16'(sectors_aborted), 16'(sectors_dropped)});

    // Weight store reads across a weight load, after resets released on both phases.
    for (int aligned = 1; aligned >= 0; aligned--) begin
      core_reset(1, aligned ? 10 : 11);
      steps(10);
      if (aligned)
        calibrate_trigger();
      for (int offset = -2; offset < 6; offset++) begin
        int id;
        phase = $sformatf("weight read %0d cycles into a weight load, reset released %s", offset,
                          aligned ? string'("on an axi_clk edge") : string'("between axi_clk edges"));
        arm_trigger(0, 0);
        post_into_load(offset, PROBE_READ, id);
        wait_done(id, 400);
        if (done_resp[id] != OKAY)
          fail("weight read around a weight load answered SLVERR");
        else if (done_data[id] !== probe_value(offset))
          fail($sformatf("weight read around a weight load gave %h", done_data[id]));
        steps(40);
        core_reset(1, aligned ? 10 : 11);
        steps(10);
      end

      // Two weight writes posted together, so that the second one's data and
      // strobes are on the bus while the first one waits for the store. Each
      // word must read back as its own write left it.
      pair_before = 0;
      pair_during = 0;
      pair_after = 0;
      for (int offset = -2; offset < 8; offset++) begin
        int id;
        longint load_first;
        phase = $sformatf("weight writes back to back %0d cycles into a weight load, reset released %s", offset,
                          aligned ? string'("on an axi_clk edge") : string'("between axi_clk edges"));
        arm_trigger(0, 0);
        weight_read_edges.delete();
        record_weight_reads = 1;
        post_into_load(offset, PROBE_WRITE_PAIR, id);
        wait_done(id, 400);
        wait_done(paired_id, 400);
        steps(10);
        record_weight_reads = 0;
        load_first = load_start();
        if (done_resp[id] != OKAY || done_resp[paired_id] != OKAY)
          fail("weight write around a weight load answered SLVERR");
        if (load_first < 0)
          fail("no weight load of four store reads seen");
        else if (done_accept[id] + 1 < load_first)
          pair_before++;
        else if (done_accept[id] + 1 <= load_first + 3)
          pair_during++;
        else
          pair_after++;
        if (trace)
          $display("%s: first write taken %0d cycles after the load's first read", phase, done_accept[id] - load_first);
        read_check(probe_address(offset), probe_value(offset));
        read_check(probe_address(offset + 1), probe_value(offset + 1));
        steps(40);
        core_reset(1, aligned ? 10 : 11);
        steps(10);
      end
      if (!pair_before || !pair_during || !pair_after)
        fail("the write pairs did not reach the store before, during and after the weight load");
    end

    // STATUS read one cycle apart across a weight load, and a few reads well
    // before and after it. A read is sampled somewhere between its acceptance
    // and its answer, so only a read that lies wholly on one side of an event
    // is held to a value.
    phase = "STATUS across a weight load";
    foreach (status_offsets[i]) begin
      int id;
      longint ready_edge;
      longint load_first;
      logic [31:0] status;
      arm_trigger(0, 0);
      weight_read_edges.delete();
      record_weight_reads = 1;
      post_into_load(status_offsets[i], PROBE_STATUS, id);
      wait_done(id, 400);
      steps(40);
      record_weight_reads = 0;
      ready_edge = ext_take_edge;
      load_first = load_start();
      status = done_data[id];
      if (trace)
        $display("STATUS %h taken %0d and answered %0d cycles after the last beat, load from %0d", status,
                 done_accept[id] - ready_edge, done_answer[id] - ready_edge, load_first - ready_edge);
      if (status[9])
        load_seen = 1;
      if (status[9] && !status[8])
        fail($sformatf("STATUS %h shows a weight load with no pass active", status));
      if (done_answer[id] < ready_edge) begin
        read_before = 1;
        if (status[9:8] != 0)
          fail($sformatf("STATUS %h shows a pass before its conditions held", status));
      end
      if (done_accept[id] > ready_edge + 4 && !status[8])
        fail($sformatf("STATUS %h shows no pass %0d cycles after its conditions held", status,
                       done_accept[id] - ready_edge));
      if (load_first < 0)
        fail("no weight load of four store reads seen");
      else if (done_accept[id] > load_first + 4) begin
        read_after = 1;
        if (status[9])
          fail($sformatf("STATUS %h shows a weight load after its four rows were read", status));
      end
      core_reset(1);
      steps(10);
    end
    if (!load_seen)
      fail("STATUS never showed a weight load in progress");
    if (!read_before || !read_after)
      fail("the STATUS reads did not reach both sides of the weight load");

    // Writes to set 3, the set of the triggered pass, one cycle apart across
    // its weight load. The pass runs alone, then with a second command queued
    // behind it for set 3 and then for set 12. A write answered before the
    // load must reach the pass, and one taken once the load has begun must
    // not. The queued pass loads after every write has completed, so it must
    // run with the new words. WEIGHT_CONFLICT is judged in the cycle the write
    // completes. It must be set by a write that reaches the pass and by every
    // write while a command for set 3 waits, and clear otherwise. A case with
    // a command queued runs two whole passes, so only every other offset is
    // taken there to keep the run short.
    for (int arrangement = 0; arrangement < 3; arrangement++) begin
      int queued_set = arrangement == 0 ? -1 : arrangement == 1 ? 3 : 12;
      string arranged = arrangement == 0 ? string'("alone")
                                         : $sformatf("with a command for set %0d queued", queued_set);
      write_before = 0;
      write_after = 0;
      write_held = 0;
      write_waited = 0;
      for (int offset = -8; offset < 8; offset += queued_set < 0 ? 1 : 2) begin
        int id;
        longint load_first;
        longint passes_before;
        weight_set_t old_set;
        weight_set_t new_set;
        weight_set_t queued_weights;
        bit took_old;
        bit took_new;
        bit conflict;
        bit same_set_queued = queued_set == 3;
        phase = $sformatf("write to the loading set %0d cycles into its weight load, %s", offset, arranged);
        old_set = set_vector(3);
        new_set = old_set;
        new_set[31:0] = ~old_set[31:0];
        arm_trigger(0, 0, 0);
        if (queued_set >= 0) begin
          queue_pass(0, queued_set, 1, 0, -1, 0);
          check_status("with two commands queued");
        end
        cause_uncertain[WEIGHT_CONFLICT] = 1;
        weight_read_edges.delete();
        record_weight_reads = 1;
        passes_before = passes_done;
        post_into_load(offset, PROBE_OWN_SET, id);
        wait_done(id, 400);
        wait_passes(passes_before + 1);
        record_weight_reads = 0;
        load_first = load_start();

        // Weights the loading pass ran with
        compute_expected(0, 0, 0, old_set);
        took_old = finished_llrs_match();
        compute_expected(0, 0, 0, new_set);
        took_new = finished_llrs_match();
        reg_read(CAUSE, data, response);
        conflict = data[WEIGHT_CONFLICT];
        if (trace)
          $display("%s: taken %0d, answered %0d cycles after the load's first read, new set %0d, conflict %0d",
                   phase, done_accept[id] - load_first, done_answer[id] - load_first, took_new, conflict);

        if (took_old == took_new)
          fail(took_old ? "the written word does not change the loading pass's LLRs"
                        : "the loading pass's LLRs match neither the old nor the new set");
        if (done_resp[id] != OKAY)
          fail($sformatf("write answered %0d", done_resp[id]));
        if (took_new && !conflict)
          fail("a write that reached the loading pass left WEIGHT_CONFLICT clear");
        if (load_first < 0) begin
          fail("no weight load of four store reads seen");
        end else begin
          if (done_answer[id] < load_first) begin
            write_before++;
            if (!took_new)
              fail("a write answered before the weight load did not reach the pass");
          end
          if (done_accept[id] >= load_first && took_new)
            fail("a write taken after the weight load began reached the pass");
          if (done_accept[id] > load_first + 4) begin
            write_after++;
            if (conflict != same_set_queued)
              fail(conflict ? "WEIGHT_CONFLICT set by a write taken after the weight load"
                            : "WEIGHT_CONFLICT clear after a write taken after the weight load to a set still queued");
          end else if (!took_new) begin
            write_waited++;
            if (conflict != same_set_queued)
              fail(conflict ? "WEIGHT_CONFLICT set by a write held until the weight load ended"
                            : "WEIGHT_CONFLICT clear after a write held by the weight load to a set still queued");
          end
          if (took_new && done_answer[id] >= load_first)
            write_held++;
        end

        // The queued pass loads after the write has completed.
        if (queued_set >= 0) begin
          wait_passes(passes_before + 2);
          queued_weights = same_set_queued ? new_set : set_vector(queued_set);
          compute_expected(0, -1, 1, queued_weights);
          if (!finished_llrs_match())
            fail($sformatf("the queued pass's LLRs differ from the model with %s", same_set_queued
                           ? string'("the new set 3") : $sformatf("set %0d", queued_set)));
          if (same_set_queued) begin
            compute_expected(0, -1, 1, old_set);
            if (finished_llrs_match())
              fail("the written word does not change the queued pass's LLRs");
          end
        end
        core_reset(1);
        steps(10);
      end
      if (!write_before || !write_after || !write_held || !write_waited)
        fail($sformatf("the writes %s did not reach both sides of the weight load, %s", arranged,
                       "the cycles just before it and the load itself"));
      $display("writes to the loading set %s: %0d answered before its load, %0d during it, %0d held by it, %0d after it",
               arranged, write_before, write_held, write_waited, write_after);
    end
  endtask

  // Compares the last pass to end with the bench model.
  function automatic bit finished_llrs_match();
    for (int n = 0; n < POSITIONS; n++)
      if (finished_llr[n] != model_llr[n])
        return 0;
    return 1;
  endfunction

  always @(negedge clk)
    if (watch_irq && irq !== 1'b1)
      irq_low_seen = 1;

  // EXTRINSIC FIFO
  task automatic run_fifo();
    phase = "FIFO setup";
    cycle_limit = 60000;
    setup_random_data(32'hC0DE_0006);
    write_okay(IRQ_ENABLE, 6'h3F);

    phase = "no LLRs before the first pass";
    steps(200);
    enable_ext();
    decoder_frames.push_back(0);
    send_sector(0);
    wait_frames(1);
    check_status("with one frame");

    phase = "first-iteration pass while a frame completes";
    queue_pass(0, 3, 1, 0);
    wait_llr(100);
    check_status("during a pass");
    decoder_frames.push_back(1);
    wait_passes(1);
    steps(20);
    check_status("after a first-iteration pass");

    phase = "third frame with two held";
    decoder_frames.push_back(2);
    steps(300);
    check_status("with a third frame offered");
    queue_pass(0, 3, 0, 0);
    wait_passes(2);
    steps(300);
    check_status("after a pass that read a frame");

    phase = "frame level after each pass";
    queue_pass(0, 3, 1, 0);
    wait_passes(3);
    steps(20);
    check_status("after a second first-iteration pass");
    queue_pass(0, 3, 0, 0);
    wait_passes(4);
    steps(20);
    check_status("after the frame kept through two first-iteration passes");
    queue_pass(0, 3, 0, 1);
    wait_passes(5);
    steps(20);
    check_status("after the last frame");

    phase = "sector captured while idle";
    send_sector(1);
    steps(500);
    check_status("with a sector and no command");
    queue_pass(0, 3, 1, 1);
    wait_idle();
    read_check(PASSES, 6);
  endtask

  // OUTPUT LIMIT
  // Passes with LIMIT 5, 31, 0, 0, 31 and 1 back to back, two of them queued
  // behind a running pass, a command dropped with the queue full, and a core
  // reset in the pass with LIMIT 1 followed by a pass without limit. LIMIT
  // 31 and 0 are each written into an empty and into a waiting queue, as an
  // odd and as an even command, so that every stored limit bit takes both
  // values whichever way the queue is built.
  localparam int LIMIT_EDGE = 32;   // positions at each end of a pass where a neighbour's limit is looked for
  localparam int LIMIT_SET = 5;

  // A and -A at twice their value through two hidden channels, less one, so
  // that y runs from -32 to 30 and y - E reaches both rails.
  function automatic weight_set_t limit_weights();
    weight_set_t set = '0;
    set[6 * 3 +: 6] = 6'd2;          // w1[0][A][0]
    set[6 * 24 +: 6] = -6'd2;        // w1[1][A][0]
    set[630 + 6 * 1 +: 6] = 6'd1;    // w2[0][0]
    set[630 + 6 * 4 +: 6] = -6'd1;   // w2[1][0]
    set[780 +: 12] = -12'd1;         // b2
    return set;
  endfunction

  task automatic queue_limited(int slot, int set_number, bit first, bit release_slot, int limit,
                               logic [16:0] reserved = '0);
    logic [1:0] response;
    next_file_pass = -1;
    next_check_data = 1;
    reg_write(COMMAND, {reserved, 5'(limit), release_slot, first, set_number[3:0], 3'd0, slot[0]}, response);
    if (response != OKAY)
      fail($sformatf("COMMAND with LIMIT %0d answered %0d", limit, response));
  endtask

  // Every LLR that came within the pass's bound, and the cases the run is for.
  function automatic void check_limited_pass(int index, int limit);
    int bounded = 0;
    int low_before = 0;
    int low_after = 0;
    int raised = 0;
    if (record_limit[index] != limit)
      fail($sformatf("pass %0d ran with LIMIT %0d in the bench, the run asked for %0d", index + 1,
                     record_limit[index], limit));
    for (int n = 0; n < POSITIONS; n++) begin
      int plain = int'(record_plain[index][n]);
      int llr = int'(record_llr[index][n]);
      if (limit != 0 && (llr > limit || llr < -limit))
        fail($sformatf("LLR %0d of pass %0d is %0d, outside LIMIT %0d", n, index + 1, llr, limit));
      if (llr != plain)
        bounded++;
      if (plain == -32)
        low_before++;
      if (llr == -32)
        low_after++;
      if (plain == -32 && llr == -31)
        raised++;
    end
    $display("pass %0d, LIMIT %0d: %0d LLRs bounded, %0d of -32 before the limit and %0d after it", index + 1,
             limit, bounded, low_before, low_after);
    if (limit != 0 && bounded == 0)
      fail($sformatf("LIMIT %0d bounds no LLR of pass %0d", limit, index + 1));
    if (limit == 31 && raised == 0)
      fail($sformatf("no LLR of -32 raised to -31 in pass %0d", index + 1));
    if (limit == 0 && low_after == 0)
      fail($sformatf("no LLR of -32 in pass %0d, which has no limit", index + 1));
  endfunction

  // The data must tell the pass's own limit from another at some position,
  // or a leak of that limit would pass unseen.
  function automatic void check_apart(int index, int other, int first_position, int last_position, string whose);
    int limit = record_limit[index];
    for (int n = first_position; n <= last_position; n++)
      if (bound(int'(record_plain[index][n]), limit) != bound(int'(record_plain[index][n]), other))
        return;
    fail($sformatf("pass %0d gives the same LLRs at positions %0d to %0d under LIMIT %0d and %0d (%s)",
                   index + 1, first_position, last_position, limit, other, whose));
  endfunction

  // Neighbours with the same limit cannot leak into each other, so they are skipped.
  function automatic void check_ends(int index, int previous_limit, int next_limit);
    if (previous_limit != record_limit[index])
      check_apart(index, previous_limit, 0, LIMIT_EDGE - 1, "the previous pass's");
    if (next_limit != record_limit[index])
      check_apart(index, next_limit, POSITIONS - LIMIT_EDGE, POSITIONS - 1, "the next pass's");
  endfunction

  // COMMANDS AROUND A PASS START
  // A chain of passes, each waiting for the last beat of its own frame. The
  // beat is released offset cycles after the next command is posted, and
  // posting always starts in the same axi_clk phase, so each step moves the
  // command one clk cycle later against the pass start and one step lands in
  // the cycle of the start itself. The limits here are new to the run and
  // repeat only every third pass, so that a command which takes the limit of
  // any older command, one cleared by a reset included, shows in its own LLRs.
  localparam int SWEEP_FIRST = -5;
  localparam int SWEEP_LAST = 10;

  task automatic sweep_commands_at_start();
    int limits [3] = '{9, 22, 14};
    int frame = 0;
    int first_index = int'(passes_started);
    int answered_before = 0;
    int accepted_after = 0;
    longint previous_taken = 0;
    longint last_beat;
    longint load_first;

    phase = "commands around a pass start";
    send_sector(3);
    decoder_hold_beat = FRAME_BEATS - 1;
    decoder_frames.push_back(frame);
    queue_limited(0, LIMIT_SET, 0, 0, limits[0]);
    wait_until_beats(FRAME_BEATS - 1);
    steps(6);

    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      int id;
      int step_index = offset - SWEEP_FIRST;
      int lead = offset < 0 ? -offset : 0;
      longint passes_before = passes_done;

      weight_read_edges.delete();
      record_weight_reads = 1;
      while (!axi_edge(cycle + 1 + lead))
        step();
      if (offset < 0) begin
        fire_trigger();
        steps(lead);
      end
      id = post_write(COMMAND, {17'd0, 5'(limits[(step_index + 1) % 3]), 1'b0, 1'b0, 4'(LIMIT_SET), 3'd0, 1'b0});
      if (offset >= 0) begin
        steps(offset);
        fire_trigger();
      end
      // The next frame goes out up to its last beat while this pass runs. It
      // is offered only now, so that ext_take_edge still holds this frame's last beat.
      wait_frames(1);
      last_beat = ext_take_edge;
      decoder_hold_beat = FRAME_BEATS - 1;
      frame = (frame + 1) % 8;
      decoder_frames.push_back(frame);
      wait_done(id);
      if (done_resp[id] != OKAY)
        fail($sformatf("COMMAND posted %0d cycles before the last beat was released answered %0d", offset,
                       done_resp[id]));
      wait_llr(8);
      record_weight_reads = 0;
      load_first = load_start();
      if (load_first < 0)
        fail("no weight load of four store reads seen");
      if (offset > SWEEP_FIRST && done_accept[id] - last_beat != previous_taken - 1)
        fail($sformatf("command taken %0d cycles after the last beat, one step before %0d", done_accept[id] - last_beat,
                       previous_taken));
      previous_taken = done_accept[id] - last_beat;
      if (done_answer[id] < last_beat)
        answered_before++;
      if (done_accept[id] > load_first)
        accepted_after++;
      if (trace)
        $display("%s: offset %0d, command taken %0d and answered %0d cycles after the last beat, load at %0d",
                 phase, offset, done_accept[id] - last_beat, done_answer[id] - last_beat, load_first - last_beat);
      wait_passes(passes_before + 1);
      wait_until_beats(FRAME_BEATS - 1);
      steps(6);
    end
    fire_trigger();
    decoder_hold_beat = -1;
    wait_idle();

    for (int index = first_index + 1; index < int'(passes_started) && index < RECORDED_PASSES; index++) begin
      check_apart(index, record_limit[index - 1], 0, POSITIONS - 1, "the pass before it");
      if (index > first_index + 1)
        check_apart(index, record_limit[index - 2], 0, POSITIONS - 1, "the pass two before it");
    end
    $display("%s: %0d commands answered before the last beat, %0d taken after the weight load began", phase,
             answered_before, accepted_after);
    if (answered_before == 0 || accepted_after == 0)
      fail("the commands did not reach both sides of the pass start");
  endtask

  // CLIPPED LLRS
  // Sectors for the clipped flag under the limit run's weights, where y is
  // 2A - 1. A stays within -2 to 2 (y from -5 to 3), so LIMIT 5 bounds
  // nothing and -5 lands on the bound. The quiet sector adds A of -16 and 16,
  // which put y on -32 and 30, inside the rails of LIMIT 0. The head and tail
  // sectors take A = 10 (y = 19) at their first four positions or at their
  // last one.
  localparam int QUIET_SECTOR = 8;
  localparam int HEAD_SECTOR = 9;
  localparam int TAIL_SECTOR = 10;
  localparam int CLIP_LIMIT = 5;

  function automatic int clipped_sample(int kind, int position);
    if (kind == HEAD_SECTOR && position < 4)
      return 10;
    if (kind == TAIL_SECTOR && position == POSITIONS - 1)
      return 10;
    if (kind == QUIET_SECTOR && position % 997 == 500)
      return -16;
    if (kind == QUIET_SECTOR && position % 997 == 700)
      return 16;
    return position % 5 - 2;
  endfunction

  function automatic void clipped_sector(int sector);
    for (int i = 0; i < SECTOR_BEATS; i++)
      sector_store[sector * SECTOR_BEATS + i] = {6'd0, 6'(clipped_sample(sector, 2 * i + 1)),
                                                6'd0, 6'(clipped_sample(sector, 2 * i))};
  endfunction

  // The bench model must bound exactly the positions that the case is built on.
  function automatic void check_clipped_case(int sector, int limit, int first_bounded, int last_bounded);
    compute_expected(sector, -1, 1, set_vector(LIMIT_SET), limit);
    for (int n = 0; n < POSITIONS; n++)
      if (model_bounded[n] != (n >= first_bounded && n <= last_bounded)) begin
        fail($sformatf("sector %0d under LIMIT %0d: the bench model %s position %0d", sector, limit,
                       model_bounded[n] ? string'("bounds") : string'("does not bound"), n));
        return;
      end
  endfunction

  task automatic read_clipped(output bit value, output longint accepted, output longint answered);
    int id = post_read(CAUSE);
    wait_done(id);
    if (done_resp[id] != OKAY)
      fail("CAUSE read answered SLVERR");
    value = done_data[id][LLR_CLIPPED];
    accepted = done_accept[id];
    answered = done_answer[id];
  endtask

  task automatic run_clipped();
    int delays [9] = '{0, 4, 8, 12, 16, 20, 30, 60, 200};
    int first_set = -1;
    int results [32];
    bit dips [32];
    int write_delay;
    int before_first = 0;
    int after_first = 0;
    bit value;
    bit cleared_before;
    longint accepted;
    longint answered;
    logic [31:0] data;
    logic [1:0] response;

    phase = "clipped LLRs setup";
    cycle_limit = cycle + 400000;
    core_reset(1);
    steps(10);
    clipped_sector(QUIET_SECTOR);
    clipped_sector(HEAD_SECTOR);
    clipped_sector(TAIL_SECTOR);
    check_clipped_case(QUIET_SECTOR, 0, 1, 0);
    check_clipped_case(HEAD_SECTOR, 0, 1, 0);
    check_clipped_case(HEAD_SECTOR, CLIP_LIMIT, 0, 3);
    check_clipped_case(TAIL_SECTOR, CLIP_LIMIT, POSITIONS - 1, POSITIONS - 1);
    write_okay(IRQ_ENABLE, 1 << LLR_CLIPPED);
    send_sector(QUIET_SECTOR);
    send_sector(HEAD_SECTOR);

    // A pass without bounded LLRs, and right behind it a pass whose first
    // LLRs are bounded. CAUSE is read at each delay after the first pass ends
    // and must show the bit clear until the second pass ends.
    foreach (delays[i]) begin
      longint end_first;
      longint first_index;
      phase = $sformatf("CAUSE read %0d cycles after a pass without bounded LLRs", delays[i]);
      queue_limited(0, LIMIT_SET, 1, 0, 0);
      queue_limited(1, LIMIT_SET, 1, 0, CLIP_LIMIT);
      wait_passes(passes_done + 1);
      end_first = last_pass_end;
      first_index = passes_started;
      steps(delays[i]);
      read_clipped(value, accepted, answered);
      if (value)
        fail($sformatf("CAUSE[6] set %0d cycles after a pass that bounded no LLR", answered - end_first));
      if (passes_started == first_index || answered < last_pass_first_llr)
        before_first++;
      else
        after_first++;
      check_cause("while the pass with bounded LLRs runs");
      wait_passes(passes_done + 1);
      steps(delays[i]);
      read_clipped(value, accepted, answered);
      if (!value)
        fail($sformatf("CAUSE[6] clear %0d cycles after a pass that bounded its first LLRs", answered - last_pass_end));
      if (!irq)
        fail("irq low with CAUSE[6] and IRQ_ENABLE[6] set");
      check_cause("after the pass with bounded LLRs");
      clear_cause(7'h7F);
    end
    $display("%s: %0d reads answered before the next pass's first LLR, %0d after it", phase, before_first,
             after_first);
    if (!before_first || !after_first)
      fail("the CAUSE reads did not reach both sides of the next pass's first LLR");

    // The flag is cleared at the last LLR, so a quiet pass after a bounded one
    // leaves a cleared bit clear. A pass bounded at its last LLR alone sets it.
    phase = "pass without bounded LLRs after one with them";
    queue_limited(1, LIMIT_SET, 1, 0, CLIP_LIMIT);
    wait_passes(passes_done + 1);
    queue_limited(0, LIMIT_SET, 1, 1, 0);
    read_clipped(value, accepted, answered);
    if (!value)
      fail("CAUSE[6] clear after a pass that bounded its first LLRs");
    clear_cause(1 << LLR_CLIPPED);
    wait_passes(passes_done + 1);
    read_clipped(value, accepted, answered);
    if (value)
      fail("CAUSE[6] set by a pass without bounded LLRs after one with them");
    check_cause("after the quiet pass");

    phase = "pass bounded at its last LLR alone";
    send_sector(TAIL_SECTOR);
    queue_limited(0, LIMIT_SET, 1, 1, CLIP_LIMIT);
    wait_passes(passes_done + 1);
    read_clipped(value, accepted, answered);
    if (!value)
      fail("CAUSE[6] clear after a pass that bounded its last LLR");
    check_cause("after the pass bounded at its last LLR");
    send_sector(QUIET_SECTOR);

    // Writing one clears the bit, and writing the other bits leaves it.
    phase = "CAUSE[6] write-one-to-clear";
    clear_cause(7'h3F);
    read_check(CAUSE, 1 << LLR_CLIPPED);
    clear_cause(1 << LLR_CLIPPED);
    read_check(CAUSE, 0);

    // irq follows CAUSE[6] only through IRQ_ENABLE[6].
    phase = "irq with IRQ_ENABLE[6] clear and set";
    write_okay(IRQ_ENABLE, 7'h3F);
    queue_limited(1, LIMIT_SET, 1, 0, CLIP_LIMIT);
    wait_passes(passes_done + 1);
    clear_cause(7'h3F);
    read_check(CAUSE, 1 << LLR_CLIPPED);
    steps(IRQ_SETTLE + 4);
    if (irq)
      fail("irq high with CAUSE[6] set and IRQ_ENABLE[6] clear");
    write_okay(IRQ_ENABLE, 7'h40);
    steps(IRQ_SETTLE + 4);
    if (!irq)
      fail("irq low with CAUSE[6] and IRQ_ENABLE[6] set");
    write_okay(IRQ_ENABLE, 7'h00);
    steps(IRQ_SETTLE + 4);
    if (irq)
      fail("irq high after IRQ_ENABLE[6] was cleared");
    write_okay(IRQ_ENABLE, 7'h40);

    // A clear of CAUSE[6] placed one cycle at a time around the end of a
    // bounded pass, with the bit set by the pass before. Once the clear no
    // longer wins, every later end must leave the bit set and irq must not fall.
    // The racing pass starts from the last beat of its sector, sent on odd
    // and even clk edges, because a pass started by a command alone always
    // ends on the same edge of axi_clk.
    phase = "CAUSE[6] clear racing the end of a bounded pass";
    queue_limited(0, LIMIT_SET, 1, 1, 0);
    wait_idle();
    begin
      longint posted = cycle;
      int id = post_write(CAUSE, 0);
      wait_done(id);
      write_delay = int'(done_accept[id] - posted);
    end
    for (int i = 0; i < 32; i++)
      results[i] = -1;
    cause_uncertain[LLR_CLIPPED] = 1;
    for (int target = -8; target < 8; target++) begin
      int id;
      longint last_edge;
      longint racing_pass;
      int relative;
      racing_pass = passes_done + 2;
      queue_limited(1, LIMIT_SET, 1, 0, CLIP_LIMIT);
      queue_limited(0, LIMIT_SET, 1, 1, CLIP_LIMIT);
      send_sector(HEAD_SECTOR, SECTOR_BEATS - 1);
      wait_passes(racing_pass - 1);
      steps(2);
      while (cycle[0] != target[0])
        step();
      send_sector(HEAD_SECTOR, 1, SECTOR_BEATS - 1, 0);
      wait_llr(POSITIONS - 200);
      last_edge = cycle + POSITIONS - 1 - llr_index;
      while (cycle < last_edge - target - write_delay)
        step();
      irq_low_seen = 0;
      watch_irq = 1;
      id = post_write(CAUSE, 1 << LLR_CLIPPED);
      wait_done(id);
      wait_passes(racing_pass);
      steps(40);
      watch_irq = 0;
      if (last_pass_end != last_edge)
        fail($sformatf("last LLR at edge %0d, expected %0d", last_pass_end, last_edge));
      relative = int'(last_pass_end - done_accept[id]);
      read_clipped(value, accepted, answered);
      if (relative >= -16 && relative < 16) begin
        results[relative + 16] = value;
        dips[relative + 16] = irq_low_seen;
      end
      clear_cause(1 << LLR_CLIPPED);
      cause_uncertain[LLR_CLIPPED] = 1;
    end
    cause_uncertain[LLR_CLIPPED] = 0;
    for (int i = 0; i < 32; i++)
      if (results[i] == 1 && first_set < 0)
        first_set = i;
    if (trace)
      for (int i = 0; i < 32; i++)
        if (results[i] >= 0)
          $display("pass end %0d cycles after the clear: bit %0d, irq fell %0d", i - 16, results[i], dips[i]);
    cleared_before = 0;
    for (int i = 0; i < first_set; i++)
      if (results[i] == 0)
        cleared_before = 1;
    if (first_set < 0 || !cleared_before)
      fail("the sweep did not place pass ends on both sides of the clear");
    else begin
      for (int i = first_set; i < 32; i++)
        if (results[i] == 0)
          fail($sformatf("CAUSE[6] lost for a pass end %0d cycles after the clear was taken", i - 16));
      if (dips[first_set])
        fail($sformatf("irq fell for the pass end %0d cycles after the clear, the first that stays set",
                       first_set - 16));
      $display("%s: pass ends from %0d cycles after the clear is taken stay set", phase, first_set - 16);
    end
    check_cause("after the race");

    // A core reset clears CAUSE[6], IRQ_ENABLE[6] and the flag of a pass
    // that it cuts short after bounded LLRs, so the quiet pass after it sets nothing.
    phase = "core reset with CAUSE[6] set";
    write_okay(IRQ_ENABLE, 7'h7F);
    queue_limited(1, LIMIT_SET, 1, 0, CLIP_LIMIT);
    wait_passes(passes_done + 1);
    read_clipped(value, accepted, answered);
    if (!value)
      fail("CAUSE[6] clear after a pass that bounded its first LLRs");
    check_cause("before the core reset");
    queue_limited(1, LIMIT_SET, 1, 0, CLIP_LIMIT);
    wait_llr(100);
    core_reset(1);
    steps(10);
    read_check(CAUSE, 0);
    read_check(IRQ_ENABLE, 0);
    if (irq)
      fail("irq high after a core reset");

    phase = "pass without bounded LLRs after a core reset";
    write_okay(IRQ_ENABLE, 1 << LLR_CLIPPED);
    send_sector(QUIET_SECTOR);
    queue_limited(0, LIMIT_SET, 1, 1, 0);
    wait_idle();
    read_clipped(value, accepted, answered);
    if (value)
      fail("CAUSE[6] set by a pass without bounded LLRs after a core reset cut one with them short");
    check_cause("after the pass that followed the core reset");
    read_check(PASSES, 1);
  endtask

  task automatic run_limit();
    logic [1:0] response;
    int stopped_at;

    phase = "limit setup";
    cycle_limit = 250000;
    setup_random_data(32'hC0DE_0007);
    write_set(LIMIT_SET, limit_weights());
    write_okay(IRQ_ENABLE, 6'h3F);
    enable_ext();
    for (int f = 0; f < 4; f++)
      decoder_frames.push_back(f);
    send_sector(0);
    send_sector(1);
    wait_frames(2);

    phase = "first-iteration pass with LIMIT 5";
    queue_limited(0, LIMIT_SET, 1, 0, 5);
    wait_llr(100);

    // Reserved bits 31:15 are set in the second command and must be ignored.
    phase = "LIMIT 31 and 0 queued behind a running pass";
    queue_limited(1, LIMIT_SET, 0, 0, 31);
    queue_limited(0, LIMIT_SET, 0, 0, 0, '1);
    check_status("with two commands queued");

    phase = "command with LIMIT 1 dropped by a full queue";
    reg_write(COMMAND, {17'd0, 5'd1, 1'b0, 1'b1, 4'(LIMIT_SET), 3'd0, 1'b0}, response);
    if (response != SLVERR)
      fail($sformatf("COMMAND with the queue full answered %0d", response));
    check_status("after the dropped command");
    check_cause("after the dropped command");

    // Each command is written once the pass two ahead of it runs.
    phase = "LIMIT 0 as the next accepted command";
    wait_passes(1);
    wait_llr(100);
    queue_limited(1, LIMIT_SET, 0, 0, 0);
    phase = "LIMIT 31 after two passes without limit";
    wait_passes(2);
    wait_llr(100);
    queue_limited(0, LIMIT_SET, 0, 0, 31);
    phase = "first-iteration pass with LIMIT 1";
    wait_passes(3);
    wait_llr(100);
    queue_limited(1, LIMIT_SET, 1, 0, 1);
    phase = "LIMIT 5 queued behind the pass with LIMIT 1";
    wait_passes(4);
    wait_llr(100);
    queue_limited(0, 12, 1, 0, 5);

    phase = "core reset in the pass with LIMIT 1";
    wait_passes(5);
    wait_llr(1000);
    check_status("before the core reset");
    core_reset(1);
    stopped_at = llr_index;
    for (int n = 0; n < stopped_at; n++)
      if (captured_llr[n] > 1 || captured_llr[n] < -1)
        fail($sformatf("LLR %0d of the pass stopped by the reset is %0d, outside LIMIT 1", n, captured_llr[n]));
    steps(10);
    check_status("after the core reset");
    read_check(PASSES, 0);

    phase = "pass without limit after the core reset";
    enable_ext();
    write_okay(IRQ_ENABLE, 6'h3F);
    decoder_frames.push_back(4);
    send_sector(2);
    wait_frames(1);
    queue_limited(0, LIMIT_SET, 0, 1, 0);
    wait_idle();
    check_status("at the end");
    read_check(PASSES, 1);

    // PASS RECORDS
    phase = "limit records";
    if (passes_started != 7)
      fail($sformatf("%0d passes started, expected 7", passes_started));
    check_limited_pass(0, 5);
    check_limited_pass(1, 31);
    check_limited_pass(2, 0);
    check_limited_pass(3, 0);
    check_limited_pass(4, 31);
    check_limited_pass(6, 0);
    if (record_limit[5] != 1)
      fail($sformatf("the pass stopped by the reset ran with LIMIT %0d in the bench", record_limit[5]));

    check_ends(0, 0, 31);
    check_ends(1, 5, 0);
    check_ends(2, 31, 0);
    check_ends(3, 0, 31);
    check_ends(4, 0, 1);
    check_apart(5, 31, 0, LIMIT_EDGE - 1, "the previous pass's");
    for (int index = 0; index < 5; index++)
      check_apart(index, 1, 0, POSITIONS - 1, "the dropped command's");
    check_apart(0, 0, 0, POSITIONS - 1, "a queued command's");
    check_apart(1, 0, 0, POSITIONS - 1, "a queued command's");
    check_apart(5, 5, 0, stopped_at - 1, "the command cleared by the reset");
    check_apart(5, 0, 0, stopped_at - 1, "the pass after the reset");
    check_apart(6, 1, 0, POSITIONS - 1, "the pass stopped by the reset");
    check_apart(6, 5, 0, POSITIONS - 1, "the command cleared by the reset");

    sweep_commands_at_start();
    run_clipped();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    if (test_name == "xcheck") begin
      // Reset phase alone, for the four-state check of the control outputs.
      cycle_limit = 200;
      reset_block();
      steps(60);
    end else begin
      start_block();
      case (test_name)
        "workload": run_workload();
        "arith": run_arith();
        "random": run_random();
        "core_reset": run_core_reset();
        "axi_reset": run_axi_reset();
        "reset_waiting": run_reset_waiting();
        "collisions": run_collisions();
        "crossing": run_crossing();
        "fifo": run_fifo();
        "counters": run_counters();
        "limit": run_limit();
        default: fail($sformatf("no test named %s", test_name));
      endcase
    end
    steps(20);
    if (error_count == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule

// Slot states, the pass command queue and the timing of each pass.
module nnd_sequencer (
  input  logic        clk,
  input  logic        rst,

  // CAPTURE
  input  logic        beat_valid,
  input  logic        beat_start,
  input  logic        beat_last,
  output logic [1:0]  beat_slot,

  // COMMANDS
  input  logic        command_push,
  input  logic        command_slot,
  input  logic [3:0]  command_set,
  input  logic        command_first,
  input  logic        command_release,
  input  logic [4:0]  command_limit,
  output logic        queue_full,

  // WEIGHT LOAD
  output logic        load_request,
  output logic [3:0]  pass_set,
  input  logic        load_grant,
  input  logic        load_done,

  // BUFFERS
  output logic [1:0]  sample_read_start,
  output logic        ext_read_start,
  input  logic [11:0] position [2],
  input  logic [5:0]  extrinsic,
  input  logic [1:0]  frames_complete,
  output logic        frame_free,

  // DATAPATH
  output logic        x_valid,
  output logic        x_first,
  output logic        x_last,
  output logic [5:0]  x_a,
  output logic [5:0]  x_b,
  output logic [5:0]  x_e,
  input  logic        llr_last,
  input  logic        busy,
  output logic        pipeline_enable,
  output logic [4:0]  pass_limit,

  // STATUS
  output logic [1:0]  slot_state [2],
  output logic [1:0]  queue_depth,
  output logic [1:0]  queue_valid,
  output logic [3:0]  queue_set [2],
  output logic        pass_active,
  output logic        loading,
  output logic        pass_done,
  output logic        sector_full,
  output logic        sector_dropped,
  output logic        sector_aborted,
  output logic [15:0] dropped_count,
  output logic [15:0] aborted_count,
  output logic [31:0] pass_count
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] CAPTURING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam int LAST_POSITION = 4607;

  logic [1:0]  capturing;
  logic [1:0]  open;            // FREE, or CAPTURING and about to be aborted
  logic [1:0]  target;
  logic        sector_start;
  logic [1:0]  slot_full;
  logic        queue_slot [2];
  logic        queue_first [2];
  logic        queue_release [2];
  logic [4:0]  queue_limit [2];
  logic        head_ready;
  logic        pass_start;
  logic        pass_end;
  logic        pass_slot;
  logic        pass_first;
  logic        pass_release;
  logic [3:0]  grant_delay;     // cycles after the weight store read of row 0
  logic [12:0] position_count;

  // SECTOR START
  // A sector start first aborts a slot that is still capturing, so the new
  // sector can take that slot again.
  for (genvar s = 0; s < 2; s++) begin : g_slot_decode
    assign capturing[s] = slot_state[s] == CAPTURING;
    assign open[s] = slot_state[s] == FREE || capturing[s];
  end

  assign sector_start = beat_valid && beat_start;
  assign target[0] = open[0];
  assign target[1] = open[1] && !open[0];
  assign beat_slot = beat_valid ? (beat_start ? target : capturing) : 2'b00;
  assign slot_full = beat_last ? beat_slot : 2'b00;

  assign sector_aborted = sector_start && capturing != 2'b00;
  assign sector_dropped = sector_start && open == 2'b00;
  assign sector_full = slot_full != 2'b00;

  // SLOT STATES
  for (genvar s = 0; s < 2; s++) begin : g_slot_state
    always_ff @(posedge clk) begin
      if (rst)
        slot_state[s] <= FREE;
      else if (sector_start && target[s])
        slot_state[s] <= CAPTURING;
      else if (sector_start && capturing[s])
        slot_state[s] <= FREE;
      else if (slot_full[s])
        slot_state[s] <= FULL;
      else if (pass_end && pass_release && pass_slot == s)
        slot_state[s] <= FREE;
    end
  end

  // SECTOR COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_count <= '0;
      aborted_count <= '0;
    end else begin
      if (sector_dropped && dropped_count != 16'hFFFF)
        dropped_count <= dropped_count + 16'd1;
      if (sector_aborted && aborted_count != 16'hFFFF)
        aborted_count <= aborted_count + 16'd1;
    end
  end

  // COMMAND QUEUE
  // Entry 0 is the head. A push in the cycle of a pop goes behind the entry
  // that stays.
  assign queue_full = queue_depth == 2'd2;
  assign queue_valid = {queue_depth == 2'd2, queue_depth != 2'd0};

  always_ff @(posedge clk) begin
    if (rst)
      queue_depth <= '0;
    else
      queue_depth <= queue_depth + 2'(command_push) - 2'(pass_start);
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      queue_slot[0] <= queue_slot[1];
      queue_set[0] <= queue_set[1];
      queue_first[0] <= queue_first[1];
      queue_release[0] <= queue_release[1];
      queue_limit[0] <= queue_limit[1];
    end
    if (command_push) begin
      queue_slot[queue_depth[0] && !pass_start] <= command_slot;
      queue_set[queue_depth[0] && !pass_start] <= command_set;
      queue_first[queue_depth[0] && !pass_start] <= command_first;
      queue_release[queue_depth[0] && !pass_start] <= command_release;
      queue_limit[queue_depth[0] && !pass_start] <= command_limit;
    end
  end

  // PASS START
  // The drained pipeline, not only the last LLR, gates the start, because the
  // weight load overwrites registers that the pipeline may still be using.
  assign head_ready = queue_depth != 2'd0
                      && slot_state[queue_slot[0]] == FULL
                      && (queue_first[0] || frames_complete != 2'd0);
  assign pass_start = head_ready && !pass_active && !busy;
  assign pass_end = pass_active && llr_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active <= 1'b0;
      loading <= 1'b0;
      load_request <= 1'b0;
      pass_slot <= 1'b0;
      pass_set <= '0;
      pass_first <= 1'b0;
      pass_release <= 1'b0;
      pass_limit <= '0;
    end else begin
      if (pass_start) begin
        pass_active <= 1'b1;
        loading <= 1'b1;
        load_request <= 1'b1;
        pass_slot <= queue_slot[0];
        pass_set <= queue_set[0];
        pass_first <= queue_first[0];
        pass_release <= queue_release[0];
        pass_limit <= queue_limit[0];
      end else begin
        if (pass_end)
          pass_active <= 1'b0;
        if (load_done)
          loading <= 1'b0;
        if (load_grant)
          load_request <= 1'b0;
      end
    end
  end

  assign pass_done = pass_end;
  assign frame_free = pass_end && !pass_first;

  always_ff @(posedge clk) begin
    if (rst)
      pass_count <= '0;
    else if (pass_end)
      pass_count <= pass_count + 32'd1;
  end

  // BUFFER READS
  // The buffers are read from the cycle of the last weight row read, so the
  // last row is in its registers before position 0 reaches the datapath.
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_delay <= '0;
      sample_read_start <= '0;
      ext_read_start <= 1'b0;
    end else begin
      grant_delay <= {grant_delay[2:0], load_grant};
      sample_read_start[0] <= grant_delay[1] && !pass_slot;
      sample_read_start[1] <= grant_delay[1] && pass_slot;
      ext_read_start <= grant_delay[1] && !pass_first;
    end
  end

  // POSITION STREAM
  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
      x_first <= 1'b0;
      x_last <= 1'b0;
      position_count <= '0;
    end else begin
      x_first <= grant_delay[3];
      x_last <= x_valid && position_count == 13'(LAST_POSITION - 1);
      if (grant_delay[3]) begin
        x_valid <= 1'b1;
        position_count <= '0;
      end else if (x_valid) begin
        x_valid <= position_count != 13'(LAST_POSITION);
        position_count <= position_count + 13'd1;
      end
    end
  end

  assign x_a = position[pass_slot][5:0];
  assign x_b = position[pass_slot][11:6];
  assign x_e = pass_first ? 6'd0 : extrinsic;

  // PIPELINE CLOCK
  assign pipeline_enable = pass_active || busy || rst;

endmodule

// Decoder port and the two-frame extrinsic buffer that passes read from.
module nnd_ext_buffer (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         rst,
  input  logic         reset_early,

  // DECODER
  input  logic         ext_valid,
  output logic         ext_ready,
  input  logic [107:0] ext_data,
  input  logic         ext_enable,

  // PASS READ
  input  logic         read_start,
  input  logic         frame_free,       // the pass that read the oldest frame has ended
  output logic [5:0]   extrinsic,
  output logic [1:0]   frames_complete
);

  localparam int FRAME_WORDS = 256;
  localparam int WORD_CYCLES = 18;
  localparam int CAPACITY = 2 * FRAME_WORDS;

  logic         ext_valid_q;
  logic         ext_ready_q;
  logic [107:0] ext_data_q;
  logic         beat;
  logic [8:0]   write_pointer;    // frame in [8], beat in [7:0]
  logic         frame_done;
  logic [1:0]   complete_next;
  logic [8:0]   write_next;
  logic [9:0]   held_next;        // beats held after this cycle
  logic [9:0]   held_limit;
  logic         read_frame;       // oldest frame
  logic         reading;
  logic [7:0]   read_word;
  logic [4:0]   countdown;
  logic         read_now;
  logic         loading;
  logic         loading_frame;
  logic [107:0] word_shift;
  logic         ce [2];
  logic         we [2];
  logic [7:0]   addr [2];
  logic [127:0] rdata [2];

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ext_valid_q <= 1'b0;
      ext_ready_q <= 1'b0;
    end else begin
      ext_valid_q <= ext_valid;
      ext_ready_q <= ext_ready;
    end
  end

  always_ff @(posedge clk)
    ext_data_q <= ext_data;

  assign beat = ext_valid_q && ext_ready_q;

  // FRAME COUNT
  // Beats held are the complete frames and the beats of the frame in progress.
  // A frame stays held until the pass that read it has ended.
  assign frame_done = beat && write_pointer[7:0] == 8'hFF;
  assign complete_next = frames_complete + 2'(frame_done) - 2'(frame_free);
  assign write_next = write_pointer + 9'(beat);
  assign held_next = {complete_next, write_next[7:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      frames_complete <= '0;
      read_frame <= 1'b0;
    end else begin
      write_pointer <= write_next;
      frames_complete <= complete_next;
      if (frame_free)
        read_frame <= !read_frame;
    end
  end

  // READY
  // The beat accepted at the coming edge is not yet counted, so the ready for
  // the edge after it leaves room for both. The early reset takes the ready
  // down before the buffer itself is cleared.
  assign held_limit = held_next + 10'(ext_ready);

  always_ff @(posedge clk) begin
    if (reset_early || rst)
      ext_ready <= 1'b0;
    else
      ext_ready <= ext_enable && held_limit < 10'(CAPACITY);
  end

  // READ SEQUENCE
  assign read_now = read_start || (reading && countdown == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_word <= '0;
      countdown <= '0;
    end else if (read_now) begin
      reading <= read_word != 8'(FRAME_WORDS - 1);
      read_word <= read_word + 8'd1;
      countdown <= 5'(WORD_CYCLES - 1);
    end else if (countdown != '0) begin
      countdown <= countdown - 5'd1;
    end
  end

  // MACROS
  // Frame f lives in macro f. The frame being written is never the one a pass
  // reads, because the read frame stays held until the pass ends.
  for (genvar f = 0; f < 2; f++) begin : g_frame
    assign we[f] = beat && write_pointer[8] == f;
    assign ce[f] = we[f] || (read_now && read_frame == f);
    assign addr[f] = we[f] ? write_pointer[7:0] : read_word;
  end

  nnd_sram_256x128 u_ext_0 (
    .clk   (clk),
    .scan_enable (scan_enable),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata ({20'd0, ext_data_q}),
    .rdata (rdata[0])
  );

  nnd_sram_256x128 u_ext_1 (
    .clk   (clk),
    .scan_enable (scan_enable),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata ({20'd0, ext_data_q}),
    .rdata (rdata[1])
  );

  // READ WORD REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      loading <= 1'b0;
    else
      loading <= read_now;
  end

  always_ff @(posedge clk)
    loading_frame <= read_frame;

  always_ff @(posedge clk)
    if (loading)
      word_shift <= loading_frame ? rdata[1][107:0] : rdata[0][107:0];
    else
      word_shift <= {6'd0, word_shift[107:6]};

  assign extrinsic = word_shift[5:0];

endmodule

// Neural soft-output detector block: top level.
module nnd #(
  parameter int HIDDEN = 5
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // FRONT END
  input  logic         fe_valid,
  input  logic         fe_sector_start,
  input  logic [23:0]  fe_data,

  // DECODER EXTRINSICS
  input  logic         ext_valid,
  output logic         ext_ready,
  input  logic [107:0] ext_data,

  // REFINED LLRS
  output logic         llr_valid,
  output logic         llr_last,
  output logic [5:0]   llr_data,

  // AXI4-LITE
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic reset_early;
  logic rst;
  logic axi_reset;

  nnd_reset_sync #(
    .STAGES      (6),
    .EARLY       (2)
  ) u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_early (reset_early),
    .reset       (rst)
  );

  nnd_reset_sync #(
    .STAGES      (2),
    .EARLY       (2)
  ) u_axi_reset (
    .clk         (axi_clk),
    .reset_n_in  (axi_rst_n),
    .reset_early (),
    .reset       (axi_reset)
  );

  // CAPTURE
  logic         beat_valid;
  logic         beat_start;
  logic         beat_last;
  logic [1:0]   beat_slot;
  logic [1:0]   write_enable;
  logic [8:0]   write_word;
  logic [127:0] write_data [2];

  nnd_capture u_capture (
    .clk             (clk),
    .rst             (rst),
    .scan_enable     (scan_en),
    .fe_valid        (fe_valid),
    .fe_sector_start (fe_sector_start),
    .fe_data         (fe_data),
    .beat_valid      (beat_valid),
    .beat_start      (beat_start),
    .beat_last       (beat_last),
    .beat_slot       (beat_slot),
    .write_enable    (write_enable),
    .write_word      (write_word),
    .write_data      (write_data)
  );

  // SAMPLE SLOTS
  logic [1:0]   sample_read_start;
  logic [11:0]  position [2];
  logic         low_ce [2];
  logic         low_we [2];
  logic [7:0]   low_addr [2];
  logic [127:0] low_wdata [2];
  logic [127:0] low_rdata [2];
  logic         high_ce [2];
  logic         high_we [2];
  logic [7:0]   high_addr [2];
  logic [127:0] high_wdata [2];
  logic [127:0] high_rdata [2];

  nnd_sample_read u_sample_read_0 (
    .clk          (clk),
    .rst          (rst),
    .write_enable (write_enable[0]),
    .write_word   (write_word),
    .write_data   (write_data[0]),
    .read_start   (sample_read_start[0]),
    .position     (position[0]),
    .low_ce       (low_ce[0]),
    .low_we       (low_we[0]),
    .low_addr     (low_addr[0]),
    .low_wdata    (low_wdata[0]),
    .low_rdata    (low_rdata[0]),
    .high_ce      (high_ce[0]),
    .high_we      (high_we[0]),
    .high_addr    (high_addr[0]),
    .high_wdata   (high_wdata[0]),
    .high_rdata   (high_rdata[0])
  );

  nnd_sram_256x128 u_sample_0_lo (
    .clk   (clk),
    .scan_enable (scan_en),
    .ce    (low_ce[0]),
    .we    (low_we[0]),
    .addr  (low_addr[0]),
    .wdata (low_wdata[0]),
    .rdata (low_rdata[0])
  );

  nnd_sram_256x128 u_sample_0_hi (
    .clk   (clk),
    .scan_enable (scan_en),
    .ce    (high_ce[0]),
    .we    (high_we[0]),
    .addr  (high_addr[0]),
    .wdata (high_wdata[0]),
    .rdata (high_rdata[0])
  );

  nnd_sample_read u_sample_read_1 (
    .clk          (clk),
    .rst          (rst),
    .write_enable (write_enable[1]),
    .write_word   (write_word),
    .write_data   (write_data[1]),
    .read_start   (sample_read_start[1]),
    .position     (position[1]),
    .low_ce       (low_ce[1]),
    .low_we       (low_we[1]),
    .low_addr     (low_addr[1]),
    .low_wdata    (low_wdata[1]),
    .low_rdata    (low_rdata[1]),
    .high_ce      (high_ce[1]),
    .high_we      (high_we[1]),
    .high_addr    (high_addr[1]),
    .high_wdata   (high_wdata[1]),
    .high_rdata   (high_rdata[1])
  );

  nnd_sram_256x128 u_sample_1_lo (
    .clk   (clk),
    .scan_enable (scan_en),
    .ce    (low_ce[1]),
    .we    (low_we[1]),
    .addr  (low_addr[1]),
    .wdata (low_wdata[1]),
    .rdata (low_rdata[1])
  );

  nnd_sram_256x128 u_sample_1_hi (
    .clk   (clk),
    .scan_enable (scan_en),
    .ce    (high_ce[1]),
    .we    (high_we[1]),
    .addr  (high_addr[1]),
    .wdata (high_wdata[1]),
    .rdata (high_rdata[1])
  );

  // EXTRINSICS
  logic       ext_enable;
  logic       ext_read_start;
  logic       frame_free;
  logic [5:0] extrinsic;
  logic [1:0] frames_complete;

  nnd_ext_buffer u_ext_buffer (
    .clk             (clk),
    .scan_enable     (scan_en),
    .rst             (rst),
    .reset_early     (reset_early),
    .ext_valid       (ext_valid),
    .ext_ready       (ext_ready),
    .ext_data        (ext_data),
    .ext_enable      (ext_enable),
    .read_start      (ext_read_start),
    .frame_free      (frame_free),
    .extrinsic       (extrinsic),
    .frames_complete (frames_complete)
  );

  // WEIGHTS
  logic                   load_request;
  logic [3:0]             pass_set;
  logic                   load_grant;
  logic                   load_done;
  logic                   access_request;
  logic                   access_write;
  logic [5:0]             access_row;
  logic [2:0]             access_word;
  logic [31:0]            access_wdata;
  logic [3:0]             access_wstrb;
  logic                   access_done;
  logic [31:0]            access_rdata;
  logic [HIDDEN*21*6-1:0] w1;
  logic [HIDDEN*12-1:0]   b1;
  logic [HIDDEN*3*6-1:0]  w2;
  logic [11:0]            b2;
  logic [3:0]             s1;
  logic [3:0]             s2;

  nnd_weights #(
    .HIDDEN         (HIDDEN)
  ) u_weights (
    .clk            (clk),
    .rst            (rst),
    .scan_enable    (scan_en),
    .load_request   (load_request),
    .load_set       (pass_set),
    .load_grant     (load_grant),
    .load_done      (load_done),
    .access_request (access_request),
    .access_write   (access_write),
    .access_row     (access_row),
    .access_word    (access_word),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .w1             (w1),
    .b1             (b1),
    .w2             (w2),
    .b2             (b2),
    .s1             (s1),
    .s2             (s2)
  );

  // SEQUENCER
  logic        command_push;
  logic        command_slot;
  logic [3:0]  command_set;
  logic        command_first;
  logic        command_release;
  logic [4:0]  command_limit;
  logic [4:0]  pass_limit;
  logic        queue_full;
  logic        x_valid;
  logic        x_first;
  logic        x_last;
  logic [5:0]  x_a;
  logic [5:0]  x_b;
  logic [5:0]  x_e;
  logic        busy;
  logic        pipeline_enable;
  logic        pipeline_valid;
  logic        pipeline_last;
  logic [5:0]  pipeline_data;
  logic [1:0]  slot_state [2];
  logic [1:0]  queue_depth;
  logic [1:0]  queue_valid;
  logic [3:0]  queue_set [2];
  logic        pass_active;
  logic        loading;
  logic        pass_done;
  logic        llr_clipped;
  logic        sector_full;
  logic        sector_dropped;
  logic        sector_aborted;
  logic [15:0] dropped_count;
  logic [15:0] aborted_count;
  logic [31:0] pass_count;

  nnd_sequencer u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .beat_valid        (beat_valid),
    .beat_start        (beat_start),
    .beat_last         (beat_last),
    .beat_slot         (beat_slot),
    .command_push      (command_push),
    .command_slot      (command_slot),
    .command_set       (command_set),
    .command_first     (command_first),
    .command_release   (command_release),
    .command_limit     (command_limit),
    .queue_full        (queue_full),
    .load_request      (load_request),
    .pass_set          (pass_set),
    .load_grant        (load_grant),
    .load_done         (load_done),
    .sample_read_start (sample_read_start),
    .ext_read_start    (ext_read_start),
    .position          (position),
    .extrinsic         (extrinsic),
    .frames_complete   (frames_complete),
    .frame_free        (frame_free),
    .x_valid           (x_valid),
    .x_first           (x_first),
    .x_last            (x_last),
    .x_a               (x_a),
    .x_b               (x_b),
    .x_e               (x_e),
    .llr_last          (pipeline_last),
    .busy              (busy),
    .pipeline_enable   (pipeline_enable),
    .pass_limit        (pass_limit),
    .slot_state        (slot_state),
    .queue_depth       (queue_depth),
    .queue_valid       (queue_valid),
    .queue_set         (queue_set),
    .pass_active       (pass_active),
    .loading           (loading),
    .pass_done         (pass_done),
    .sector_full       (sector_full),
    .sector_dropped    (sector_dropped),
    .sector_aborted    (sector_aborted),
    .dropped_count     (dropped_count),
    .aborted_count     (aborted_count),
    .pass_count        (pass_count)
  );

  // DATAPATH
  logic pipeline_clk;

  nnd_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .scan_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  nnd_datapath #(
    .HIDDEN    (HIDDEN)
  ) u_datapath (
    .clk       (pipeline_clk),
    .rst       (rst),
    .x_valid   (x_valid),
    .x_first   (x_first),
    .x_last    (x_last),
    .x_a       (x_a),
    .x_b       (x_b),
    .x_e       (x_e),
    .w1        (w1),
    .b1        (b1),
    .w2        (w2),
    .b2        (b2),
    .s1        (s1),
    .s2        (s2),
    .limit     (pass_limit),
    .llr_valid (pipeline_valid),
    .llr_last  (pipeline_last),
    .llr_data  (pipeline_data),
    .llr_clipped (llr_clipped),
    .busy      (busy)
  );

  // LLR PORT REGISTERS
  // The LLR port is registered once more on the free clock, because port
  // registers stay off the gated branches of the clock tree.
  always_ff @(posedge clk) begin
    if (rst) begin
      llr_valid <= 1'b0;
      llr_last <= 1'b0;
    end else begin
      llr_valid <= pipeline_valid;
      llr_last <= pipeline_last;
    end
  end

  always_ff @(posedge clk)
    llr_data <= pipeline_data;

  // REGISTERS
  logic        req_toggle;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack_toggle;
  logic        ack_error;
  logic [31:0] ack_rdata;
  logic        core_reset_view;
  logic        irq_level;

  nnd_regs #(
    .HIDDEN          (HIDDEN)
  ) u_regs (
    .clk             (clk),
    .rst             (rst),
    .reset_early     (reset_early),
    .axi_reset       (axi_reset),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .ack_toggle      (ack_toggle),
    .ack_error       (ack_error),
    .ack_rdata       (ack_rdata),
    .core_reset_view (core_reset_view),
    .irq_level       (irq_level),
    .ext_enable      (ext_enable),
    .command_push    (command_push),
    .command_slot    (command_slot),
    .command_set     (command_set),
    .command_first   (command_first),
    .command_release (command_release),
    .command_limit   (command_limit),
    .queue_full      (queue_full),
    .access_request  (access_request),
    .access_write    (access_write),
    .access_row      (access_row),
    .access_word     (access_word),
    .access_wdata    (access_wdata),
    .access_wstrb    (access_wstrb),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .slot_state      (slot_state),
    .queue_depth     (queue_depth),
    .queue_valid     (queue_valid),
    .queue_set       (queue_set),
    .frames_complete (frames_complete),
    .pass_active     (pass_active),
    .loading         (loading),
    .pass_set        (pass_set),
    .pass_done       (pass_done),
    .llr_clipped     (llr_clipped),
    .sector_full     (sector_full),
    .sector_dropped  (sector_dropped),
    .sector_aborted  (sector_aborted),
    .dropped_count   (dropped_count),
    .aborted_count   (aborted_count),
    .pass_count      (pass_count)
  );

  // AXI4-LITE SLAVE
  nnd_axi_slave u_axi_slave (
    .axi_clk         (axi_clk),
    .axi_reset       (axi_reset),
    .axi_rst_n       (axi_rst_n),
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
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .ack_toggle      (ack_toggle),
    .ack_error       (ack_error),
    .ack_rdata       (ack_rdata),
    .core_reset_view (core_reset_view),
    .irq_level       (irq_level)
  );

  // SCAN
  // The chains are stitched after placement and drive these ports then.
  assign scan_out = '0;

endmodule

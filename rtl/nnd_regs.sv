// Register file and weight store access, serving the requests of the AXI4-Lite slave.
module nnd_regs #(
  parameter int HIDDEN = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        reset_early,
  input  logic        axi_reset,

  // SLAVE HANDSHAKE
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        ack_toggle,
  output logic        ack_error,
  output logic [31:0] ack_rdata,
  output logic        core_reset_view,
  output logic        irq_level,

  // CONTROL
  output logic        ext_enable,

  // COMMANDS
  output logic        command_push,
  output logic        command_slot,
  output logic [3:0]  command_set,
  output logic        command_first,
  output logic        command_release,
  output logic [4:0]  command_limit,
  input  logic        queue_full,

  // WEIGHT STORE
  output logic        access_request,
  output logic        access_write,
  output logic [5:0]  access_row,
  output logic [2:0]  access_word,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic        access_done,
  input  logic [31:0] access_rdata,

  // STATUS
  input  logic [1:0]  slot_state [2],
  input  logic [1:0]  queue_depth,
  input  logic [1:0]  queue_valid,
  input  logic [3:0]  queue_set [2],
  input  logic [1:0]  frames_complete,
  input  logic        pass_active,
  input  logic        loading,
  input  logic [3:0]  pass_set,

  // EVENTS
  input  logic        pass_done,
  input  logic        llr_clipped,
  input  logic        sector_full,
  input  logic        sector_dropped,
  input  logic        sector_aborted,
  input  logic [15:0] dropped_count,
  input  logic [15:0] aborted_count,
  input  logic [31:0] pass_count
);

  localparam logic [2:0] ID = 3'd0;
  localparam logic [2:0] CTRL = 3'd1;
  localparam logic [2:0] STATUS = 3'd2;
  localparam logic [2:0] CAUSE = 3'd3;
  localparam logic [2:0] IRQ_ENABLE = 3'd4;
  localparam logic [2:0] COMMAND = 3'd5;
  localparam logic [2:0] SECTORS = 3'd6;
  localparam logic [2:0] PASSES = 3'd7;
  localparam logic [23:0] ID_CODE = 24'h4E4E44;

  logic        req_seen;
  logic        pending;
  logic        weights_space;
  logic        register_space;
  logic [2:0]  index;
  logic        register_done;
  logic        carried_out;
  logic        error;
  logic        register_write;
  logic        lane_write;      // a register write with byte lane 0
  logic        overflow;
  logic        conflict;
  logic [3:0]  access_set;
  logic [6:0]  cause;
  logic [6:0]  cause_set;
  logic [6:0]  irq_enable;

  // The clear of CAUSE stays a named net, so that a metal-only change reads
  // the clear strobe instead of a decode of its own.
  (* keep *) logic [6:0] cause_clear;
  logic [31:0] register_rdata;

  // Register selects stay named nets, so that a metal-only ECO can tap them.
  (* keep *) logic id_read;
  (* keep *) logic ctrl_read;
  (* keep *) logic status_read;
  (* keep *) logic cause_read;
  (* keep *) logic irq_enable_read;
  (* keep *) logic sectors_read;
  (* keep *) logic passes_read;
  (* keep *) logic ctrl_write;
  (* keep *) logic cause_write;        // CAUSE clear strobe
  (* keep *) logic irq_enable_write;
  (* keep *) logic command_write;

  // REQUEST
  // Nothing is carried out from the early core reset on, nor while the AXI
  // reset is seen, so a transfer that the slave drops or answers with SLVERR
  // never takes effect.
  assign pending = req_toggle != req_seen && !reset_early && !rst && !axi_reset;
  assign weights_space = req_addr[11];
  assign register_space = req_addr[11:5] == '0;
  assign index = req_addr[4:2];
  assign register_done = pending && !weights_space;
  assign carried_out = register_done || access_done;

  assign register_write = register_done && register_space && req_write;
  assign lane_write = register_write && req_wstrb[0];

  // REGISTER SELECTS
  assign ctrl_write = lane_write && index == CTRL;
  assign cause_write = lane_write && index == CAUSE;
  assign irq_enable_write = lane_write && index == IRQ_ENABLE;
  assign command_write = register_write && index == COMMAND;

  assign id_read = register_space && !req_write && index == ID;
  assign ctrl_read = register_space && !req_write && index == CTRL;
  assign status_read = register_space && !req_write && index == STATUS;
  assign cause_read = register_space && !req_write && index == CAUSE;
  assign irq_enable_read = register_space && !req_write && index == IRQ_ENABLE;
  assign sectors_read = register_space && !req_write && index == SECTORS;
  assign passes_read = register_space && !req_write && index == PASSES;

  assign overflow = command_write && queue_full;
  assign error = (register_done && !register_space) || overflow;

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (rst || axi_reset) begin
      req_seen <= 1'b0;
      ack_toggle <= 1'b0;
    end else if (carried_out) begin
      req_seen <= req_toggle;
      ack_toggle <= !ack_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      ack_error <= 1'b0;
    else if (carried_out)
      ack_error <= error;
  end

  always_ff @(posedge clk)
    if (carried_out)
      ack_rdata <= weights_space ? access_rdata : register_rdata;

  assign core_reset_view = reset_early || rst;

  // READ DATA
  assign register_rdata = ({32{id_read}} & {ID_CODE, 4'd0, 4'(HIDDEN)})
                          | ({32{ctrl_read}} & 32'(ext_enable))
                          | ({32{status_read}} & 32'({loading, pass_active, frames_complete, queue_depth,
                                                       slot_state[1], slot_state[0]}))
                          | ({32{cause_read}} & 32'(cause))
                          | ({32{irq_enable_read}} & 32'(irq_enable))
                          | ({32{sectors_read}} & {aborted_count, dropped_count})
                          | ({32{passes_read}} & pass_count);

  // WEIGHT STORE
  assign access_request = pending && weights_space;
  assign access_write = req_write;
  assign access_row = req_addr[10:5];
  assign access_word = req_addr[4:2];
  assign access_wdata = req_wdata;
  assign access_wstrb = req_wstrb;

  // A write conflicts with a queued command or with a pass still loading,
  // which includes a pass whose load waits for this write to finish.
  assign access_set = req_addr[10:7];
  assign conflict = access_done && req_write
                    && ((queue_valid[0] && queue_set[0] == access_set)
                        || (queue_valid[1] && queue_set[1] == access_set)
                        || (loading && pass_set == access_set));

  // COMMAND
  // COMMAND acts on every write, whatever the strobes.
  assign command_push = command_write && !queue_full;
  assign command_slot = req_wdata[0];
  assign command_set = req_wdata[7:4];
  assign command_first = req_wdata[8];
  assign command_release = req_wdata[9];
  assign command_limit = req_wdata[14:10];

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst)
      ext_enable <= 1'b0;
    else if (ctrl_write)
      ext_enable <= req_wdata[0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      irq_enable <= '0;
    else if (irq_enable_write)
      irq_enable <= req_wdata[6:0];
  end

  // CAUSE
  // A new event wins over a clear in the same cycle.
  // LLR_CLIPPED belongs to the pass whose end sets PASS_DONE in the same edge.
  assign cause_set = {pass_done && llr_clipped, conflict, overflow, sector_aborted, sector_dropped, sector_full,
                      pass_done};
  assign cause_clear = cause_write ? req_wdata[6:0] : '0;

  always_ff @(posedge clk) begin
    if (rst)
      cause <= '0;
    else
      cause <= (cause & ~cause_clear) | cause_set;
  end

  always_ff @(posedge clk) begin
    if (rst)
      irq_level <= 1'b0;
    else
      irq_level <= |(cause & irq_enable);
  end

endmodule

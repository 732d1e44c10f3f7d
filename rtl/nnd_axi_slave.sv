// AXI4-Lite slave that hands one transfer at a time to the register file.
module nnd_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        axi_rst_n,    // the asynchronous port, for bvalid, rvalid and irq only

  // AXI4-LITE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // REQUEST TO THE CORE CLOCK DOMAIN
  output logic        req_toggle,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack_toggle,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,
  input  logic        core_reset_view,
  input  logic        irq_level
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic core_reset_seen;
  logic pending;          // handed over, not yet acknowledged
  logic ack_seen;
  logic write_valid;
  logic offer;
  logic take_write;
  logic take_read;
  logic acknowledged;
  logic aborted;
  logic finished;
  logic failed;
  logic write_error;
  logic read_error;
  logic response_reset;

  // RESPONSE RESET
  // bvalid, rvalid and irq must be low from the first edge that samples the
  // AXI reset, so their registers also take the port itself. Only its
  // assertion counts there: at its release the synchronized reset still holds
  // them low for two more edges, so the release changes none of their inputs.
  assign response_reset = axi_reset || !axi_rst_n;

  // CORE RESET VIEW
  always_ff @(posedge axi_clk)
    core_reset_seen <= core_reset_view;

  // HANDSHAKE DECODE
  // The registered view decides between an acknowledge and an abort, so that
  // an acknowledge that is already visible when the core reset is first seen
  // still gets its own response. The raw view only holds the readies low.
  assign write_valid = s_axi_awvalid && s_axi_wvalid;
  assign offer = !pending && !s_axi_bvalid && !s_axi_rvalid && !s_axi_awready && !s_axi_arready
                 && !core_reset_seen && !core_reset_view;
  assign take_write = s_axi_awready && write_valid;
  assign take_read = s_axi_arready && s_axi_arvalid;
  assign acknowledged = pending && !core_reset_seen && ack_toggle != ack_seen;
  assign aborted = pending && core_reset_seen;
  assign finished = acknowledged || aborted;
  assign failed = aborted || ack_error;

  // READIES
  // A write is taken only with its address and data together. A write and a
  // read that are valid in the same cycle are served write first.
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= offer && write_valid;
      s_axi_wready <= offer && write_valid;
      s_axi_arready <= offer && !write_valid && s_axi_arvalid;
    end
  end

  // REQUEST
  always_ff @(posedge axi_clk) begin
    if (take_write) begin
      req_write <= 1'b1;
      req_addr <= s_axi_awaddr;
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end else if (take_read) begin
      req_write <= 1'b0;
      req_addr <= s_axi_araddr;
    end
  end

  // TOGGLE HANDSHAKE
  // Both toggles are held at zero while the core is in reset, because the
  // register file clears its own side then and both must agree afterwards.
  always_ff @(posedge axi_clk) begin
    if (axi_reset || core_reset_seen) begin
      req_toggle <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      if (take_write || take_read)
        req_toggle <= !req_toggle;
      if (acknowledged)
        ack_seen <= ack_toggle;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset)
      pending <= 1'b0;
    else if (take_write || take_read)
      pending <= 1'b1;
    else if (finished)
      pending <= 1'b0;
  end

  // WRITE RESPONSE
  assign s_axi_bresp = write_error ? SLVERR : OKAY;

  always_ff @(posedge axi_clk) begin
    if (response_reset)
      s_axi_bvalid <= 1'b0;
    else if (finished && req_write)
      s_axi_bvalid <= 1'b1;
    else if (s_axi_bready)
      s_axi_bvalid <= 1'b0;
  end

  always_ff @(posedge axi_clk)
    if (axi_reset)
      write_error <= 1'b0;
    else if (finished && req_write)
      write_error <= failed;

  // READ RESPONSE
  assign s_axi_rresp = read_error ? SLVERR : OKAY;

  always_ff @(posedge axi_clk) begin
    if (response_reset)
      s_axi_rvalid <= 1'b0;
    else if (finished && !req_write)
      s_axi_rvalid <= 1'b1;
    else if (s_axi_rready)
      s_axi_rvalid <= 1'b0;
  end

  always_ff @(posedge axi_clk)
    if (axi_reset)
      read_error <= 1'b0;
    else if (finished && !req_write)
      read_error <= failed;

  always_ff @(posedge axi_clk)
    if (finished && !req_write)
      s_axi_rdata <= aborted ? '0 : ack_rdata;

  // INTERRUPT
  always_ff @(posedge axi_clk)
    if (response_reset)
      irq <= 1'b0;
    else
      irq <= irq_level;

endmodule

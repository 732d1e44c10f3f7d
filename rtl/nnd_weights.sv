// Weight store, its register access, and the weight registers loaded at each pass.
module nnd_weights #(
  parameter int HIDDEN = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_enable,

  // WEIGHT LOAD
  input  logic                   load_request,
  input  logic [3:0]             load_set,
  output logic                   load_grant,     // row 0 is read this cycle
  output logic                   load_done,      // the last row is taken this cycle

  // REGISTER ACCESS
  input  logic                   access_request,
  input  logic                   access_write,
  input  logic [5:0]             access_row,
  input  logic [2:0]             access_word,
  input  logic [31:0]            access_wdata,
  input  logic [3:0]             access_wstrb,
  output logic                   access_done,
  output logic [31:0]            access_rdata,

  // WEIGHT REGISTERS
  output logic [HIDDEN*21*6-1:0] w1,
  output logic [HIDDEN*12-1:0]   b1,
  output logic [HIDDEN*3*6-1:0]  w2,
  output logic [11:0]            b2,
  output logic [3:0]             s1,
  output logic [3:0]             s2
);

  // Field offsets in the 1,024-bit set, row 4s in the lowest 256 bits.
  localparam int W1_OFFSET = 0;
  localparam int W1_WIDTH = HIDDEN * 21 * 6;
  localparam int W2_OFFSET = 630;
  localparam int W2_WIDTH = HIDDEN * 3 * 6;
  localparam int B1_OFFSET = 720;
  localparam int B1_WIDTH = HIDDEN * 12;
  localparam int TAIL_OFFSET = 780;  // b2, s1 and s2
  localparam int TAIL_WIDTH = 20;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    ACCESS_READ,
    ACCESS_WRITE
  } store_state_t;

  store_state_t  state;
  logic [3:0]    set;
  logic [1:0]    row;
  logic [3:0]    row_read;       // row r of the set is read this cycle
  logic [3:0]    row_capture;    // row r of the set arrives this cycle
  logic          store_ce;
  logic          store_we;
  logic [5:0]    store_addr;
  logic [255:0]  store_rdata;
  logic [255:0]  merged;
  logic [255:0]  row_write;      // row read back with the written bytes replaced
  logic [TAIL_WIDTH-1:0] tail;

  // STORE SEQUENCE
  // A load takes the store ahead of a waiting access. An access that has
  // started finishes first, so its write lands before the load reads the row.
  // An access whose request drops, because of a reset, ends without its write.
  assign load_grant = state == IDLE && load_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      row <= '0;
    end else begin
      case (state)
        IDLE:
          if (load_request) begin
            state <= LOAD;
            row <= 2'd1;
          end else if (access_request) begin
            state <= ACCESS_READ;
          end
        LOAD: begin
          row <= row + 2'd1;
          if (row == 2'd3)
            state <= IDLE;
        end
        ACCESS_READ:
          if (access_request && access_write)
            state <= ACCESS_WRITE;
          else
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk)
    if (load_grant)
      set <= load_set;

  // STORE PORT
  always_comb begin
    store_ce = 1'b0;
    store_we = 1'b0;
    store_addr = access_row;
    row_read = '0;
    case (state)
      IDLE:
        if (load_request) begin
          store_ce = 1'b1;
          store_addr = {load_set, 2'd0};
          row_read[0] = 1'b1;
        end else begin
          store_ce = access_request;
        end
      LOAD: begin
        store_ce = 1'b1;
        store_addr = {set, row};
        row_read[row] = 1'b1;
      end
      ACCESS_WRITE: begin
        store_ce = access_request;
        store_we = 1'b1;
      end
      default: ;
    endcase
  end

  nnd_sram_64x256 u_weight_store (
    .clk   (clk),
    .scan_enable (scan_enable),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (row_write),
    .rdata (store_rdata)
  );

  // ACCESS
  always_comb
    for (int j = 0; j < 8; j++)
      for (int b = 0; b < 4; b++)
        if (access_word == 3'(j) && access_wstrb[b])
          merged[32*j+8*b +: 8] = access_wdata[8*b +: 8];
        else
          merged[32*j+8*b +: 8] = store_rdata[32*j+8*b +: 8];

  always_ff @(posedge clk)
    if (state == ACCESS_READ)
      row_write <= merged;

  assign access_rdata = store_rdata[32*access_word +: 32];
  assign access_done = access_request && (state == ACCESS_WRITE || (state == ACCESS_READ && !access_write));

  // WEIGHT REGISTERS
  // Each row has its own clock gate, open only in the cycle its read data
  // arrives, so the registers need no load multiplexers.
  always_ff @(posedge clk) begin
    if (rst)
      row_capture <= '0;
    else
      row_capture <= row_read;
  end

  assign load_done = row_capture[3];

  for (genvar r = 0; r < 4; r++) begin : g_row
    localparam int ROW_LOW = 256 * r;
    localparam int ROW_HIGH = 256 * r + 256;
    localparam int W1_LOW = W1_OFFSET > ROW_LOW ? W1_OFFSET : ROW_LOW;
    localparam int W1_HIGH = W1_OFFSET + W1_WIDTH < ROW_HIGH ? W1_OFFSET + W1_WIDTH : ROW_HIGH;
    localparam int W2_LOW = W2_OFFSET > ROW_LOW ? W2_OFFSET : ROW_LOW;
    localparam int W2_HIGH = W2_OFFSET + W2_WIDTH < ROW_HIGH ? W2_OFFSET + W2_WIDTH : ROW_HIGH;
    localparam int B1_LOW = B1_OFFSET > ROW_LOW ? B1_OFFSET : ROW_LOW;
    localparam int B1_HIGH = B1_OFFSET + B1_WIDTH < ROW_HIGH ? B1_OFFSET + B1_WIDTH : ROW_HIGH;
    localparam int TAIL_LOW = TAIL_OFFSET > ROW_LOW ? TAIL_OFFSET : ROW_LOW;
    localparam int TAIL_HIGH = TAIL_OFFSET + TAIL_WIDTH < ROW_HIGH ? TAIL_OFFSET + TAIL_WIDTH : ROW_HIGH;

    logic row_clk;

    nnd_clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (row_capture[r] || rst),
      .scan_enable (scan_enable),
      .gated_clk   (row_clk)
    );

    if (W1_HIGH > W1_LOW) begin : g_w1
      logic [W1_HIGH-W1_LOW-1:0] part;

      always_ff @(posedge row_clk)
        part <= store_rdata[W1_LOW-ROW_LOW +: W1_HIGH-W1_LOW];

      assign w1[W1_LOW-W1_OFFSET +: W1_HIGH-W1_LOW] = part;
    end

    if (W2_HIGH > W2_LOW) begin : g_w2
      logic [W2_HIGH-W2_LOW-1:0] part;

      always_ff @(posedge row_clk)
        part <= store_rdata[W2_LOW-ROW_LOW +: W2_HIGH-W2_LOW];

      assign w2[W2_LOW-W2_OFFSET +: W2_HIGH-W2_LOW] = part;
    end

    if (B1_HIGH > B1_LOW) begin : g_b1
      logic [B1_HIGH-B1_LOW-1:0] part;

      always_ff @(posedge row_clk)
        part <= store_rdata[B1_LOW-ROW_LOW +: B1_HIGH-B1_LOW];

      assign b1[B1_LOW-B1_OFFSET +: B1_HIGH-B1_LOW] = part;
    end

    if (TAIL_HIGH > TAIL_LOW) begin : g_tail
      logic [TAIL_HIGH-TAIL_LOW-1:0] part;

      always_ff @(posedge row_clk)
        part <= store_rdata[TAIL_LOW-ROW_LOW +: TAIL_HIGH-TAIL_LOW];

      assign tail[TAIL_LOW-TAIL_OFFSET +: TAIL_HIGH-TAIL_LOW] = part;
    end
  end

  assign b2 = tail[11:0];
  assign s1 = tail[15:12];
  assign s2 = tail[19:16];

endmodule

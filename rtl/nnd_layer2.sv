// Layer two over three positions of the hidden channels, and the output LLR.
module nnd_layer2 #(
  parameter int HIDDEN = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [HIDDEN-1:0][4:0] hidden,
  input  logic                   hidden_valid,
  input  logic                   hidden_first,
  input  logic                   hidden_last,
  input  logic [5:0]             e_output,

  input  logic [HIDDEN*3*6-1:0]  w2,
  input  logic [11:0]            b2,
  input  logic [3:0]             s2,
  input  logic [4:0]             limit,

  output logic                   llr_valid,
  output logic                   llr_last,
  output logic [5:0]             llr_data,
  output logic                   llr_clipped,   // some LLR of the pass so far bounded, this one included
  output logic                   busy
);

  localparam int SUM_WIDTH = $clog2(2048 + 3*HIDDEN*992 + 1) + 1;  // 15 bits up to HIDDEN = 4, 16 at 5
  localparam int ROUND_WIDTH = (SUM_WIDTH > 16 ? SUM_WIDTH : 16) + 1;

  logic [4:0]                    hidden_window [HIDDEN][2];  // [channel][t + 1], t = -1 and 0
  logic [4:0]                    hidden_tap [HIDDEN][3];     // [channel][t + 1]
  logic signed [10:0]            product [HIDDEN][3];        // [channel][t + 1]
  logic signed [SUM_WIDTH-1:0]   sum;
  logic signed [SUM_WIDTH-1:0]   sum_next;
  logic signed [ROUND_WIDTH-1:0] half;
  logic signed [ROUND_WIDTH-1:0] rounded;
  logic signed [ROUND_WIDTH-1:0] scaled;
  logic signed [5:0]             y;
  logic signed [6:0]             difference;
  logic signed [6:0]             upper;
  logic signed [6:0]             lower;
  (* keep *) logic               below_lower;  // ECO hook
  (* keep *) logic               above_upper;  // ECO hook
  logic                          llr_bounded;
  logic                          pass_clipped;
  logic                          center_valid;
  logic                          center_first;
  logic                          center_last;
  logic [2:0]                    valid;                      // per stage up to y
  logic [2:0]                    last;

  // HIDDEN WINDOW
  always_ff @(posedge clk)
    for (int k = 0; k < HIDDEN; k++) begin
      hidden_window[k][1] <= hidden[k];
      hidden_window[k][0] <= hidden_window[k][1];
    end

  // The neighbors of the first and last positions read zero, not the hidden
  // values that layer one computed there from the padding.
  always_comb
    for (int k = 0; k < HIDDEN; k++) begin
      hidden_tap[k][0] = center_first ? '0 : hidden_window[k][0];
      hidden_tap[k][1] = hidden_window[k][1];
      hidden_tap[k][2] = center_last ? '0 : hidden[k];
    end

  // PRODUCTS
  always_ff @(posedge clk)
    for (int k = 0; k < HIDDEN; k++)
      for (int j = 0; j < 3; j++)
        product[k][j] <= $signed(w2[6*(k*3 + j) +: 6]) * $signed({1'b0, hidden_tap[k][j]});

  // SUM AND BIAS
  always_comb begin
    sum_next = SUM_WIDTH'($signed(b2));
    for (int k = 0; k < HIDDEN; k++)
      for (int j = 0; j < 3; j++)
        sum_next += SUM_WIDTH'(product[k][j]);
  end

  always_ff @(posedge clk)
    sum <= sum_next;

  // ROUNDING SHIFT AND SATURATION
  // Ties round away from zero, so a negative sum takes one less than half a step.
  assign half = ROUND_WIDTH'((32'd1 << s2) >> 1);
  assign rounded = ROUND_WIDTH'(sum) + half - ROUND_WIDTH'(sum < 0 && s2 != 0);
  assign scaled = rounded >>> s2;

  always_ff @(posedge clk)
    if (scaled < -32)
      y <= 6'b100000;
    else if (scaled > 31)
      y <= 6'b011111;
    else
      y <= scaled[5:0];

  // OUTPUT
  // A limit L from 1 to 31 bounds the LLR to [-L, L]; limit 0 leaves the
  // plain saturation to [-32, 31]. The limit is static for the whole pass.
  assign difference = 7'(y) - 7'($signed(e_output));
  assign upper = limit == '0 ? 7'sd31 : $signed({2'b00, limit});
  assign lower = limit == '0 ? -7'sd32 : -$signed({2'b00, limit});

  assign below_lower = difference < lower;
  assign above_upper = difference > upper;

  always_ff @(posedge clk)
    if (below_lower)
      llr_data <= lower[5:0];
    else if (above_upper)
      llr_data <= upper[5:0];
    else
      llr_data <= difference[5:0];

  // CLIPPED LLRS
  // The pass flag is cleared at the pass's last LLR, where the register file
  // has just read it, which leaves it clear at the next pass's first LLR.
  always_ff @(posedge clk)
    llr_bounded <= below_lower || above_upper;

  always_ff @(posedge clk)
    if (rst || (llr_valid && llr_last))
      pass_clipped <= 1'b0;
    else if (llr_valid && llr_bounded)
      pass_clipped <= 1'b1;

  assign llr_clipped = llr_valid && (pass_clipped || llr_bounded);

  // POSITION FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      center_valid <= 1'b0;
      center_first <= 1'b0;
      center_last <= 1'b0;
      valid <= '0;
      last <= '0;
      llr_valid <= 1'b0;
      llr_last <= 1'b0;
    end else begin
      center_valid <= hidden_valid;
      center_first <= hidden_first;
      center_last <= hidden_last;
      valid <= {valid[1:0], center_valid};
      last <= {last[1:0], center_last};
      llr_valid <= valid[2];
      llr_last <= last[2];
    end
  end

  assign busy = center_valid | (|valid) | llr_valid;

endmodule

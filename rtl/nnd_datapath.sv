// Convolution datapath: sample windows, layer one and layer two.
module nnd_datapath #(
  parameter int HIDDEN = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   x_valid,
  input  logic                   x_first,
  input  logic                   x_last,
  input  logic [5:0]             x_a,
  input  logic [5:0]             x_b,
  input  logic [5:0]             x_e,

  input  logic [HIDDEN*21*6-1:0] w1,
  input  logic [HIDDEN*12-1:0]   b1,
  input  logic [HIDDEN*3*6-1:0]  w2,
  input  logic [11:0]            b2,
  input  logic [3:0]             s1,
  input  logic [3:0]             s2,
  input  logic [4:0]             limit,

  output logic                   llr_valid,
  output logic                   llr_last,
  output logic [5:0]             llr_data,
  output logic                   llr_clipped,
  output logic                   busy
);

  localparam int E_DELAY = 8;  // four stages in each layer

  logic signed [5:0]      tap [3][7];
  logic                   center_valid;
  logic                   center_first;
  logic                   center_last;
  logic [5:0]             e_output;
  logic [HIDDEN-1:0][4:0] hidden;
  logic                   hidden_valid;
  logic                   hidden_first;
  logic                   hidden_last;
  logic                   window_busy;
  logic                   layer1_busy;
  logic                   layer2_busy;

  nnd_window #(
    .E_DELAY      (E_DELAY)
  ) u_window (
    .clk          (clk),
    .rst          (rst),
    .x_valid      (x_valid),
    .x_first      (x_first),
    .x_last       (x_last),
    .x_a          (x_a),
    .x_b          (x_b),
    .x_e          (x_e),
    .tap          (tap),
    .center_valid (center_valid),
    .center_first (center_first),
    .center_last  (center_last),
    .e_output     (e_output),
    .busy         (window_busy)
  );

  nnd_layer1 #(
    .HIDDEN       (HIDDEN)
  ) u_layer1 (
    .clk          (clk),
    .rst          (rst),
    .tap          (tap),
    .center_valid (center_valid),
    .center_first (center_first),
    .center_last  (center_last),
    .w1           (w1),
    .b1           (b1),
    .s1           (s1),
    .hidden       (hidden),
    .hidden_valid (hidden_valid),
    .hidden_first (hidden_first),
    .hidden_last  (hidden_last),
    .busy         (layer1_busy)
  );

  nnd_layer2 #(
    .HIDDEN       (HIDDEN)
  ) u_layer2 (
    .clk          (clk),
    .rst          (rst),
    .hidden       (hidden),
    .hidden_valid (hidden_valid),
    .hidden_first (hidden_first),
    .hidden_last  (hidden_last),
    .e_output     (e_output),
    .w2           (w2),
    .b2           (b2),
    .s2           (s2),
    .limit        (limit),
    .llr_valid    (llr_valid),
    .llr_last     (llr_last),
    .llr_data     (llr_data),
    .llr_clipped  (llr_clipped),
    .busy         (layer2_busy)
  );

  assign busy = x_valid | window_busy | layer1_busy | layer2_busy;

endmodule

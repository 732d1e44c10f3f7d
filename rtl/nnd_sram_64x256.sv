// Single-port 64 x 256 SRAM, clocked only in the cycles that access it.
module nnd_sram_64x256 #(
  // Drive of the clock gate, sized for the macro clock pin: at SS into 30 fF
  // the kit's tables give about 61 ps with drive 5, against about 97 ps with
  // the pipeline gates' drive 2.
  parameter int CLOCK_DRIVE = 5
) (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic macro_clk;

  // CLOCK GATE
  // The macro's clock pin takes its internal energy on every edge, ce high or
  // not, so the macro sees an edge only where ce is high. Its inputs and ce at
  // that edge are those of the free clock. ce is a decode of registered state
  // in every user, and the gate's latch holds it through the high phase. In
  // shift the test enable opens the gate, as it does the pipeline gates.
  nnd_clock_gate #(
    .DRIVE (CLOCK_DRIVE)
  ) u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .scan_enable (scan_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

// Integrated clock gate with a scan override.
module nnd_clock_gate #(
  // Drive strength of the kit cell: 2 for the pipeline gates, which feed a
  // clock tree; the SRAM wrappers give a stronger one for the macro clock
  // pin, which the gate drives directly.
  parameter int DRIVE = 2
) (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clk
);

  // The kit cell is instantiated, not modelled with a latch process, because
  // simulators differ on whether a flop behind it sees the enable before or
  // after the clock edge.
  if (DRIVE == 2) begin : g_x2
    ICGx2_ASAP7_75t_L u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_enable),
      .GCLK (gated_clk)
    );
  end else if (DRIVE == 3) begin : g_x3
    ICGx3_ASAP7_75t_L u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_enable),
      .GCLK (gated_clk)
    );
  end else if (DRIVE == 4) begin : g_x4
    ICGx4_ASAP7_75t_L u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_enable),
      .GCLK (gated_clk)
    );
  end else if (DRIVE == 5) begin : g_x5
    ICGx5_ASAP7_75t_L u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_enable),
      .GCLK (gated_clk)
    );
  end else begin : g_unsupported
    $error("nnd_clock_gate: DRIVE %0d is not 2 to 5", DRIVE);
  end

endmodule

// Integrated clock gate around the kit's ICG cell.
module oct_clock_gate (
  input  logic clock,
  input  logic reset,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clock
);

  logic gate_enable;

  // The domain reset opens the gate, so gated registers see their synchronous reset.
  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gated_clock),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .CLK  (clock)
  );

endmodule

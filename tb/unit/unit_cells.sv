// Cycle model of the kit's integrated clock gate for the unit benches.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic open_latch;

  always_latch begin
    if (!CLK)
      open_latch = ENA | SE;
  end

  assign GCLK = CLK & open_latch;

endmodule

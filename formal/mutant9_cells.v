// Cycle models of the clock gate and the key buffer macro for the mutant 9 equivalence proof.

// GCLK is high in a cycle whose rising edge the gate passes, which is what the cell's latch gives when
// ENA or SE is high before the edge.
module ICGx1_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input  CLK;
  input  ENA;
  input  SE;

  assign GCLK = ENA | SE;
endmodule

// The array is left out. A read loads stored_word, an input that both designs share, so the proof holds
// for any content. Every register steps on core_clock, and clk only says whether this edge reaches the macro.
module fakeram_256x64 (clk, ce_in, we_in, addr_in, wd_in, rd_out, stored_word, core_clock);
  input         clk;
  input         ce_in;
  input         we_in;
  input  [7:0]  addr_in;
  input  [63:0] wd_in;
  output [63:0] rd_out;
  input  [63:0] stored_word;
  input         core_clock;

  reg    [63:0] rd_out;

  // A write leaves the read port holding
  always @(posedge core_clock)
    if (clk && ce_in && !we_in)
      rd_out <= stored_word;
endmodule

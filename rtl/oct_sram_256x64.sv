// Single-port 256x64 key buffer around fakeram_256x64.
module oct_sram_256x64 (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clock;

  oct_clock_gate u_clock_gate (
    .clock       (clock),
    .reset       (reset),
    .enable      (enable),
    .scan_en     (scan_en),
    .gated_clock (macro_clock)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

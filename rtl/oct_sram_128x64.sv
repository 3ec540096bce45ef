// Two-port 128x64 register file with bit write mask around fakeregfile_128x64.
module oct_sram_128x64 (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clock;
  logic write_clock;

  // READ AND WRITE CLOCKS
  oct_clock_gate u_read_clock_gate (
    .clock       (clock),
    .reset       (reset),
    .enable      (read_enable),
    .scan_en     (scan_en),
    .gated_clock (read_clock)
  );

  oct_clock_gate u_write_clock_gate (
    .clock       (clock),
    .reset       (reset),
    .enable      (write_enable),
    .scan_en     (scan_en),
    .gated_clock (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule

// Configuration and status shift chain on the ring clock.
module oct_ring (
  input  logic        ring_clock,
  input  logic        ring_reset,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_si,
  output logic        ring_so,
  input  logic [15:0] status_bricks,
  input  logic [12:0] status_errors,
  output logic [1:0]  config_mode,
  output logic        config_enable
);

  logic [31:0] chain;

  // CHAIN AND CONFIGURATION REGISTER
  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      chain <= '0;
      config_mode <= 2'd0;
      config_enable <= 1'b1;
    end else if (ring_update) begin
      config_mode <= chain[1:0];
      config_enable <= chain[2];
      chain[18:3] <= status_bricks;
      chain[31:19] <= status_errors;
    end else if (ring_shift) begin
      chain <= {ring_si, chain[31:1]};
    end
  end

  assign ring_so = chain[0];

endmodule

// Reset synchronizer with asynchronous assertion and two-edge release.
module oct_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign reset_n = stage2;

endmodule

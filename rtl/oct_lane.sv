// Candidate sites of one core parent from its 4x4x4 voxel neighborhood.
module oct_lane (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        lane_enable,
  input  logic [1:0]  mode,
  input  logic [63:0] neighborhood,
  output logic [7:0]  candidate_valid,
  output logic [23:0] candidate_rank,
  output logic [3:0]  candidate_count
);

  localparam logic [1:0] MODE_SUBMANIFOLD = 2'd0;
  localparam logic [1:0] MODE_STRIDE = 2'd1;
  localparam logic [1:0] MODE_DILATING = 2'd2;

  // CHILD NEIGHBORHOODS
  // Child c = cx+2cy+4cz is neighborhood voxel (1+cx, 1+cy, 1+cz), and its 27 neighbors start at (cx, cy, cz).
  logic [7:0] center;
  logic [7:0] touched;
  logic [7:0] valid;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      center[c] = neighborhood[(1 + c % 2) + 4 * (1 + (c / 2) % 2) + 16 * (1 + c / 4)];
      touched[c] = 1'b0;
      for (int d = 0; d < 27; d++) begin
        touched[c] = touched[c] | neighborhood[(c % 2 + d % 3) + 4 * ((c / 2) % 2 + (d / 3) % 3) + 16 * (c / 4 + d / 9)];
      end
    end
  end

  // MODE
  always_comb begin
    case (mode)
      MODE_SUBMANIFOLD: valid = center;
      MODE_STRIDE:      valid = {7'd0, touched[0]};
      MODE_DILATING:    valid = touched;
      default:          valid = 8'd0;
    endcase
  end

  // RANKS WITHIN THE LANE
  logic [7:0][2:0] rank;
  logic [3:0]      count;

  assign rank[0] = 3'd0;

  for (genvar c = 1; c < 8; c++) begin : g_rank
    assign rank[c] = rank[c - 1] + {2'b00, valid[c - 1]};
  end

  assign count = {1'b0, rank[7]} + {3'b000, valid[7]};

  // OUTPUT REGISTERS
  logic lane_clock;

  oct_clock_gate u_clock_gate (
    .clock       (clock),
    .reset       (reset),
    .enable      (advance),
    .scan_en     (scan_en),
    .gated_clock (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      candidate_valid <= '0;
      candidate_rank <= '0;
      candidate_count <= '0;
    end else if (lane_enable) begin
      candidate_valid <= valid;
      candidate_rank <= rank;
      candidate_count <= count;
    end else begin
      candidate_valid <= '0;
      candidate_rank <= '0;
      candidate_count <= '0;
    end
  end

endmodule

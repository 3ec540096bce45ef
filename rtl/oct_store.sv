// Small-brick store: one brick of one key beat held in flops beside the bank slots.
module oct_store (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,

  // ENTRY WRITE AND RELEASE
  input  logic         store_write,
  input  logic [59:0]  write_key,
  input  logic [3:0]   write_valid,
  input  logic         store_release,
  output logic         store_full,

  // STORED BRICK
  output logic [59:0]  store_key,
  output logic [3:0]   store_valid,
  output logic [63:0]  store_coarse,

  // WALKER FETCH
  input  logic [63:0]  fetch_select,
  output logic [7:0]   store_byte
);

  // Coarse group coordinates are Morton coded, bit 3i = x[i], 3i+1 = y[i], 3i+2 = z[i].
  function automatic int morton_axis(input int code, input int axis, input int bits);
    morton_axis = 0;
    for (int i = 0; i < bits; i++)
      morton_axis = morton_axis | (((code >> (3 * i + axis)) & 1) << i);
  endfunction

  // GROUP COORDINATES
  // Key bits 12, 9 and 6 give the group's x, 13, 10 and 7 its y, 14, 11 and 8 its z.
  logic [2:0] write_group [4][3];
  logic [2:0] store_group [4][3];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int axis = 0; axis < 3; axis++) begin
        write_group[k][axis] = {write_key[15 * k + 12 + axis], write_key[15 * k + 9 + axis], write_key[15 * k + 6 + axis]};
        store_group[k][axis] = {store_key[15 * k + 12 + axis], store_key[15 * k + 9 + axis], store_key[15 * k + 6 + axis]};
      end
    end
  end

  // COARSE REACH
  // A group reaches coarse coordinate g >> 1, and also the one below when g is even and at least 2, as the
  // builder sets a slot's coarse bits.
  logic [3:0]  write_reach [4][3];
  logic [63:0] coarse_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int axis = 0; axis < 3; axis++) begin
        write_reach[k][axis] = 4'd1 << write_group[k][axis][2:1];
        if (!write_group[k][axis][0])
          write_reach[k][axis] = write_reach[k][axis] | (write_reach[k][axis] >> 1);
      end
    end
  end

  for (genvar c = 0; c < 64; c++) begin : g_coarse
    localparam int CX = morton_axis(c, 0, 2);
    localparam int CY = morton_axis(c, 1, 2);
    localparam int CZ = morton_axis(c, 2, 2);

    logic [3:0] key_hit;

    for (genvar k = 0; k < 4; k++) begin : g_key
      assign key_hit[k] = write_valid[k] & write_reach[k][0][CX] & write_reach[k][1][CY] & write_reach[k][2][CZ];
    end

    assign coarse_next[c] = |key_hit;
  end

  // ENTRY
  logic entry_clock;

  oct_clock_gate u_entry_gate (
    .clock       (clock),
    .reset       (reset),
    .enable      (store_write),
    .scan_en     (scan_en),
    .gated_clock (entry_clock)
  );

  // The keys carry no reset, because the walker and the window stage read them only under a store bit.
  always_ff @(posedge entry_clock) begin
    store_key <= write_key;
  end

  always_ff @(posedge entry_clock) begin
    if (reset) begin
      store_valid <= '0;
      store_coarse <= '0;
    end else begin
      store_valid <= write_valid;
      store_coarse <= coarse_next;
    end
  end

  // A write at the edge of a release is allowed, because the window stage takes the old keys at that edge.
  always_ff @(posedge clock) begin
    if (reset)
      store_full <= 1'b0;
    else
      store_full <= store_write | (store_full & ~store_release);
  end

  // WINDOW BYTE
  // Per axis the fetched coarse coordinate is one-hot. Window 2m reads groups 2m and 2m+1, and window 2m+1
  // reads groups 2m+1 and 2m+2, so a group g lies in the first window of coarse group g >> 1 and in the second
  // window of coarse group g >> 1 (odd g other than 7) or (g >> 1) - 1 (even g of 2 or more). Window
  // coordinate 7 is never used.
  logic [3:0] select_axis [3];
  logic [1:0] key_axis_hit [4][3];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      select_axis[axis] = '0;
      for (int c = 0; c < 64; c++) begin
        if (fetch_select[c])
          select_axis[axis][morton_axis(c, axis, 2)] = 1'b1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int axis = 0; axis < 3; axis++) begin
        key_axis_hit[k][axis][0] = select_axis[axis][store_group[k][axis][2:1]];
        if (store_group[k][axis][0])
          key_axis_hit[k][axis][1] = (store_group[k][axis] != 3'd7) & select_axis[axis][store_group[k][axis][2:1]];
        else
          key_axis_hit[k][axis][1] = (store_group[k][axis] != 3'd0) & select_axis[axis][store_group[k][axis][2:1] - 2'd1];
      end
    end
  end

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      store_byte[d] = 1'b0;
      for (int k = 0; k < 4; k++)
        store_byte[d] = store_byte[d] | (store_valid[k] & key_axis_hit[k][0][d % 2] & key_axis_hit[k][1][(d / 2) % 2] & key_axis_hit[k][2][d / 4]);
    end
  end

  // ENTRY RULES
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(store_write && write_valid == 4'd0)) else $error("empty brick written into the store");
      assert (!(store_write && store_full && !store_release)) else $error("store written while it holds a brick");
      assert (!(store_release && !store_full)) else $error("store released while empty");
    end
  end

endmodule

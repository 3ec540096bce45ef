// Window read from the eight occupancy banks and assembly of its 6x6x6 voxel block.
module oct_window #(
  parameter int LANES = 8
) (
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  pipe_advance,

  // ISSUE
  input  logic                  issue_valid,
  input  logic                  issue_window_valid,
  input  logic                  issue_close,
  input  logic [8:0]            issue_window,
  input  logic                  issue_slot,
  input  logic                  issue_store,
  input  logic [1:0]            issue_mode,
  input  logic [1:0]            issue_tag,
  input  logic                  issue_bad,
  input  logic                  issue_half,

  // BANKS
  input  logic [1023:0]         group_occupied,
  output logic [7:0]            bank_read_enable,
  output logic [55:0]           bank_read_address,
  input  logic [511:0]          bank_read_data,
  output logic                  walk_read,
  output logic                  walk_read_slot,
  output logic [8:0]            walk_read_window,
  output logic                  slot_release,
  output logic                  slot_release_slot,

  // SMALL-BRICK STORE
  input  logic [59:0]           store_key,
  input  logic [3:0]            store_valid,
  output logic                  store_release,

  // ASSEMBLED WINDOW
  output logic                  window_valid,
  output logic                  window_has_window,
  output logic                  window_close,
  output logic [8:0]            window_code,
  output logic [1:0]            window_mode,
  output logic [1:0]            window_tag,
  output logic                  window_bad,
  output logic                  window_half,
  output logic [215:0]          window_block,

  // LANES
  output logic                  lane_enable,
  output logic [LANES*64-1:0]   lane_neighborhood,

  output logic                  idle
);

  localparam int HALVES = 8 / LANES;

  logic stage_clock;

  oct_clock_gate u_stage_gate (
    .clock       (clock),
    .reset       (reset),
    .enable      (pipe_advance),
    .scan_en     (scan_en),
    .gated_clock (stage_clock)
  );

  // BANK ADDRESSES
  // Bank b holds the window's group whose coordinate parity is b. On an axis where the window coordinate is odd,
  // the even bank's group is the upper one, one word further on.
  logic [7:0][6:0] address_next;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0][1:0] upper;
      for (int axis = 0; axis < 3; axis++) begin
        upper[axis] = {issue_window[6 + axis], issue_window[3 + axis]} + {1'b0, issue_window[axis] & ~b[axis]};
      end
      address_next[b] = {issue_slot, upper[2][1], upper[1][1], upper[0][1], upper[2][0], upper[1][0], upper[0][0]};
    end
  end

  // ADDRESS STAGE
  logic            address_valid;
  logic            address_has_window;
  logic            address_close;
  logic [8:0]      address_code;
  logic            address_slot;
  logic            address_store;
  logic [1:0]      address_mode;
  logic [1:0]      address_tag;
  logic            address_bad;
  logic            address_half;
  logic [7:0][6:0] address_bank;

  always_ff @(posedge stage_clock) begin
    if (reset) begin
      address_valid <= 1'b0;
      address_has_window <= 1'b0;
      address_close <= 1'b0;
      address_code <= '0;
      address_slot <= 1'b0;
      address_store <= 1'b0;
      address_mode <= '0;
      address_tag <= '0;
      address_bad <= 1'b0;
      address_half <= 1'b0;
      address_bank <= '0;
    end else begin
      address_valid <= issue_valid;
      address_has_window <= issue_valid & issue_window_valid;
      address_close <= issue_close;
      address_code <= issue_window;
      address_slot <= issue_slot;
      address_store <= issue_store;
      address_mode <= issue_mode;
      address_tag <= issue_tag;
      address_bad <= issue_bad;
      address_half <= issue_half;
      address_bank <= address_next;
    end
  end

  // BANK READ
  // The banks are read once per window. A stalled or second-half cycle reads nothing, so the macro outputs hold.
  // A stored window reads no bank.
  logic window_read;

  assign window_read = pipe_advance & address_has_window & ~address_half;
  assign bank_read_enable = {8{window_read & ~address_store}};
  assign bank_read_address = address_bank;

  // GROUP BITS
  // Group b of the window is bit {address, b} of the builder's occupancy flops. It is taken from the address
  // register in the same cycle as the bank read, so it lines up with the raw words. The builder changes a group's
  // bit only after the walk has read every window up to the group's code, so these bits are still this brick's.
  logic [7:0] occupied_next;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      occupied_next[b] = group_occupied[{address_bank[b], 3'(b)}] & ~address_store;
    end
  end

  // STORE READ
  // A stored window copies the store's keys at the edge at which the banks would load their outputs. The copy
  // lets the closing window free the entry at that edge while it still waits in the raw stage.
  logic        store_read;
  logic        copy_clock;
  logic [59:0] raw_store_key;
  logic [3:0]  raw_store_valid;

  assign store_read = window_read & address_store;
  assign store_release = store_read & address_close;

  oct_clock_gate u_copy_gate (
    .clock       (clock),
    .reset       (reset),
    .enable      (store_read),
    .scan_en     (scan_en),
    .gated_clock (copy_clock)
  );

  // The copy carries no reset, because the block takes it only under raw_store.
  always_ff @(posedge copy_clock) begin
    raw_store_key <= store_key;
    raw_store_valid <= store_valid;
  end

  // RAW WORD STAGE
  logic       raw_valid;
  logic       raw_has_window;
  logic       raw_close;
  logic [8:0] raw_code;
  logic       raw_store;
  logic [1:0] raw_mode;
  logic [1:0] raw_tag;
  logic       raw_bad;
  logic       raw_half;
  logic [7:0] raw_occupied;

  always_ff @(posedge stage_clock) begin
    if (reset) begin
      raw_valid <= 1'b0;
      raw_has_window <= 1'b0;
      raw_close <= 1'b0;
      raw_code <= '0;
      raw_store <= 1'b0;
      raw_mode <= '0;
      raw_tag <= '0;
      raw_bad <= 1'b0;
      raw_half <= 1'b0;
      raw_occupied <= '0;
    end else begin
      raw_valid <= address_valid;
      raw_has_window <= address_has_window;
      raw_close <= address_close;
      raw_code <= address_code;
      raw_store <= address_store;
      raw_mode <= address_mode;
      raw_tag <= address_tag;
      raw_bad <= address_bad;
      raw_half <= address_half;
      raw_occupied <= occupied_next;
    end
  end

  // MASK AND REORDER
  // Banks hold stale words of groups without a key in this brick, so each word is cleared by its group bit.
  // Window group o comes from bank o ^ parity, done as one swap stage per axis.
  logic [7:0][63:0] masked;
  logic [7:0][63:0] swap_x;
  logic [7:0][63:0] swap_y;
  logic [7:0][63:0] swap_z;
  logic [215:0]     block_next;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      masked[b] = bank_read_data[64 * b +: 64] & {64{raw_occupied[b]}};
    end
    for (int o = 0; o < 8; o++) begin
      swap_x[o] = raw_code[0] ? masked[o ^ 1] : masked[o];
    end
    for (int o = 0; o < 8; o++) begin
      swap_y[o] = raw_code[1] ? swap_x[o ^ 2] : swap_x[o];
    end
    for (int o = 0; o < 8; o++) begin
      swap_z[o] = raw_code[2] ? swap_y[o ^ 4] : swap_y[o];
    end
    for (int c = 0; c < 6; c++) begin
      for (int b = 0; b < 6; b++) begin
        for (int a = 0; a < 6; a++) begin
          block_next[a + 6 * b + 36 * c] = swap_z[group_of(a, b, c)][bit_of(a, b, c)];
        end
      end
    end
  end

  // STORED BLOCK
  // Block voxel (a, b, c) of window w is voxel (4wx + 1 + a, 4wy + 1 + b, 4wz + 1 + c). Each key is decoded per
  // axis into six one-hot offsets. The raw copy keeps the last stored window's keys, so every term also takes
  // raw_store, and a bank window gets nothing from it.
  logic [2:0]   raw_window [3];
  logic [5:0]   key_offset [4][3];
  logic [215:0] store_block;

  always_comb begin
    for (int axis = 0; axis < 3; axis++)
      raw_window[axis] = {raw_code[6 + axis], raw_code[3 + axis], raw_code[axis]};
    for (int k = 0; k < 4; k++) begin
      for (int axis = 0; axis < 3; axis++) begin
        logic [4:0] voxel;
        logic [6:0] offset;
        voxel = {raw_store_key[15 * k + 12 + axis], raw_store_key[15 * k + 9 + axis], raw_store_key[15 * k + 6 + axis],
                 raw_store_key[15 * k + 3 + axis], raw_store_key[15 * k + axis]};
        offset = {2'b00, voxel} - {2'b00, raw_window[axis], 2'b00} - 7'd1;
        for (int a = 0; a < 6; a++)
          key_offset[k][axis][a] = offset == 7'(a);
      end
    end
    for (int c = 0; c < 6; c++) begin
      for (int b = 0; b < 6; b++) begin
        for (int a = 0; a < 6; a++) begin
          store_block[a + 6 * b + 36 * c] = 1'b0;
          for (int k = 0; k < 4; k++)
            store_block[a + 6 * b + 36 * c] = store_block[a + 6 * b + 36 * c] |
              (raw_store & raw_store_valid[k] & key_offset[k][0][a] & key_offset[k][1][b] & key_offset[k][2][c]);
        end
      end
    end
  end

  // BLOCK STAGE
  logic block_clock;

  oct_clock_gate u_block_gate (
    .clock       (clock),
    .reset       (reset),
    .enable      (pipe_advance & raw_has_window & ~raw_half),
    .scan_en     (scan_en),
    .gated_clock (block_clock)
  );

  always_ff @(posedge block_clock) begin
    window_block <= block_next | store_block;
  end

  always_ff @(posedge stage_clock) begin
    if (reset) begin
      window_valid <= 1'b0;
      window_has_window <= 1'b0;
      window_close <= 1'b0;
      window_code <= '0;
      window_mode <= '0;
      window_tag <= '0;
      window_bad <= 1'b0;
      window_half <= 1'b0;
    end else begin
      window_valid <= raw_valid;
      window_has_window <= raw_has_window;
      window_close <= raw_close;
      window_code <= raw_code;
      window_mode <= raw_mode;
      window_tag <= raw_tag;
      window_bad <= raw_bad;
      window_half <= raw_half;
    end
  end

  // WALK PROGRESS
  // Each bank read is reported at the edge that reads the banks and loads the group bits, because the raw stage
  // holds both through stalls and a write does not disturb the macro output. The builder then writes the groups
  // below this window into the slot for its next brick. The closing window's read ends the slot's walk. Token
  // and stored bricks hold no slot.
  assign walk_read = window_read & ~address_store;
  assign walk_read_slot = address_slot;
  assign walk_read_window = address_code;
  assign slot_release = walk_read & address_close;
  assign slot_release_slot = address_slot;

  // LANE NEIGHBORHOODS
  // Parent (lx, ly, lz) sees block voxels 2lx..2lx+3 on each axis. With four lanes the second half takes the
  // parents with lz = 1.
  assign lane_enable = window_valid & window_has_window;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < 4; c++) begin
        for (int b = 0; b < 4; b++) begin
          for (int a = 0; a < 4; a++) begin
            if (HALVES == 2) begin
              lane_neighborhood[64 * l + a + 4 * b + 16 * c] = window_half
                ? window_block[neighbor_of(l + 4, a, b, c)]
                : window_block[neighbor_of(l, a, b, c)];
            end else begin
              lane_neighborhood[64 * l + a + 4 * b + 16 * c] = window_block[neighbor_of(l, a, b, c)];
            end
          end
        end
      end
    end
  end

  assign idle = ~address_valid & ~raw_valid & ~window_valid;

  // STORED WINDOW RULES
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(address_store && (|bank_read_enable || walk_read || slot_release))) else $error("stored window read the banks or moved a walk position");
      assert (!(raw_store && raw_has_window && |block_next)) else $error("stored window took a bank word");
    end
  end

  // BLOCK GEOMETRY
  // Block voxel (a, b, c) is window voxel (a+1, b+1, c+1). Its bit in the group word is the 6-bit Morton code
  // of the voxel within its group.
  function automatic int group_of(input int a, input int b, input int c);
    return ((a + 1) / 4) + 2 * ((b + 1) / 4) + 4 * ((c + 1) / 4);
  endfunction

  function automatic int bit_of(input int a, input int b, input int c);
    int x;
    int y;
    int z;
    x = (a + 1) % 4;
    y = (b + 1) % 4;
    z = (c + 1) % 4;
    return (x % 2) + 2 * (y % 2) + 4 * (z % 2) + 8 * (x / 2) + 16 * (y / 2) + 32 * (z / 2);
  endfunction

  function automatic int neighbor_of(input int parent, input int a, input int b, input int c);
    return (2 * (parent % 2) + a) + 6 * (2 * ((parent / 2) % 2) + b) + 36 * (2 * (parent / 4) + c);
  endfunction

endmodule

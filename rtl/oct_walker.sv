// Window walker: issues the occupied windows of each built brick in Morton order.
module oct_walker #(
  parameter int LANES = 8
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,

  // BUILT BRICK HANDOFF
  input  logic         built_valid,
  output logic         built_ready,
  input  logic         built_slot,
  input  logic [1:0]   built_mode,
  input  logic [1:0]   built_tag,
  input  logic         built_bad,
  input  logic         built_token,
  input  logic         built_store,

  // SMALL-BRICK STORE
  input  logic [63:0]  store_coarse,
  output logic [63:0]  fetch_select,
  input  logic [7:0]   store_byte,

  // OCCUPANCY
  input  logic [127:0] coarse_occupied,
  output logic         window_slot,
  input  logic [511:0] window_occupied,

  // ISSUE
  input  logic         pipe_advance,
  output logic         issue_valid,
  output logic         issue_window_valid,
  output logic         issue_close,
  output logic [8:0]   issue_window,
  output logic         issue_slot,
  output logic         issue_store,
  output logic [1:0]   issue_mode,
  output logic [1:0]   issue_tag,
  output logic         issue_bad,
  output logic         issue_half
);

  localparam int DEPTH = 4;

  // COARSE SCAN
  // One non-empty coarse group leaves the scan each cycle. Its remaining bits are kept, so the next group is a
  // lowest-bit search without a position mask. When a brick runs out the next built brick is taken in the same
  // cycle, so bricks follow without a gap. A token brick holds no bank slot, and the coarse bits under its slot
  // number belong to another brick, so they are masked. A stored brick takes the store's coarse bits instead.
  logic        credit;
  logic        scan_active;
  logic [63:0] scan_remaining;
  logic        scan_slot;
  logic        scan_store;
  logic [1:0]  scan_mode;
  logic [1:0]  scan_tag;
  logic        scan_bad;
  logic [63:0] scan_source;
  logic [63:0] scan_below;
  logic [63:0] scan_lowest;
  logic        scan_more;
  logic        scan_go;
  logic        scan_load;

  always_comb begin
    if (scan_active)
      scan_source = scan_remaining;
    else if (built_store)
      scan_source = store_coarse;
    else
      scan_source = coarse_occupied[64 * built_slot +: 64] & {64{~built_token}};
  end

  assign scan_go = credit & (scan_active | built_valid);
  assign scan_load = credit & ~scan_active & built_valid;
  assign built_ready = credit & ~scan_active;

  always_comb begin
    scan_below = scan_source << 1;
    for (int level = 0; level < 6; level++)
      scan_below = scan_below | (scan_below << (1 << level));
  end

  assign scan_lowest = scan_source & ~scan_below;
  assign scan_more = |(scan_source & scan_below);

  always_ff @(posedge clock) begin
    if (reset) begin
      scan_active <= 1'b0;
      scan_remaining <= '0;
      scan_slot <= 1'b0;
      scan_store <= 1'b0;
      scan_mode <= 2'd0;
      scan_tag <= 2'd0;
      scan_bad <= 1'b0;
    end else if (scan_go) begin
      scan_active <= scan_more;
      scan_remaining <= scan_source & ~scan_lowest;
      if (scan_load) begin
        scan_slot <= built_slot;
        scan_store <= built_store;
        scan_mode <= built_mode;
        scan_tag <= built_tag;
        scan_bad <= built_bad;
      end
    end
  end

  // WINDOW BYTE FETCH
  // A brick with no occupied window leaves the scan as a token with an empty byte.
  logic        fetch_valid;
  logic        fetch_token;
  logic        fetch_close;
  logic        fetch_slot;
  logic        fetch_store;
  logic [1:0]  fetch_mode;
  logic [1:0]  fetch_tag;
  logic        fetch_bad;
  logic [7:0]  bank_byte;
  logic [7:0]  fetch_byte;
  logic [5:0]  fetch_group;

  always_ff @(posedge clock) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_select <= '0;
      fetch_token <= 1'b0;
      fetch_close <= 1'b0;
      fetch_slot <= 1'b0;
      fetch_store <= 1'b0;
      fetch_mode <= 2'd0;
      fetch_tag <= 2'd0;
      fetch_bad <= 1'b0;
    end else begin
      fetch_valid <= scan_go;
      fetch_select <= scan_lowest;
      fetch_token <= ~|scan_source;
      fetch_close <= ~scan_more;
      fetch_slot <= scan_active ? scan_slot : built_slot;
      fetch_store <= scan_active ? scan_store : built_store;
      fetch_mode <= scan_active ? scan_mode : built_mode;
      fetch_tag <= scan_active ? scan_tag : built_tag;
      fetch_bad <= scan_active ? scan_bad : built_bad;
    end
  end

  assign window_slot = fetch_slot;

  always_comb begin
    bank_byte = '0;
    fetch_group = '0;
    for (int c = 0; c < 64; c++) begin
      if (fetch_select[c]) begin
        bank_byte = bank_byte | window_occupied[8 * c +: 8];
        fetch_group = fetch_group | c[5:0];
      end
    end
  end

  assign fetch_byte = fetch_store ? store_byte : bank_byte;

  always_ff @(posedge clock) begin
    if (!reset)
      assert (!(fetch_valid && !fetch_token && fetch_byte == 8'd0)) else $error("walker fetched an empty coarse group");
  end

  // ENTRY QUEUE
  logic [5:0]  queue_group [DEPTH];
  logic [7:0]  queue_byte [DEPTH];
  logic        queue_token [DEPTH];
  logic        queue_close [DEPTH];
  logic        queue_slot [DEPTH];
  logic        queue_store [DEPTH];
  logic [1:0]  queue_mode [DEPTH];
  logic [1:0]  queue_tag [DEPTH];
  logic        queue_bad [DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_pop;

  // The credit counts the fetch stage as taken, so the queue never overflows without looking at this cycle's pop.
  assign credit = ({1'b0, queue_count} + {3'd0, fetch_valid}) < 4'd4;

  always_ff @(posedge clock) begin
    if (fetch_valid) begin
      queue_group[queue_write] <= fetch_group;
      queue_byte[queue_write] <= fetch_byte;
      queue_token[queue_write] <= fetch_token;
      queue_close[queue_write] <= fetch_close;
      queue_slot[queue_write] <= fetch_slot;
      queue_mode[queue_write] <= fetch_mode;
      queue_tag[queue_write] <= fetch_tag;
      queue_bad[queue_write] <= fetch_bad;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int i = 0; i < DEPTH; i++)
        queue_store[i] <= 1'b0;
    end else if (fetch_valid) begin
      queue_store[queue_write] <= fetch_store;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (fetch_valid)
        queue_write <= queue_write + 2'd1;
      if (queue_pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + {2'd0, fetch_valid} - {2'd0, queue_pop};
    end
  end

  // ISSUE STAGE
  // The stage keeps the rest of a byte with several windows in the current entry, and takes a new entry straight
  // from the queue head, so single-window groups issue back to back.
  logic        issue_clock;
  logic        issue_step;
  logic        current_valid;
  logic [5:0]  current_group;
  logic [7:0]  current_byte;
  logic        current_close;
  logic        current_slot;
  logic        current_store;
  logic [1:0]  current_mode;
  logic [1:0]  current_tag;
  logic        current_bad;
  logic        head_valid;
  logic        source_valid;
  logic [5:0]  source_group;
  logic [7:0]  source_byte;
  logic        source_token;
  logic        source_close;
  logic        source_slot;
  logic        source_store;
  logic [1:0]  source_mode;
  logic [1:0]  source_tag;
  logic        source_bad;
  logic [7:0]  source_below;
  logic [7:0]  source_lowest;
  logic        source_single;
  logic [2:0]  source_index;

  oct_clock_gate u_issue_clock_gate (
    .clock       (clock),
    .reset       (reset),
    .enable      (pipe_advance),
    .scan_en     (scan_en),
    .gated_clock (issue_clock)
  );

  // With four lanes a window stays on the outputs for two advancing cycles.
  assign issue_step = (LANES == 8) | ~issue_valid | issue_half;
  assign head_valid = queue_count != 3'd0;
  assign queue_pop = pipe_advance & issue_step & ~current_valid & head_valid;

  assign source_valid = current_valid | head_valid;
  assign source_group = current_valid ? current_group : queue_group[queue_read];
  assign source_byte = current_valid ? current_byte : queue_byte[queue_read];
  assign source_token = ~current_valid & queue_token[queue_read];
  assign source_close = current_valid ? current_close : queue_close[queue_read];
  assign source_slot = current_valid ? current_slot : queue_slot[queue_read];
  assign source_store = current_valid ? current_store : queue_store[queue_read];
  assign source_mode = current_valid ? current_mode : queue_mode[queue_read];
  assign source_tag = current_valid ? current_tag : queue_tag[queue_read];
  assign source_bad = current_valid ? current_bad : queue_bad[queue_read];

  always_comb begin
    source_below = source_byte << 1;
    for (int level = 0; level < 3; level++)
      source_below = source_below | (source_below << (1 << level));
  end

  assign source_lowest = source_byte & ~source_below;
  assign source_single = ~|(source_byte & source_below);

  always_comb begin
    source_index = '0;
    for (int i = 0; i < 8; i++) begin
      if (source_lowest[i])
        source_index = source_index | i[2:0];
    end
  end

  always_ff @(posedge issue_clock) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_window_valid <= 1'b0;
      issue_close <= 1'b0;
      issue_window <= '0;
      issue_slot <= 1'b0;
      issue_store <= 1'b0;
      issue_mode <= 2'd0;
      issue_tag <= 2'd0;
      issue_bad <= 1'b0;
      issue_half <= 1'b0;
      current_valid <= 1'b0;
      current_group <= '0;
      current_byte <= '0;
      current_close <= 1'b0;
      current_slot <= 1'b0;
      current_store <= 1'b0;
      current_mode <= 2'd0;
      current_tag <= 2'd0;
      current_bad <= 1'b0;
    end else begin
      issue_half <= (LANES != 8) & issue_valid & ~issue_half;
      if (issue_step) begin
        issue_valid <= source_valid;
        issue_window_valid <= source_valid & ~source_token;
        issue_close <= source_valid & source_close & source_single;
        current_valid <= source_valid & ~source_single;
      end
      if (issue_step && source_valid) begin
        issue_window <= {source_group, source_index};
        issue_slot <= source_slot;
        issue_store <= source_store;
        issue_mode <= source_mode;
        issue_tag <= source_tag;
        issue_bad <= source_bad;
        current_group <= source_group;
        current_byte <= source_byte & ~source_lowest;
        current_close <= source_close;
        current_slot <= source_slot;
        current_store <= source_store;
        current_mode <= source_mode;
        current_tag <= source_tag;
        current_bad <= source_bad;
      end
    end
  end

endmodule

`timescale 1ns/1ps

module window_tb #(
  parameter int LANES = 8
);

  import oct_unit_pkg::*;

  localparam int HALVES = 8 / LANES;

  logic clock = 1'b0;
  logic reset = 1'b1;
  int cycle = 0;

  always begin
    #0.5 clock = 1'b1;
    cycle++;
    #0.5 clock = 1'b0;
  end

  // STIMULUS
  logic           pipe_advance = 1'b0;
  logic           issue_valid = 1'b0;
  logic           issue_window_valid = 1'b0;
  logic           issue_close = 1'b0;
  logic [8:0]     issue_window = '0;
  logic           issue_slot = 1'b0;
  logic           issue_store = 1'b0;
  logic [1:0]     issue_mode = '0;
  logic [1:0]     issue_tag = '0;
  logic           issue_bad = 1'b0;
  logic           issue_half = 1'b0;
  logic [1023:0]  group_occupied = '0;
  logic [59:0]    store_key = '0;
  logic [3:0]     store_valid = '0;
  logic [7:0]     bank_write_enable = '0;
  logic [6:0]     bank_write_address [8];
  logic [63:0]    bank_write_data [8];
  logic [63:0]    bank_write_mask [8];

  // DESIGN
  logic [7:0]            bank_read_enable;
  logic [55:0]           bank_read_address;
  logic [511:0]          bank_read_data;
  logic                  walk_read;
  logic                  walk_read_slot;
  logic [8:0]            walk_read_window;
  logic                  slot_release;
  logic                  slot_release_slot;
  logic                  store_release;
  logic                  window_valid;
  logic                  window_has_window;
  logic                  window_close;
  logic [8:0]            window_code;
  logic [1:0]            window_mode;
  logic [1:0]            window_tag;
  logic                  window_bad;
  logic                  window_half;
  logic [215:0]          window_block;
  logic                  lane_enable;
  logic [LANES*64-1:0]   lane_neighborhood;
  logic                  idle;

  oct_window #(
    .LANES (LANES)
  ) dut (
    .clock              (clock),
    .reset              (reset),
    .scan_en            (1'b0),
    .pipe_advance       (pipe_advance),
    .issue_valid        (issue_valid),
    .issue_window_valid (issue_window_valid),
    .issue_close        (issue_close),
    .issue_window       (issue_window),
    .issue_slot         (issue_slot),
    .issue_store        (issue_store),
    .issue_mode         (issue_mode),
    .issue_tag          (issue_tag),
    .issue_bad          (issue_bad),
    .issue_half         (issue_half),
    .group_occupied     (group_occupied),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .walk_read          (walk_read),
    .walk_read_slot     (walk_read_slot),
    .walk_read_window   (walk_read_window),
    .slot_release       (slot_release),
    .slot_release_slot  (slot_release_slot),
    .store_key          (store_key),
    .store_valid        (store_valid),
    .store_release      (store_release),
    .window_valid       (window_valid),
    .window_has_window  (window_has_window),
    .window_close       (window_close),
    .window_code        (window_code),
    .window_mode        (window_mode),
    .window_tag         (window_tag),
    .window_bad         (window_bad),
    .window_half        (window_half),
    .window_block       (window_block),
    .lane_enable        (lane_enable),
    .lane_neighborhood  (lane_neighborhood),
    .idle               (idle)
  );

  // OCCUPANCY BANKS
  for (genvar b = 0; b < 8; b++) begin : g_bank
    oct_sram_128x64 u_bank (
      .clock         (clock),
      .reset         (reset),
      .scan_en       (1'b0),
      .read_enable   (bank_read_enable[b]),
      .read_address  (bank_read_address[7 * b +: 7]),
      .read_data     (bank_read_data[64 * b +: 64]),
      .write_enable  (bank_write_enable[b]),
      .write_address (bank_write_address[b]),
      .write_data    (bank_write_data[b]),
      .write_mask    (bank_write_mask[b])
    );
  end

  // RESULTS
  int failures = 0;
  int printed = 0;

  function automatic void fail(input string text);
    failures++;
    if (printed < 40) begin
      $display("MISMATCH cycle %0d: %s", cycle, text);
      printed++;
    end
  endfunction

  logic [31:0] random_state = 32'h1f2e_3d4c;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // ISSUE ITEMS
  // One item is one cycle of the walker's issue register. With four lanes a window takes two items, the second
  // with issue_half set.
  typedef struct {
    bit         has_window;
    bit         close;
    int         code;
    bit         slot;
    bit         store;
    int         mode;
    int         tag;
    bit         bad;
    bit         half;
    int         brick;
    logic [215:0] block;
  } item_t;

  item_t pending[$];
  item_t address_item;
  bit    address_loaded = 0;
  item_t output_expected[$];
  item_t issue_item;
  bit    issue_loaded = 0;

  logic [215:0] stored_block [int][int];

  int stall_percent = 30;
  int bubble_percent = 15;
  int raw_hold_cycles = 0;
  int stalls_with_new_entry = 0;
  int store_releases = 0;
  int bank_reads = 0;
  int stored_reads = 0;
  int blocks_checked = 0;
  int stored_equal_bank = 0;

  bit scramble_entry = 0;

  // ADDRESS AND READ CHECKS
  // The bench follows the address stage itself. A bank window reads all eight banks at the edge at which the
  // address stage advances, a stored window reads none and copies the store's keys at that edge.
  function automatic void check_reads();
    bit reads;
    bit store_reads;
    reads = pipe_advance && address_loaded && address_item.has_window && !address_item.half && !address_item.store;
    store_reads = pipe_advance && address_loaded && address_item.has_window && !address_item.half && address_item.store;
    if (bank_read_enable !== (reads ? 8'hff : 8'h00))
      fail($sformatf("bank_read_enable %02h, expected %02h for window %0d store %0d half %0d", bank_read_enable,
                     reads ? 8'hff : 8'h00, address_item.code, address_item.store, address_item.half));
    if (walk_read !== reads)
      fail($sformatf("walk_read %0b, expected %0b", walk_read, reads));
    if (slot_release !== (reads && address_item.close))
      fail($sformatf("slot_release %0b, expected %0b", slot_release, reads && address_item.close));
    if (store_release !== (store_reads && address_item.close))
      fail($sformatf("store_release %0b, expected %0b at window %0d", store_release, store_reads && address_item.close, address_item.code));
    if (reads) begin
      bank_reads++;
      if (walk_read_slot !== address_item.slot || walk_read_window !== 9'(address_item.code))
        fail($sformatf("walk_read reports slot %0d window %0d, expected %0d and %0d", walk_read_slot, walk_read_window,
                       address_item.slot, address_item.code));
      for (int d = 0; d < 8; d++) begin
        int group;
        int bank;
        group = morton(axis_of(address_item.code, 0, 3) + d % 2, axis_of(address_item.code, 1, 3) + (d / 2) % 2,
                       axis_of(address_item.code, 2, 3) + d / 4, 3);
        bank = group % 8;
        if (bank_read_address[7 * bank +: 7] !== {address_item.slot, 6'(group / 8)})
          fail($sformatf("window %0d bank %0d address %02h, expected %02h", address_item.code, bank,
                         bank_read_address[7 * bank +: 7], {address_item.slot, 6'(group / 8)}));
      end
    end
    if (store_reads)
      stored_reads++;
    if (store_release === 1'b1)
      store_releases++;
  endfunction

  // OUTPUT CHECKS
  // The lanes take the window stage's outputs at every advancing edge, so each such edge with window_valid
  // consumes one expected item.
  function automatic void check_output();
    item_t expected;
    if (!(pipe_advance && window_valid === 1'b1))
      return;
    if (output_expected.size() == 0) begin
      fail($sformatf("window output code %0d with nothing issued", window_code));
      return;
    end
    expected = output_expected.pop_front();
    if (window_has_window !== expected.has_window || window_close !== expected.close || window_code !== 9'(expected.code) ||
        window_mode !== 2'(expected.mode) || window_tag !== 2'(expected.tag) || window_bad !== expected.bad ||
        window_half !== expected.half)
      fail($sformatf("window fields %0b %0b %0d %0d %0d %0b %0b, expected %0b %0b %0d %0d %0d %0b %0b", window_has_window,
                     window_close, window_code, window_mode, window_tag, window_bad, window_half, expected.has_window,
                     expected.close, expected.code, expected.mode, expected.tag, expected.bad, expected.half));
    if (expected.has_window) begin
      blocks_checked++;
      if (window_block !== expected.block)
        fail($sformatf("brick %0d window %0d %s block differs: got bits %s, expected %s", expected.brick, expected.code,
                       string'(expected.store ? "stored" : "bank"), bits_of(window_block), bits_of(expected.block)));
      if (!expected.half) begin
        if (expected.store)
          stored_block[expected.brick][expected.code] = window_block;
        else if (stored_block.exists(expected.brick)) begin
          if (!stored_block[expected.brick].exists(expected.code))
            fail($sformatf("brick %0d window %0d read from the banks was never read as stored", expected.brick, expected.code));
          else if (stored_block[expected.brick][expected.code] !== window_block)
            fail($sformatf("brick %0d window %0d stored block %s, bank block %s", expected.brick, expected.code,
                           bits_of(stored_block[expected.brick][expected.code]), bits_of(window_block)));
          else
            stored_equal_bank++;
        end
      end
    end
  endfunction

  function automatic string bits_of(input logic [215:0] block);
    string text;
    text = "{";
    for (int i = 0; i < 216; i++)
      if (block[i] !== 1'b0)
        text = {text, $sformatf(" %0d%s", i, block[i] === 1'b1 ? "" : "x")};
    return {text, " }"};
  endfunction

  // ISSUE REGISTER
  // The issue register and the address stage advance only at edges with pipe_advance high.
  bit advanced = 0;

  always @(posedge clock) begin
    advanced = 0;
    if (!reset) begin
      check_reads();
      check_output();
      if (!pipe_advance && dut.raw_store === 1'b1 && dut.raw_has_window === 1'b1 && scramble_entry)
        stalls_with_new_entry++;
      if (pipe_advance) begin
        advanced = 1;
        address_loaded = issue_loaded;
        address_item = issue_item;
        if (issue_loaded)
          output_expected.push_back(issue_item);
        if (store_release === 1'b1) begin
          scramble_entry = 1;
          raw_hold_cycles = pick(0, 3);
        end
      end
    end
  end

  task automatic drive_item(input bit loaded, input item_t item);
    issue_loaded = loaded;
    issue_item = item;
    issue_valid = loaded;
    issue_window_valid = loaded && item.has_window;
    issue_close = loaded && item.close;
    issue_window = 9'(item.code);
    issue_slot = item.slot;
    issue_store = item.store;
    issue_mode = 2'(item.mode);
    issue_tag = 2'(item.tag);
    issue_bad = item.bad;
    issue_half = loaded && item.half;
  endtask

  // Runs the pending items through the issue register. A stored walk's closing read frees the entry, and the
  // bench then gives the entry other keys, as a new store write at that edge would. The second half of a window
  // always follows its first at the next advancing edge, as in the walker.
  task automatic run_items(input bit drain);
    item_t none;
    none = '{default: 0};
    while (pending.size() > 0 || issue_loaded || (drain && !(idle === 1'b1 && output_expected.size() == 0))) begin
      @(negedge clock);
      if (advanced) begin
        if (scramble_entry) begin
          store_key = {next_random(), next_random()};
          store_valid = 4'(next_random());
        end
        if (pending.size() > 0 && (pending[0].half || pick(0, 99) >= bubble_percent))
          drive_item(1, pending.pop_front());
        else
          drive_item(0, none);
      end
      if (raw_hold_cycles > 0) begin
        pipe_advance = 1'b0;
        raw_hold_cycles--;
      end else
        pipe_advance = pick(0, 99) >= stall_percent;
    end
    @(negedge clock);
    pipe_advance = 1'b0;
  endtask

  // BANK CONTENT
  // Key k sets bit key[5:0] of word {slot, key[14:9]} in bank key[8:6]. The first key of a group writes the whole
  // word, so whatever an older brick left there goes.
  task automatic write_banks(input int keys[$], input bit slot);
    for (int g = 0; g < 512; g++)
      group_occupied[512 * slot + g] = 1'b0;
    foreach (keys[k]) begin
      bit first;
      first = k == 0 || (keys[k] >> 6) != (keys[k - 1] >> 6);
      @(negedge clock);
      bank_write_enable = '0;
      for (int b = 0; b < 8; b++) begin
        bank_write_address[b] = '0;
        bank_write_data[b] = '0;
        bank_write_mask[b] = '0;
      end
      bank_write_enable[(keys[k] >> 6) % 8] = 1'b1;
      bank_write_address[(keys[k] >> 6) % 8] = {slot, 6'(keys[k] >> 9)};
      bank_write_data[(keys[k] >> 6) % 8] = 64'd1 << (keys[k] % 64);
      bank_write_mask[(keys[k] >> 6) % 8] = first ? '1 : 64'd1 << (keys[k] % 64);
      group_occupied[512 * slot + (keys[k] >> 6)] = 1'b1;
    end
    @(negedge clock);
    bank_write_enable = '0;
  endtask

  task automatic fill_stale();
    for (int address = 0; address < 128; address++) begin
      @(negedge clock);
      for (int b = 0; b < 8; b++) begin
        bank_write_enable[b] = 1'b1;
        bank_write_address[b] = 7'(address);
        bank_write_data[b] = {next_random(), next_random()};
        bank_write_mask[b] = '1;
      end
    end
    @(negedge clock);
    bank_write_enable = '0;
  endtask

  // WALKS
  task automatic queue_walk(input int keys[$], input int brick, input bit slot, input bit store, input int mode, input int tag);
    int codes[$];
    occupied_windows(keys, codes);
    foreach (codes[i]) begin
      for (int h = 0; h < HALVES; h++) begin
        item_t item;
        item.has_window = 1;
        item.close = i == codes.size() - 1;
        item.code = codes[i];
        item.slot = slot;
        item.store = store;
        item.mode = mode;
        item.tag = tag;
        item.bad = 0;
        item.half = h == 1;
        item.brick = brick;
        item.block = block_of(keys, codes[i]);
        pending.push_back(item);
      end
    end
  endtask

  task automatic queue_token(input int tag);
    for (int h = 0; h < HALVES; h++) begin
      item_t item;
      item = '{default: 0};
      item.close = 1;
      item.slot = pick(0, 1);
      item.tag = tag;
      item.bad = pick(0, 1);
      item.half = h == 1;
      item.brick = -1;
      pending.push_back(item);
    end
  endtask

  task automatic load_store(input int keys[$]);
    scramble_entry = 0;
    store_key = {next_random(), next_random()};
    store_valid = '0;
    foreach (keys[k]) begin
      store_key[15 * k +: 15] = 15'(keys[k]);
      store_valid[k] = 1'b1;
    end
  endtask

  // BRICKS
  function automatic void sort_unique(ref int keys[$]);
    int kept[$];
    keys.sort();
    foreach (keys[k])
      if (k == 0 || keys[k] != keys[k - 1])
        kept.push_back(keys[k]);
    keys = kept;
  endfunction

  function automatic int edge_coordinate();
    int choices[4] = '{0, 1, 30, 31};
    return pick(0, 99) < 70 ? choices[pick(0, 3)] : pick(0, 31);
  endfunction

  function automatic void make_brick(input int kind, input int near[$], ref int keys[$]);
    int count;
    keys.delete();
    count = pick(1, 4);
    for (int k = 0; k < count; k++) begin
      case (kind)
        0: keys.push_back(pick(0, 32767));
        1: keys.push_back(key_of(edge_coordinate(), edge_coordinate(), edge_coordinate()));
        2: begin
          // Near the previous brick, so that its stored keys fall inside this brick's bank windows.
          int anchor;
          anchor = near.size() > 0 ? near[pick(0, near.size() - 1)] : pick(0, 32767);
          keys.push_back(key_of(clamp(axis_of(anchor, 0, 5) + pick(-5, 5)), clamp(axis_of(anchor, 1, 5) + pick(-5, 5)),
                                clamp(axis_of(anchor, 2, 5) + pick(-5, 5))));
        end
        default: keys.push_back(pick(0, 1) ? 0 : 32767);
      endcase
    end
    sort_unique(keys);
  endfunction

  function automatic int clamp(input int value);
    return value < 0 ? 0 : value > 31 ? 31 : value;
  endfunction

  // WORKED EXAMPLE
  // Keys 455, 462 and 481, with the block bits of each window typed in, against the bench's own formula.
  task automatic check_example_table();
    int keys[$] = '{455, 462, 481};
    int table_bits[8][$];
    int codes[$];
    table_bits[0] = '{172, 173, 202};
    table_bits[1] = '{168, 169, 198};
    table_bits[2] = '{148, 149};
    table_bits[3] = '{144, 145};
    table_bits[4] = '{28, 29, 58};
    table_bits[5] = '{24, 25, 54};
    table_bits[6] = '{4, 5};
    table_bits[7] = '{0, 1};
    occupied_windows(keys, codes);
    if (codes.size() != 8)
      fail($sformatf("worked example occupies %0d windows, the table has 8", codes.size()));
    for (int code = 0; code < 8; code++) begin
      logic [215:0] block;
      block = '0;
      foreach (table_bits[code][i])
        block[table_bits[code][i]] = 1'b1;
      if (block_of(keys, code) !== block)
        fail($sformatf("bench block of the worked example window %0d differs from the table", code));
    end
  endtask

  // NAMED TEST Z1
  // Key 455 is walked from the store, then the banks' brick of keys 0, 1, 2, 3 and 7 is read right behind it.
  // Its window 0 holds only voxel (1, 1, 1) as block bit 0, and stale stored keys would add bit 172.
  task automatic named_z1(input bit with_stall);
    int stored[$] = '{455};
    int banked[$] = '{0, 1, 2, 3, 7};
    int start_failures;
    start_failures = failures;
    write_banks(banked, 1'b1);
    load_store(stored);
    stall_percent = with_stall ? 50 : 0;
    bubble_percent = 0;
    queue_walk(stored, 9000 + 2 * with_stall, 1'b0, 1'b1, 0, 1);
    queue_walk(banked, 9001 + 2 * with_stall, 1'b1, 1'b0, 0, 2);
    run_items(1);
    if (block_of(banked, 0) != 216'd1)
      fail("bench block of keys 0, 1, 2, 3, 7 in window 0 is not bit 0 alone");
    $display("Z1 %s: bank window 0 behind stored key 455%s", string'(failures == start_failures ? "PASS" : "FAIL"),
             string'(with_stall ? ", with stalls" : ""));
  endtask

  // SEQUENCE
  initial begin
    int previous[$];
    int current[$];
    int bricks = 400;
    bit previous_slot;
    int previous_mode;
    int previous_tag;
    void'($value$plusargs("bricks=%d", bricks));
    random_state = random_state ^ 32'(LANES * 7919);

    for (int b = 0; b < 8; b++) begin
      bank_write_address[b] = '0;
      bank_write_data[b] = '0;
      bank_write_mask[b] = '0;
    end
    repeat (3) @(negedge clock);
    reset = 1'b0;
    fill_stale();
    group_occupied = {next_random(), next_random(), next_random(), next_random()};
    for (int i = 4; i < 32; i++)
      group_occupied[32 * i +: 32] = next_random();

    check_example_table();
    named_z1(0);
    named_z1(1);

    // Brick i is written into bank slot i mod 2 and into the store. Its stored walk is followed at once by the
    // bank walk of brick i - 1, so every bank window comes right behind a stored window of another brick.
    previous = '{455, 462, 481};
    previous_slot = 1'b0;
    previous_mode = 0;
    previous_tag = 0;
    write_banks(previous, previous_slot);
    for (int i = 1; i <= bricks; i++) begin
      bit slot;
      int mode;
      int tag;
      slot = i % 2;
      case (i)
        1: current = '{0};
        2: current = '{32767};
        3: current = '{0, 32767};
        4: current = '{key_of(0, 0, 0), key_of(1, 1, 1), key_of(30, 30, 30), key_of(31, 31, 31)};
        5: current = '{key_of(31, 0, 0), key_of(0, 31, 0), key_of(0, 0, 31)};
        6: current = '{key_of(1, 30, 1), key_of(30, 1, 30)};
        default: make_brick(pick(0, 9) < 3 ? 0 : pick(0, 9) < 5 ? 1 : pick(0, 9) < 9 ? 2 : 3, previous, current);
      endcase
      sort_unique(current);
      mode = pick(0, 2);
      tag = i % 4;
      write_banks(current, slot);
      load_store(current);
      stall_percent = pick(0, 3) * 15;
      bubble_percent = pick(0, 2) * 15;
      queue_walk(current, i, slot, 1'b1, mode, tag);
      if (pick(0, 9) == 0)
        queue_token(tag);
      queue_walk(previous, i - 1, previous_slot, 1'b0, previous_mode, previous_tag);
      run_items(1);
      previous = current;
      previous_slot = slot;
      previous_mode = mode;
      previous_tag = tag;
    end

    // COVERAGE
    $display("FIGURE window_%0d_blocks_checked %0d", LANES, blocks_checked);
    $display("FIGURE window_%0d_stored_equal_bank %0d", LANES, stored_equal_bank);
    $display("FIGURE window_%0d_stalls_after_release %0d", LANES, stalls_with_new_entry);
    $display("FIGURE window_%0d_bank_reads %0d stored_reads %0d releases %0d", LANES, bank_reads, stored_reads, store_releases);
    if (stalls_with_new_entry == 0)
      fail("no stall held a stored window in the raw stage after its entry was given new keys");
    if (stored_equal_bank == 0)
      fail("no stored block was compared with a bank block");
    if (output_expected.size() != 0)
      fail($sformatf("%0d issued items never reached the output", output_expected.size()));
    if (failures == 0)
      $display("window_tb LANES=%0d: PASS", LANES);
    else
      $display("window_tb LANES=%0d: FAIL (%0d mismatches)", LANES, failures);
    $finish;
  end

  initial begin
    #(2_000_000);
    $display("window_tb LANES=%0d: FAIL (watchdog)", LANES);
    $finish;
  end

endmodule

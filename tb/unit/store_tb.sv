`timescale 1ns/1ps

module store_tb;

  import oct_unit_pkg::*;

  logic clock = 1'b0;
  logic reset = 1'b1;
  int cycle = 0;

  always begin
    #0.5 clock = 1'b1;
    cycle++;
    #0.5 clock = 1'b0;
  end

  // DESIGN
  logic        store_write = 1'b0;
  logic [59:0] write_key = '0;
  logic [3:0]  write_valid = '0;
  logic        store_release = 1'b0;
  logic [63:0] fetch_select = '0;
  logic        store_full;
  logic [59:0] store_key;
  logic [3:0]  store_valid;
  logic [63:0] store_coarse;
  logic [7:0]  store_byte;

  oct_store dut (
    .clock         (clock),
    .reset         (reset),
    .scan_en       (1'b0),
    .store_write   (store_write),
    .write_key     (write_key),
    .write_valid   (write_valid),
    .store_release (store_release),
    .store_full    (store_full),
    .store_key     (store_key),
    .store_valid   (store_valid),
    .store_coarse  (store_coarse),
    .fetch_select  (fetch_select),
    .store_byte    (store_byte)
  );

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

  logic [31:0] random_state = 32'h7a3c_9e11;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // BUILDER RULES
  // Window w reads groups w and w + 1 on each axis, window codes with a coordinate of 7 stay clear, and the
  // windows of coarse group c read groups 2c to 2c + 2 on each axis.
  function automatic bit group_window(input int keys[$], input int code);
    int w[3];
    for (int axis = 0; axis < 3; axis++)
      w[axis] = axis_of(code, axis, 3);
    if (w[0] == 7 || w[1] == 7 || w[2] == 7)
      return 0;
    foreach (keys[k]) begin
      bit covered;
      covered = 1;
      for (int axis = 0; axis < 3; axis++) begin
        int g;
        g = axis_of(keys[k] >> 6, axis, 3);
        if (g < w[axis] || g > w[axis] + 1)
          covered = 0;
      end
      if (covered)
        return 1;
    end
    return 0;
  endfunction

  function automatic logic [63:0] coarse_reach(input int keys[$]);
    logic [63:0] coarse;
    coarse = '0;
    for (int c = 0; c < 64; c++)
      foreach (keys[k]) begin
        bit covered;
        covered = 1;
        for (int axis = 0; axis < 3; axis++) begin
          int g;
          g = axis_of(keys[k] >> 6, axis, 3);
          if (g < 2 * axis_of(c, axis, 2) || g > 2 * axis_of(c, axis, 2) + 2)
            covered = 0;
        end
        if (covered)
          coarse[c] = 1'b1;
      end
    return coarse;
  endfunction

  // Bit d = dx + 2dy + 4dz of coarse group c's byte is window (2cx + dx, 2cy + dy, 2cz + dz).
  function automatic logic [7:0] window_byte(input int keys[$], input int c);
    logic [7:0] byte_bits;
    for (int d = 0; d < 8; d++)
      byte_bits[d] = group_window(keys, morton(2 * axis_of(c, 0, 2) + d % 2, 2 * axis_of(c, 1, 2) + (d / 2) % 2,
                                                 2 * axis_of(c, 2, 2) + d / 4, 3));
    return byte_bits;
  endfunction

  // ENTRY MODEL
  bit   model_full = 0;
  int   model_keys [$];
  logic [3:0]  model_valid = '0;
  logic [59:0] model_key = '0;
  int   bricks_checked = 0;
  int   bytes_checked = 0;
  int   same_edge = 0;

  function automatic string keys_text(input int keys[$]);
    string text;
    text = "";
    foreach (keys[k])
      text = {text, $sformatf(" %0d", keys[k])};
    return text;
  endfunction

  task automatic check_entry(input string when);
    logic [63:0] coarse;
    if (store_full !== model_full)
      fail($sformatf("%s: store_full %0b, expected %0b", when, store_full, model_full));
    if (!model_full)
      return;
    if (store_valid !== model_valid)
      fail($sformatf("%s: store_valid %04b, expected %04b for keys%s", when, store_valid, model_valid, keys_text(model_keys)));
    for (int k = 0; k < 4; k++)
      if (model_valid[k] && store_key[15 * k +: 15] !== model_key[15 * k +: 15])
        fail($sformatf("%s: store key %0d is %0d, expected %0d", when, k, store_key[15 * k +: 15], model_key[15 * k +: 15]));
    coarse = coarse_reach(model_keys);
    if (store_coarse !== coarse)
      fail($sformatf("%s: store_coarse %016h, expected %016h for keys%s", when, store_coarse, coarse, keys_text(model_keys)));
    for (int c = 0; c < 64; c++) begin
      logic [7:0] expected;
      expected = window_byte(model_keys, c);
      if (coarse[c] !== (|expected))
        fail($sformatf("bench rules disagree on coarse group %0d for keys%s", c, keys_text(model_keys)));
      for (int d = 0; d < 8; d++)
        if (expected[d] !== window_holds(model_keys, c * 8 + d))
          fail($sformatf("bench rules disagree on window %0d for keys%s", c * 8 + d, keys_text(model_keys)));
      fetch_select = 64'd1 << c;
      #0.01;
      bytes_checked++;
      if (store_byte !== expected)
        fail($sformatf("%s: store_byte %08b for coarse group %0d, expected %08b for keys%s", when, store_byte, c, expected,
                       keys_text(model_keys)));
      // The walker asserts that a fetched byte of a set coarse bit is never empty.
      if (store_coarse[c] === 1'b1 && store_byte === 8'd0)
        fail($sformatf("%s: coarse group %0d is set and its byte is empty for keys%s", when, c, keys_text(model_keys)));
    end
    fetch_select = '0;
    #0.01;
    if (store_byte !== 8'd0)
      fail($sformatf("%s: store_byte %08b with no coarse group fetched", when, store_byte));
    bricks_checked++;
  endtask

  // One cycle with the given write and release. Unused key slots carry random keys with their valid bit low.
  task automatic step(input bit write, input int keys[$], input bit free_entry);
    @(negedge clock);
    store_write = write;
    store_release = free_entry;
    write_key = {next_random(), next_random()};
    write_valid = '0;
    if (write)
      foreach (keys[k]) begin
        write_key[15 * k +: 15] = 15'(keys[k]);
        write_valid[k] = 1'b1;
      end
    @(posedge clock);
    if (write && free_entry && model_full)
      same_edge++;
    if (write) begin
      model_keys = keys;
      model_key = write_key;
      model_valid = write_valid;
    end
    model_full = write | (model_full & ~free_entry);
    @(negedge clock);
    store_write = 1'b0;
    store_release = 1'b0;
    write_key = {next_random(), next_random()};
    write_valid = 4'(next_random());
  endtask

  function automatic void make_keys(input int kind, ref int keys[$]);
    int count;
    int values[$];
    int kept[$];
    count = pick(1, 4);
    for (int k = 0; k < count; k++) begin
      case (kind)
        0: values.push_back(pick(0, 32767));
        1: begin
          int choices[4] = '{0, 1, 30, 31};
          values.push_back(key_of(choices[pick(0, 3)], choices[pick(0, 3)], choices[pick(0, 3)]));
        end
        default: values.push_back(key_of(pick(0, 7) * 4 + pick(0, 3), pick(0, 7) * 4 + pick(0, 3), pick(0, 7) * 4 + pick(0, 3)));
      endcase
    end
    values.sort();
    foreach (values[k])
      if (k == 0 || values[k] != values[k - 1])
        kept.push_back(values[k]);
    keys = kept;
  endfunction

  initial begin
    int keys[$];
    int none[$];
    int bricks = 1500;
    void'($value$plusargs("bricks=%d", bricks));
    repeat (3) @(negedge clock);
    reset = 1'b0;
    @(negedge clock);
    check_entry("after reset");

    // Every group alone, then the corners
    for (int g = 0; g < 512; g++) begin
      keys = '{(g << 6) | pick(0, 63)};
      step(1, keys, 0);
      check_entry($sformatf("group %0d", g));
      step(0, none, 1);
      check_entry("after release");
    end
    keys = '{0};
    step(1, keys, 0);
    check_entry("key 0");
    keys = '{32767};
    step(1, keys, 1);
    check_entry("key 32767 at the release edge");
    keys = '{0, 32767};
    step(1, keys, 1);
    check_entry("keys 0 and 32767 at the release edge");
    keys = '{455, 462, 481};
    step(1, keys, 1);
    check_entry("worked example");
    if (store_coarse !== 64'd1)
      fail($sformatf("worked example coarse bits %016h, the note gives coarse group 0 alone", store_coarse));
    fetch_select = 64'd1;
    #0.01;
    if (store_byte !== 8'hff)
      fail($sformatf("worked example byte %02h, the note gives ff", store_byte));
    fetch_select = '0;

    // Random bricks
    for (int i = 0; i < bricks; i++) begin
      int action;
      make_keys(pick(0, 2), keys);
      action = pick(0, 2);
      if (action == 0 && model_full) begin
        step(0, none, 1);
        check_entry("release");
      end
      step(1, keys, model_full);
      check_entry($sformatf("brick %0d", i));
      repeat (pick(0, 2)) begin
        step(0, none, 0);
        check_entry("hold");
      end
    end

    // Reset with the entry full
    @(negedge clock);
    reset = 1'b1;
    @(negedge clock);
    reset = 1'b0;
    model_full = 0;
    if (store_full !== 1'b0 || store_valid !== 4'd0 || store_coarse !== 64'd0)
      fail($sformatf("after reset: full %0b valid %04b coarse %016h", store_full, store_valid, store_coarse));

    $display("FIGURE store_bricks_checked %0d", bricks_checked);
    $display("FIGURE store_bytes_checked %0d", bytes_checked);
    $display("FIGURE store_same_edge_writes %0d", same_edge);
    if (same_edge == 0)
      fail("no write at a release edge");
    if (failures == 0)
      $display("store_tb: PASS");
    else
      $display("store_tb: FAIL (%0d mismatches)", failures);
    $finish;
  end

  initial begin
    #(1_000_000);
    $display("store_tb: FAIL (watchdog)");
    $finish;
  end

endmodule

`timescale 1ns/1ps

module decision_tb;

  `include "top_harness.svh"

  // STORE PROBES
  logic        store_write;
  logic [59:0] store_write_key;
  logic [3:0]  store_write_valid;
  logic        store_full;
  logic        store_release;
  logic        claim;
  logic [7:0]  bank_write_enable;
  logic [55:0] bank_write_address;

  assign store_write = dut.u_builder.store_write;
  assign store_write_key = dut.u_builder.store_write_key;
  assign store_write_valid = dut.u_builder.store_write_valid;
  assign store_full = dut.u_store.store_full;
  assign store_release = dut.u_window.store_release;
  assign claim = dut.u_builder.claim;
  assign bank_write_enable = dut.u_builder.bank_write_enable;
  assign bank_write_address = dut.u_builder.bank_write_address;

  function automatic logic [63:0] signature_of(input logic [59:0] keys, input logic [3:0] valid);
    logic [63:0] signature;
    signature = '0;
    for (int k = 0; k < 4; k++)
      if (valid[k])
        signature[16 * k +: 16] = {1'b1, keys[15 * k +: 15]};
    return signature;
  endfunction

  function automatic logic [63:0] signature_of_beat(input logic [63:0] beat);
    logic [63:0] signature;
    signature = '0;
    for (int k = 0; k < 4; k++)
      if (beat[16 * k + 15])
        signature[16 * k +: 16] = beat[16 * k +: 16];
    return signature;
  endfunction

  bit          storable [logic [63:0]];    // good one-beat bricks with a key, in a mode that gives records
  bit          never_stored [logic [63:0]];
  int          write_cycle [$];
  logic [63:0] write_signature [$];
  bit          write_with_release [$];
  int          release_cycle [$];
  int          claim_cycle [$];
  int          bank_write_cycle [$];
  logic [6:0]  bank_write_word [$];
  int          bank_write_bank [$];
  int          store_writes_at_release = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (store_write === 1'b1) begin
        logic [63:0] signature;
        signature = signature_of(store_write_key, store_write_valid);
        write_cycle.push_back(cycle);
        write_signature.push_back(signature);
        write_with_release.push_back(store_release === 1'b1);
        if (store_release === 1'b1)
          store_writes_at_release++;
        if (store_write_valid == 4'd0 || !(store_write_valid inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
          fail($sformatf("store write with valid bits %04b", store_write_valid));
        if (never_stored.exists(signature))
          fail($sformatf("bad or empty one-beat brick %016h written into the store", signature));
        else if (!storable.exists(signature))
          fail($sformatf("store write of %016h, which is no good one-beat brick sent", signature));
        if (store_full === 1'b1 && store_release !== 1'b1)
          fail("store written while it holds a brick");
      end
      if (store_release === 1'b1)
        release_cycle.push_back(cycle);
      if (claim === 1'b1)
        claim_cycle.push_back(cycle);
      for (int b = 0; b < 8; b++)
        if (bank_write_enable[b] === 1'b1) begin
          bank_write_cycle.push_back(cycle);
          bank_write_bank.push_back(b);
          bank_write_word.push_back(bank_write_address[7 * b +: 7]);
        end
    end
  end

  // SLOT PROBES
  int claim_slot [$];
  int shared_clears = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (claim === 1'b1)
        claim_slot.push_back(int'(dut.u_builder.bank_fill));
      if (dut.u_builder.release_clearing === 1'b1 && dut.u_builder.reach_box[0][1] !== dut.u_builder.reach_box[1][1])
        shared_clears++;
    end
  end

  function automatic void clear_logs();
    claim_slot.delete();
    write_cycle.delete();
    write_signature.delete();
    write_with_release.delete();
    release_cycle.delete();
    claim_cycle.delete();
    bank_write_cycle.delete();
    bank_write_word.delete();
    bank_write_bank.delete();
  endfunction

  function automatic int send_one_beat(input int keys[$]);
    logic [63:0] beats[$];
    beats_of(keys, beats);
    if (keys.size() > 0 && mode_now != 3)
      storable[signature_of_beat(beats[0])] = 1'b1;
    else
      never_stored[signature_of_beat(beats[0])] = 1'b1;
    return send_beats(beats, keys, mode_now == 3);
  endfunction

  function automatic int send_bad_beat(input logic [63:0] beat);
    logic [63:0] beats[$];
    int none[$];
    beats.push_back(beat);
    never_stored[signature_of_beat(beat)] = 1'b1;
    return send_beats(beats, none, 1);
  endfunction

  function automatic int writes_of(input logic [63:0] signature);
    int count;
    count = 0;
    foreach (write_signature[i])
      if (write_signature[i] == signature)
        count++;
    return count;
  endfunction

  function automatic logic [63:0] word_of(input int keys[$]);
    logic [63:0] beats[$];
    beats_of(keys, beats);
    return signature_of_beat(beats[0]);
  endfunction

  int named_failures = 0;

  function automatic void named_result(input string name, input int start);
    $display("%s: %s", name, string'(failures == start ? "PASS" : "FAIL"));
    if (failures != start)
      named_failures++;
  endfunction

  function automatic void same_bank_keys(ref int keys[$]);
    int first;
    first = key_of(pick(2, 13), pick(2, 13), pick(2, 13));
    keys = '{first, first + (8 << 6) * pick(1, 7)};
  endfunction

  // NAMED TEST Z2
  // An empty brick ahead of a one-beat brick must leave the store free, so the one-beat brick takes it.
  task automatic named_z2(input int gap);
    int start;
    int empty[$];
    int keys[$] = '{455, 462, 481};
    start = failures;
    wait_records(2000);
    clear_logs();
    void'(send_one_beat(empty));
    repeat (gap) @(posedge core_clk);
    void'(send_one_beat(keys));
    wait_records(2000);
    if (write_cycle.size() != 1 || write_signature[0] != word_of(keys))
      fail($sformatf("Z2: %0d store writes, expected one of keys 455, 462 and 481", write_cycle.size()));
    if (store_full !== 1'b0)
      fail("Z2: store_full high after the stored brick was walked");
    named_result($sformatf("Z2, empty brick %0d cycles ahead of a one-beat brick", gap), start);
  endtask

  // HOLD REGISTER
  // A dense brick stalls the walk under back-pressure, a bank brick and an empty brick fill the hand-off queue,
  // and the one-beat brick behind them waits in the hold register until the queue has room.
  task automatic held_by_hand_off();
    int start;
    int dense[$];
    int bank[$];
    int empty[$];
    int single[$] = '{key_of(9, 9, 9), key_of(10, 9, 9)};
    int held;
    start = failures;
    wait_records(2000);
    clear_logs();
    set_ready(1'b0);
    box_keys(4, 19, 4, 27, 4, 7, dense);
    random_keys(8, bank);
    void'(send_keys(dense));
    void'(send_keys(bank));
    void'(send_one_beat(empty));
    void'(send_one_beat(single));
    held = 0;
    for (int i = 0; i < 3000 && held < 40; i++) begin
      @(posedge core_clk);
      if (dut.u_builder.hold_valid === 1'b1 && dut.u_builder.hold_single === 1'b1 && dut.u_builder.waiting_valid === 1'b1 &&
          dut.u_builder.built_valid === 1'b1) begin
        held++;
        if (store_write === 1'b1)
          fail("hold register: store written while the hand-off queue is full");
      end
    end
    if (held < 40)
      fail($sformatf("hold register: the one-beat brick was held for %0d cycles with the hand-off queue full", held));
    if (writes_of(word_of(single)) != 0)
      fail("hold register: one-beat brick stored while held");
    set_ready(1'b1);
    wait_records(20000);
    if (writes_of(word_of(single)) != 1)
      fail("hold register: one-beat brick did not take the store once the queue had room");
    named_result("one-beat brick held by a full hand-off queue", start);
  endtask

  // STORE FULL, TWO BANK PASSES
  task automatic two_passes_store_full();
    int start;
    int dense[$];
    int first[$] = '{key_of(20, 20, 20)};
    int second[$];
    int bank;
    int passes;
    start = failures;
    wait_records(2000);
    clear_logs();
    set_ready(1'b0);
    box_keys(4, 19, 4, 27, 4, 7, dense);
    same_bank_keys(second);
    void'(send_keys(dense));
    void'(send_one_beat(first));
    void'(send_one_beat(second));
    repeat (1500) @(posedge core_clk);
    if (writes_of(word_of(first)) != 1 || store_full !== 1'b1)
      fail("store full: the first one-beat brick is not in the store");
    if (writes_of(word_of(second)) != 0)
      fail("store full: the two-pass brick went to the store");
    bank = (second[0] >> 6) % 8;
    passes = 0;
    foreach (bank_write_cycle[i])
      if (bank_write_bank[i] == bank && (bank_write_word[i][5:0] == 6'(second[0] >> 9) || bank_write_word[i][5:0] == 6'(second[1] >> 9)))
        passes++;
    if (passes < 2)
      fail($sformatf("store full: %0d bank writes of the two-pass brick in bank %0d, expected 2", passes, bank));
    set_ready(1'b1);
    wait_records(20000);
    named_result("one-beat brick with two keys of one bank while the store is full", start);
  endtask

  // BACK TO BACK
  task automatic back_to_back();
    int start;
    int first[$] = '{key_of(12, 13, 14)};
    int second[$] = '{key_of(17, 16, 15)};
    start = failures;
    wait_records(2000);
    clear_logs();
    valid_percent = 100;
    void'(send_one_beat(first));
    void'(send_one_beat(second));
    wait_records(2000);
    if (writes_of(word_of(first)) != 1 || writes_of(word_of(second)) != 0)
      fail($sformatf("back to back: %0d and %0d store writes, expected 1 and 0", writes_of(word_of(first)), writes_of(word_of(second))));
    if (claim_cycle.size() == 0)
      fail("back to back: the second brick claimed no bank slot");
    named_result("two one-beat bricks back to back", start);
  endtask

  // PASS AROUND THE CLOSING READ
  // The second brick is sent later and later behind the first, so its pass sweeps across the cycle in which the
  // first brick's closing window frees the store.
  int same_edge_hits = 0;
  int freed_between_passes = 0;

  task automatic sweep_release(input bit two_passes);
    int start;
    start = failures;
    for (int delay = 0; delay < 32; delay++) begin
      int first[$] = '{455};
      int second[$];
      int accepted;
      if (two_passes)
        same_bank_keys(second);
      else
        second = '{key_of(pick(2, 29), pick(2, 29), pick(2, 29))};
      wait_records(2000);
      clear_logs();
      valid_percent = 100;
      void'(send_one_beat(first));
      while (send_queue.size() > 0)
        @(posedge core_clk);
      repeat (delay) @(posedge core_clk);
      void'(send_one_beat(second));
      wait_records(2000);
      if (writes_of(word_of(first)) != 1)
        fail($sformatf("sweep delay %0d: the first brick was not stored", delay));
      // A brick that wrote a bank never moves to the store.
      if (claim_cycle.size() > 0 && writes_of(word_of(second)) != 0)
        fail($sformatf("sweep delay %0d: the second brick claimed a bank slot and was also stored", delay));
      if (claim_cycle.size() == 0 && writes_of(word_of(second)) != 1)
        fail($sformatf("sweep delay %0d: the second brick neither claimed a slot nor took the store", delay));
      foreach (write_signature[i])
        if (write_signature[i] == word_of(second) && write_with_release[i])
          same_edge_hits++;
      if (two_passes && claim_cycle.size() > 0 && release_cycle.size() > 0 &&
          release_cycle[0] >= claim_cycle[0] && release_cycle[0] <= claim_cycle[0] + 1)
        freed_between_passes++;
    end
    named_result($sformatf("one-beat brick (%0d key%s) swept across the closing read", two_passes ? 2 : 1,
                           string'(two_passes ? "s" : "")), start);
  endtask

  // BAD ONE-BEAT BRICKS
  task automatic bad_bricks();
    int start;
    int writes;
    int keys[$] = '{key_of(6, 7, 8), key_of(7, 7, 8)};
    start = failures;
    wait_records(2000);
    clear_logs();
    // Valid slot above an empty one
    void'(send_bad_beat({32'd0, 1'b1, 15'(key_of(5, 6, 7)), 16'd0}));
    // Falling keys, repeated key
    void'(send_bad_beat({32'd0, 1'b1, 15'(key_of(8, 8, 8)), 1'b1, 15'(key_of(9, 9, 9))}));
    void'(send_bad_beat({32'd0, 1'b1, 15'(key_of(11, 11, 11)), 1'b1, 15'(key_of(11, 11, 11))}));
    wait_records(2000);
    // Good keys in mode 3
    ring_configure(3, 1'b1);
    void'(send_one_beat(keys));
    wait_records(2000);
    ring_configure(0, 1'b1);
    if (write_cycle.size() != 0)
      fail($sformatf("bad one-beat bricks: %0d store writes", write_cycle.size()));
    named_result("bad one-beat bricks of each class", start);
  endtask

  // SHARED SLOT AND DEFERRED CLEAR
  // The dense brick stops its walk near window 0 under back-pressure, the narrow brick takes the other slot, and
  // the shared brick takes the dense brick's slot during that walk. Its first word lies outside the dense brick's
  // box and above the walk, so the groups inside the box from the walk position up are cleared only after the
  // slot's release. The narrow brick's box is smaller on y, so a clear that took the wrong slot's box would leave
  // dense groups beside the voxel (4, 18, 2), and the records of the shared brick would show them.
  task automatic shared_slot();
    int start;
    int dense[$];
    int narrow[$];
    int shared[$];
    int waited;
    start = failures;
    wait_records(20000);
    clear_logs();
    shared_clears = 0;
    valid_percent = 100;
    box_keys(0, 7, 0, 31, 0, 7, dense);
    box_keys(20, 24, 2, 2, 20, 20, narrow);
    box_keys(16, 17, 0, 1, 0, 0, shared);
    shared.push_back(key_of(4, 18, 2));
    sort_unique(shared);
    set_ready(1'b0);
    void'(send_keys(dense));
    void'(send_keys(narrow));
    void'(send_keys(shared));
    waited = 0;
    while (dut.u_builder.deferred_valid !== 1'b1 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (dut.u_builder.deferred_valid !== 1'b1)
      fail("shared slot: the shared brick's first pass never crossed the walk, so no clear was deferred");
    repeat (20) @(posedge core_clk);
    set_ready(1'b1);
    wait_records(40000);
    if (claim_slot.size() != 3)
      fail($sformatf("shared slot: %0d slot claims, expected 3", claim_slot.size()));
    else if (claim_slot[1] == claim_slot[0] || claim_slot[2] != claim_slot[0])
      fail($sformatf("shared slot: bricks claimed slots %0d, %0d and %0d, expected the second one apart",
                     claim_slot[0], claim_slot[1], claim_slot[2]));
    if (shared_clears == 0)
      fail("shared slot: no deferred clear ran while the two slots' boxes differed on y");
    $display("FIGURE decision_shared_slot_clear_cycles %0d", shared_clears);
    named_result("shared slot with a deferred clear", start);
  endtask

  // MIXED TRAFFIC
  task automatic mixed(input int bricks);
    int start;
    start = failures;
    for (int i = 0; i < bricks; i++) begin
      int keys[$];
      int kind;
      kind = pick(0, 9);
      if (kind < 5) begin
        random_keys(pick(1, 4), keys);
        void'(send_one_beat(keys));
      end else if (kind == 5) begin
        void'(send_one_beat(keys));
      end else if (kind == 6) begin
        void'(send_bad_beat({32'd0, 1'b1, 15'(key_of(pick(2, 29), 3, 3)), 1'b1, 15'(key_of(pick(2, 29), 20, 20))}));
      end else begin
        random_keys(pick(5, 60), keys);
        void'(send_keys(keys));
      end
      valid_percent = pick(30, 100);
      if (pick(0, 9) == 0) begin
        set_ready(1'b0);
        repeat (pick(1, 60)) @(posedge core_clk);
        set_ready(1'b1);
      end
      while (send_queue.size() > 40)
        @(posedge core_clk);
    end
    wait_records(20000);
    named_result($sformatf("mixed traffic of %0d bricks", bricks), start);
  endtask

  initial begin
    check_reference();
    power_up();
    repeat (40) @(posedge core_clk);
    if (key_ready !== 1'b1)
      fail("key_ready low after power-up and the configuration's crossing");

    named_z2(0);
    named_z2(12);
    held_by_hand_off();
    two_passes_store_full();
    back_to_back();
    sweep_release(0);
    sweep_release(1);
    bad_bricks();
    shared_slot();
    mixed(200);

    $display("FIGURE decision_store_writes_at_release %0d", store_writes_at_release);
    $display("FIGURE decision_same_edge_sweep %0d", same_edge_hits);
    $display("FIGURE decision_freed_between_passes %0d", freed_between_passes);
    $display("FIGURE decision_records %0d", records_seen);
    if (same_edge_hits == 0)
      fail("no one-beat brick was stored at the edge of the closing read");
    if (freed_between_passes == 0)
      fail("the store was never freed between the two passes of a bank-path one-beat brick");
    if (failures == 0)
      $display("decision_tb: PASS");
    else
      $display("decision_tb: FAIL (%0d mismatches, %0d named tests)", failures, named_failures);
    $finish;
  end

  initial begin
    #(400_000);
    $display("decision_tb: FAIL (watchdog)");
    $finish;
  end

endmodule

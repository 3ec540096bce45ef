`timescale 1ns/1ps

module reset_tb;

  `include "top_harness.svh"

  // PROBES
  logic [3:0] macro_enable;
  logic [3:0] macro_write;
  logic [7:0] macro_row [4];
  logic [63:0] macro_data [4];
  int         queued;

  always_comb begin
    macro_enable = {dut.u_ingest.u_buffer_3.u_macro.ce_in, dut.u_ingest.u_buffer_2.u_macro.ce_in,
                    dut.u_ingest.u_buffer_1.u_macro.ce_in, dut.u_ingest.u_buffer_0.u_macro.ce_in};
    macro_write = {dut.u_ingest.u_buffer_3.u_macro.we_in, dut.u_ingest.u_buffer_2.u_macro.we_in,
                   dut.u_ingest.u_buffer_1.u_macro.we_in, dut.u_ingest.u_buffer_0.u_macro.we_in};
    macro_row[0] = dut.u_ingest.u_buffer_0.u_macro.addr_in;
    macro_row[1] = dut.u_ingest.u_buffer_1.u_macro.addr_in;
    macro_row[2] = dut.u_ingest.u_buffer_2.u_macro.addr_in;
    macro_row[3] = dut.u_ingest.u_buffer_3.u_macro.addr_in;
    macro_data[0] = dut.u_ingest.u_buffer_0.u_macro.wd_in;
    macro_data[1] = dut.u_ingest.u_buffer_1.u_macro.wd_in;
    macro_data[2] = dut.u_ingest.u_buffer_2.u_macro.wd_in;
    macro_data[3] = dut.u_ingest.u_buffer_3.u_macro.wd_in;
    queued = int'(dut.u_ingest.entry_valid[0]) + int'(dut.u_ingest.entry_valid[1]) + int'(dut.u_ingest.stage_place);
  end

  // FIRST BEAT AFTER A RESET
  // The first key word written after a core reset must be the first beat sent, at ring address 0.
  bit          first_write_due = 0;
  logic [63:0] first_beat;
  int          first_checked = 0;

  always @(posedge core_clk) begin
    if (first_write_due && dut.reset === 1'b0) begin
      for (int m = 0; m < 4; m++)
        if (macro_enable[m] === 1'b1 && macro_write[m] === 1'b1) begin
          if (m != 0 || macro_row[m] !== 8'd0 || macro_data[m] !== first_beat)
            fail($sformatf("first key word after the reset went to buffer %0d row %0d (%016h), expected buffer 0 row 0 (%016h)",
                           m, macro_row[m], macro_data[m], first_beat));
          first_write_due = 0;
          first_checked++;
          break;
        end
    end
  end

  // CLEAR STATE
  function automatic void check_clear(input string name);
    string left;
    left = "";
    if (dut.u_store.store_full !== 1'b0) left = {left, " store_full"};
    if (dut.u_store.store_valid !== 4'd0) left = {left, " store_valid"};
    if (dut.u_store.store_coarse !== 64'd0) left = {left, " store_coarse"};
    if (dut.u_ingest.entry_valid !== 2'd0) left = {left, " entry_valid"};
    if (dut.u_ingest.stage_valid !== 1'b0 || dut.u_ingest.beat_valid !== 1'b0) left = {left, " write stage"};
    for (int d = 0; d < 4; d++)
      if (dut.u_ingest.descriptor_count[d] !== 10'd0) left = {left, $sformatf(" descriptor_count[%0d]", d)};
    if (dut.u_ingest.descriptor_complete !== 4'd0) left = {left, " descriptor_complete"};
    if (dut.u_ingest.descriptors_used !== 3'd0) left = {left, " descriptors_used"};
    if (dut.u_ingest.ring_assign !== 10'd0) left = {left, " ring_assign"};
    if (dut.u_ingest.ring_free !== 10'd0) left = {left, " ring_free"};
    if (dut.u_ingest.ring_full !== 1'b0) left = {left, " ring_full"};
    if (dut.u_ingest.offer_index !== 2'd0) left = {left, " offer_index"};
    if (dut.u_ingest.write_descriptor !== 2'd0) left = {left, " write_descriptor"};
    if (dut.u_builder.built_valid !== 1'b0 || dut.u_builder.waiting_valid !== 1'b0) left = {left, " hand-off queue"};
    if (dut.u_builder.built_store !== 1'b0) left = {left, " built_store"};
    if (dut.u_walker.scan_store !== 1'b0 || dut.u_walker.fetch_store !== 1'b0 || dut.u_walker.current_store !== 1'b0 ||
        dut.u_walker.issue_store !== 1'b0) left = {left, " walker store bits"};
    if (dut.u_walker.issue_valid !== 1'b0) left = {left, " issue_valid"};
    if (dut.u_window.address_store !== 1'b0 || dut.u_window.raw_store !== 1'b0) left = {left, " window store bits"};
    if (left != "")
      fail($sformatf("%s: not clear after the core reset:%s", name, left));
  endfunction

  // CORE RESET
  // Called at a falling edge. The reset lasts the minimum 4 rising edges, and the bench, as the key source and the
  // record consumer, drops everything of the bricks in flight.
  int queue_at_reset [4];

  task automatic core_reset(input string name);
    if (queued >= 0 && queued < 4)
      queue_at_reset[queued]++;
    core_rst_n = 1'b0;
    #0.001;
    if (key_ready !== 1'b0 || rec_valid !== 1'b0)
      fail($sformatf("%s: key_ready %0b rec_valid %0b as core_rst_n falls", name, key_ready, rec_valid));
    send_queue.delete();
    expected_records.delete();
    expected_brick.delete();
    tag_next = 0;
    reset_edges(name, name);
  endtask

  // Four edges with both ports closed, then the release
  task automatic reset_edges(input string label, input string name);
    repeat (4) begin
      @(posedge core_clk);
      #0.001;
      if (key_ready !== 1'b0 || rec_valid !== 1'b0)
        fail($sformatf("%s: key_ready %0b rec_valid %0b in the reset", label, key_ready, rec_valid));
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    while (dut.reset !== 1'b0)
      @(negedge core_clk);
    check_clear(name);
  endtask

  // The first beat is offered from the first cycle after the release.
  task automatic after_reset(input string name);
    int keys[$];
    logic [63:0] beats[$];
    int start;
    start = failures;
    random_keys(pick(1, 4), keys);
    beats_of(keys, beats);
    first_beat = beats[0];
    first_write_due = 1;
    void'(send_keys(keys));
    random_keys(pick(5, 40), keys);
    void'(send_keys(keys));
    random_keys(1, keys);
    void'(send_keys(keys));
    wait_records(4000);
    if (first_write_due)
      fail($sformatf("%s: no key word written after the reset", name));
    if (dut.u_ingest.descriptor_base[0] !== 10'd0)
      fail($sformatf("%s: first brick's base %0d", name, dut.u_ingest.descriptor_base[0]));
    $display("%s: %s", name, string'(failures == start ? "PASS" : "FAIL"));
  endtask

  // TRAFFIC
  task automatic traffic(input int bricks);
    for (int i = 0; i < bricks; i++) begin
      int keys[$];
      int kind;
      kind = pick(0, 9);
      if (kind < 4)
        random_keys(pick(1, 4), keys);
      else if (kind < 8)
        random_keys(pick(5, 60), keys);
      else
        random_keys(pick(100, 400), keys);
      void'(send_keys(keys));
    end
  endtask

  int event_hits [string];

  task automatic reset_on(input string kind, input int offset);
    int guard;
    bit seen;
    string name;
    name = $sformatf("core reset %0d cycles after %s", offset, kind);
    valid_percent = 100;
    traffic(12);
    seen = 0;
    for (guard = 0; guard < 6000 && !seen; guard++) begin
      @(negedge core_clk);
      case (kind)
        "a store write": seen = dut.u_builder.store_write === 1'b1;
        "a store release": seen = dut.u_window.store_release === 1'b1;
        "a two-write cycle": seen = dut.u_ingest.write_first === 1'b1 && dut.u_ingest.write_second === 1'b1;
        default: seen = 0;
      endcase
      if (send_queue.size() < 40)
        traffic(4);
    end
    if (!seen) begin
      fail($sformatf("%s: the event never came", name));
      return;
    end
    event_hits[kind]++;
    repeat (offset) @(negedge core_clk);
    core_reset(name);
    after_reset(name);
  endtask

  // STORE HELD UNDER BACK-PRESSURE
  task automatic store_held(input bit ring_alone);
    int dense[$];
    int single[$] = '{key_of(21, 22, 23), key_of(22, 22, 23)};
    int start;
    int guard;
    string name;
    name = ring_alone ? "ring reset alone with a brick in the store" : "core reset with a brick in the store";
    start = failures;
    wait_records(20000);
    if (ring_alone)
      ring_configure(2, 1'b1);
    set_ready(1'b0);
    box_keys(4, 19, 4, 27, 4, 7, dense);
    void'(send_keys(dense));
    void'(send_keys(single));
    for (guard = 0; guard < 4000 && !(dut.u_store.store_full === 1'b1 && send_queue.size() == 0); guard++)
      @(negedge core_clk);
    repeat (20) @(negedge core_clk);
    if (dut.u_store.store_full !== 1'b1 || dut.u_builder.built_store !== 1'b1)
      fail($sformatf("%s: the one-beat brick is not waiting in the store", name));
    if (ring_alone) begin
      // The ring reset lasts its minimum of 3 ring edges. The stored brick keeps the mode of its hand-off entry,
      // and bricks that begin more than 6 ring periods after the reset take the reset configuration.
      ring_rst_n = 1'b0;
      repeat (3) @(posedge ring_clk);
      #1 ring_rst_n = 1'b1;
      repeat (3) @(posedge ring_clk);
      if (dut.u_store.store_full !== 1'b1)
        fail($sformatf("%s: store emptied by the ring reset", name));
      repeat (7) @(posedge ring_clk);
      mode_now = 0;
      set_ready(1'b1);
      wait_records(40000);
      traffic(3);
      wait_records(20000);
      $display("%s: %s", name, string'(failures == start ? "PASS" : "FAIL"));
    end else begin
      @(negedge core_clk);
      core_reset(name);
      set_ready(1'b1);
      after_reset(name);
    end
  endtask

  // QUEUE DEPTH AND RING WRAP
  task automatic queue_sweep();
    for (int offset = 0; offset < 40; offset++) begin
      string name;
      name = $sformatf("core reset %0d cycles into traffic", offset);
      valid_percent = 100;
      traffic(10);
      repeat (offset + 1) @(negedge core_clk);
      core_reset(name);
      after_reset(name);
    end
  endtask

  task automatic across_wrap();
    int guard;
    bit wrapped;
    string name;
    name = "core reset across a ring wrap";
    wrapped = 0;
    valid_percent = 100;
    for (guard = 0; guard < 40000 && !wrapped; guard++) begin
      @(negedge core_clk);
      if (send_queue.size() < 100)
        traffic(6);
      // A brick that began before the wrap is still being taken.
      wrapped = dut.u_ingest.ring_assign < 10'd6 && dut.u_ingest.ring_assign > 10'd0 && !dut.u_ingest.at_boundary &&
                dut.u_ingest.descriptors_used >= 2;
    end
    if (!wrapped) begin
      fail($sformatf("%s: no wrap reached", name));
      return;
    end
    core_reset(name);
    after_reset(name);
  endtask

  // NAMED TEST Z17 AT THE TOP
  // A core reset of the minimum 4 edges inside an 800-beat brick, with the builder reading, and in the state of
  // review row Z4: the store full, rec_ready low, and a one-beat brick on the bank path holding the builder, so
  // that the ring fills at the long brick's 512th beat. The next bricks are on offer through the reset, so the
  // first beat must be taken at the first edge with key_ready high.
  localparam int LONG_BEATS = 800;

  // Both copies run this file, and only the patched one takes the beats past the 512th behind a full ring. The
  // ECO's make rules define OCT_ECO1 for the patched RTL.
`ifdef OCT_ECO1
  bit    past_taken_full = 1;
  string copy_name = "the patched copy";
`else
  bit    past_taken_full = 0;
  string copy_name = "the released RTL";
`endif

  // Release monitor
  bit          watch_release = 0;
  int          out_edge;          // first edge with the core out of reset
  int          config_edge;       // first such edge with the configuration back and enabled
  int          ready_edge;        // first edge with key_ready high
  bit          ready_valid;
  logic [63:0] ready_data;

  always @(posedge core_clk) begin
    if (watch_release) begin
      if (out_edge < 0 && dut.reset === 1'b0)
        out_edge = cycle;
      if (config_edge < 0 && dut.reset === 1'b0 && dut.config_valid === 1'b1 && dut.config_enable === 1'b1)
        config_edge = cycle;
      if (ready_edge < 0 && key_ready !== 1'b0) begin
        ready_edge = cycle;
        ready_valid = key_valid;
        ready_data = key_data;
      end
    end
  end

  int cut_cases = 0;
  int cut_failed = 0;
  int past_full_beats = 0;
  int release_wait_low = 1000;
  int release_wait_high = 0;

  function automatic int long_taken();
    return send_queue.size() >= LONG_BEATS ? 0 : LONG_BEATS - send_queue.size();
  endfunction

  function automatic int unread_words();
    return dut.u_ingest.ring_full === 1'b1 ? 1024 : int'(10'(dut.u_ingest.ring_assign - dut.u_ingest.ring_free));
  endfunction

  task automatic cut_case(input int beat, input int after, input bit held);
    int          start;
    int          guard;
    int          expected_taken;
    int          records_before;
    int          records_due;
    int          first_beats;
    int          keys[$];
    int          dense[$];
    logic [63:0] beats[$];
    logic [9:0]  held_free;
    string       name;
    start = failures;
    name = $sformatf("beat %0d taken, reset %0d cycles later, %s", beat, after,
                     string'(held ? "store full, rec_ready low, ring full" : "builder reading"));
    wait_records(20000);
    valid_percent = 100;
    box_keys(8, 23, 8, 23, 8, 15, dense);

    // Fill
    if (held) begin
      int unread;
      int filler[$];
      int stored[$] = '{key_of(21, 22, 23)};
      int waiting[$] = '{key_of(9, 9, 9)};
      set_ready(1'b0);
      void'(send_keys(dense));
      random_keys(pick(5, 40), keys);
      void'(send_keys(keys));
      void'(send_keys(stored));
      void'(send_keys(waiting));
      guard = 0;
      held_free = dut.u_ingest.ring_free;
      for (int still = 0; still < 40 && guard < 6000; guard++) begin
        @(negedge core_clk);
        still = send_queue.size() == 0 && dut.u_ingest.ring_free == held_free ? still + 1 : 0;
        held_free = dut.u_ingest.ring_free;
      end
      unread = unread_words();
      if (guard >= 6000 || dut.u_store.store_full !== 1'b1 || unread > 8) begin
        fail($sformatf("Z17 at the top, %s: builder not held behind a full store (store_full %0b, %0d words unread)", name,
                       dut.u_store.store_full, unread));
        cut_failed++;
        set_ready(1'b1);
        @(negedge core_clk);
        core_reset(name);
        return;
      end
      for (int k = 0; k < 4 * (512 - unread); k++)
        filler.push_back(dense[k]);
      void'(send_keys(filler));
    end else
      traffic(2);
    keys.delete();
    for (int k = 0; k < 4 * LONG_BEATS; k++)
      keys.push_back(10 * k);
    beats_of(keys, beats);
    void'(send_beats(beats, keys, 1'b1));

    // Cut
    guard = 0;
    while (long_taken() < beat && guard < 8000) begin
      @(negedge core_clk);
      guard++;
    end
    if (long_taken() != beat)
      fail($sformatf("Z17 at the top, %s: %0d beats of the long brick taken", name, long_taken()));
    repeat (after) @(negedge core_clk);
    expected_taken = beat + (held && beat >= 512 && !past_taken_full ? 0 : after);
    if (long_taken() != expected_taken)
      fail($sformatf("Z17 at the top, %s: %0d beats of the long brick taken at the reset, expected %0d", name, long_taken(),
                     expected_taken));
    if (held) begin
      if (dut.u_store.store_full !== 1'b1 || dut.u_ingest.ring_free != held_free)
        fail($sformatf("Z17 at the top, %s: store_full %0b, builder read %0d words", name, dut.u_store.store_full,
                       10'(dut.u_ingest.ring_free - held_free)));
      if (beat >= 512 && after > 0 && dut.u_ingest.ring_full !== 1'b1)
        fail($sformatf("Z17 at the top, %s: ring not full at the reset (%0d words)", name, unread_words()));
      if (beat >= 512 && after > 0 && key_ready !== past_taken_full)
        fail($sformatf("Z17 at the top, %s: key_ready %0b behind the full ring", name, key_ready));
      if (beat >= 512)
        past_full_beats += long_taken() - 512;
    end

    // Reset
    // The next bricks are queued as the reset begins, so key_valid stays high through it.
    core_rst_n = 1'b0;
    #0.001;
    if (key_ready !== 1'b0 || rec_valid !== 1'b0)
      fail($sformatf("Z17 at the top, %s: key_ready %0b rec_valid %0b as core_rst_n falls", name, key_ready, rec_valid));
    send_queue.delete();
    expected_records.delete();
    expected_brick.delete();
    tag_next = 0;
    rec_ready = 1'b1;
    out_edge = -1;
    config_edge = -1;
    ready_edge = -1;
    watch_release = 1;
    records_before = records_seen;

    random_keys(pick(5, 40), keys);
    beats_of(keys, beats);
    first_beats = beats.size();
    first_beat = beats[0];
    first_write_due = 1;
    void'(send_keys(keys));
    void'(send_keys(dense));
    random_keys(1, keys);
    void'(send_keys(keys));
    records_due = expected_records.size();

    reset_edges($sformatf("Z17 at the top, %s", name), name);

    // First beat
    guard = 0;
    while (ready_edge < 0 && guard < 200) begin
      @(negedge core_clk);
      guard++;
    end
    watch_release = 0;
    if (ready_edge < 0 || config_edge < 0)
      fail($sformatf("Z17 at the top, %s: no key_ready within 200 cycles of the release", name));
    else begin
      if (ready_edge < out_edge)
        fail($sformatf("Z17 at the top, %s: key_ready high with the core in reset", name));
      else if (ready_edge != config_edge + 1)
        fail($sformatf("Z17 at the top, %s: key_ready high %0d edges after the configuration returned, expected 1", name,
                       ready_edge - config_edge));
      if (ready_valid !== 1'b1 || ready_data !== first_beat)
        fail($sformatf("Z17 at the top, %s: first beat not on offer at the first key_ready (key_valid %0b, %016h)", name,
                       ready_valid, ready_data));
      release_wait_low = ready_edge - out_edge < release_wait_low ? ready_edge - out_edge : release_wait_low;
      release_wait_high = ready_edge - out_edge > release_wait_high ? ready_edge - out_edge : release_wait_high;
    end

    // Bricks after the reset
    wait_records(20000);
    if (records_seen - records_before != records_due)
      fail($sformatf("Z17 at the top, %s: %0d records after the reset, expected %0d", name, records_seen - records_before,
                     records_due));
    if (first_write_due)
      fail($sformatf("Z17 at the top, %s: no key word written after the reset", name));
    for (int d = 0; d < 3; d++)
      if (dut.u_ingest.descriptor_base[d] !== 10'(d == 0 ? 0 : d == 1 ? first_beats : first_beats + 512))
        fail($sformatf("Z17 at the top, %s: brick %0d after the reset at ring word %0d, expected %0d", name, d,
                       dut.u_ingest.descriptor_base[d], d == 0 ? 0 : d == 1 ? first_beats : first_beats + 512));
    cut_cases++;
    if (failures != start) begin
      cut_failed++;
      $display("Z17 FAIL: %s", name);
    end
  endtask

  task automatic reset_in_over_long();
    int start;
    int reading_beats[5] = '{300, 511, 512, 513, 700};
    int held_after[3] = '{1, 2, 188};
    start = failures;
    $display("Z17 at the top on %s: beats past the 512th are %s behind a full ring", copy_name,
             string'(past_taken_full ? "taken" : "refused"));
    foreach (reading_beats[b])
      for (int after = 0; after < 2; after++)
        cut_case(reading_beats[b], after, 0);
    cut_case(511, 0, 1);
    cut_case(512, 0, 1);
    foreach (held_after[a])
      cut_case(512, held_after[a], 1);
    $display("Z17 at the top, core reset inside an over-long brick, %0d cases: %s", cut_cases,
             string'(failures == start ? "PASS" : "FAIL"));
  endtask

  initial begin
    check_reference();
    power_up();
    repeat (40) @(posedge core_clk);

    store_held(0);
    reset_on("a store write", 0);
    reset_on("a store write", 1);
    reset_on("a store write", 3);
    reset_on("a store release", 0);
    reset_on("a store release", 1);
    reset_on("a two-write cycle", 0);
    reset_on("a two-write cycle", 1);
    queue_sweep();
    across_wrap();
    store_held(1);
    reset_in_over_long();

    for (int q = 0; q < 4; q++)
      $display("FIGURE reset_queue_%0d_beats %0d", q, queue_at_reset[q]);
    $display("FIGURE reset_first_words_checked %0d", first_checked);
    foreach (event_hits[kind])
      $display("FIGURE reset_events %s %0d", kind, event_hits[kind]);
    $display("FIGURE reset_records %0d", records_seen);
    $display("FIGURE reset_long_cuts %0d failed %0d", cut_cases, cut_failed);
    $display("FIGURE reset_long_past_beats_full_ring %0d", past_full_beats);
    $display("FIGURE reset_long_release_to_key_ready %0d to %0d cycles", release_wait_low, release_wait_high);
    if (queue_at_reset[1] == 0 || queue_at_reset[2] == 0)
      fail("no core reset met one and two queued beats");
    if (queue_at_reset[3] != 0)
      fail("three beats queued at a core reset");
    if (failures == 0)
      $display("reset_tb: PASS");
    else
      $display("reset_tb: FAIL (%0d mismatches)", failures);
    $finish;
  end

  initial begin
    #(2_000_000);
    $display("reset_tb: FAIL (watchdog)");
    $finish;
  end

endmodule

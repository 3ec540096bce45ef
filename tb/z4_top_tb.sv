`timescale 1ns/1ps

module z4_top_tb;

  `include "top_harness.svh"

  // PROBES
  logic ring_full;
  logic buffer_read;
  logic store_full;
  logic hold_valid;

  assign ring_full = dut.u_ingest.ring_full;
  assign buffer_read = dut.u_ingest.buffer_read;
  assign store_full = dut.u_store.store_full;
  assign hold_valid = dut.u_builder.hold_valid;

  // PORT MONITOR
  // Counts the beats taken and, while watching, judges each edge from beat 513's first offer on. The ring
  // fills only as beat 512 is checked, one edge after it is taken, so the first edge is not held to it.
  int taken = 0;
  int watch_from = 0;
  int watch_until = 0;
  bit watching = 0;
  int watch_edges = 0;
  int low_beat = 0;
  int low_cycle = 0;
  int valid_low = 0;
  int not_full = 0;
  int reads = 0;

  always @(posedge core_clk) begin
    if (watching) begin
      watch_edges++;
      if (watch_edges > 1 && ring_full !== 1'b1)
        not_full++;
      if (buffer_read === 1'b1)
        reads++;
      if (key_valid !== 1'b1)
        valid_low++;
      else if (key_ready !== 1'b1 && low_beat == 0) begin
        low_beat = taken - watch_from + 1;
        low_cycle = cycle;
      end
    end
    if (key_valid && key_ready === 1'b1) begin
      taken++;
      if (taken == watch_until)
        watching = 0;
      else if (watch_from > 0 && taken == watch_from + 512)
        watching = 1;
    end
  end

  task automatic wait_taken(input int count, input int limit);
    int start;
    start = cycle;
    while (taken < count && cycle - start < limit)
      @(posedge core_clk);
  endtask

  // BRICKS
  function automatic void over_long_beats(input int beats, ref logic [63:0] words[$]);
    words.delete();
    for (int i = 0; i < beats; i++) begin
      logic [63:0] data;
      data = '0;
      for (int s = 0; s < 3; s++)
        data[16 * s +: 16] = {1'b1, 15'(3 * i + s)};
      words.push_back(data);
    end
  endfunction

  // NAMED TEST Z4
  // The dense brick's walk stands still with rec_ready low, and the first one-beat brick fills the store. The
  // second takes the free bank slot, so the third must wait for the dense brick's slot with its only word read,
  // and the builder has already read the fourth. The 2,048-key brick then keeps all 512 of its words in the
  // ring, which fills exactly at the 600-beat brick's 512th beat.
  localparam int LONG_BEATS = 600;

  task automatic over_long_behind_full_ring();
    int start;
    int dense[$];
    int first[$] = '{key_of(20, 20, 20)};
    int second[$] = '{key_of(24, 9, 17)};
    int third[$] = '{key_of(11, 26, 13)};
    int fourth[$] = '{key_of(27, 3, 22)};
    int full_brick[$];
    int after[$] = '{455, 462, 481};
    int none[$];
    logic [63:0] words[$];
    int ahead;
    int long_first;

    start = failures;
    set_ready(1'b0);
    box_keys(0, 7, 0, 7, 0, 31, dense);
    box_keys(8, 15, 8, 15, 0, 31, full_brick);
    void'(send_keys(dense));
    void'(send_keys(first));
    void'(send_keys(second));
    void'(send_keys(third));
    void'(send_keys(fourth));
    void'(send_keys(full_brick));
    over_long_beats(LONG_BEATS, words);
    void'(send_beats(words, none, 1));
    void'(send_keys(after));
    ahead = 512 + 4 + 512;
    long_first = ahead + 1;
    watch_from = ahead;
    watch_until = ahead + LONG_BEATS;

    // Beat 512 takes the last free word
    wait_taken(ahead + 512, 20000);
    if (taken != ahead + 512) begin
      fail($sformatf("Z4: %0d beats taken, the 600-beat brick's beat 512 never taken", taken - ahead));
      set_ready(1'b1);
      wait_records(40000);
      named_result("Z4, beats past the 512th behind a full ring at the top", start);
      return;
    end
    if (store_full !== 1'b1 || hold_valid !== 1'b1)
      fail($sformatf("Z4: store_full %0b hold_valid %0b when beat 512 was taken, expected the store full and a held word",
                     store_full, hold_valid));

    // Beats 513 on, one a cycle
    wait_taken(long_first + LONG_BEATS - 1, 1000);
    watching = 0;
    if (low_beat != 0) begin
      failures++;
      $display("Z4 FAIL: key_ready low at beat %0d of the %0d-beat brick in cycle %0d (ring full, rec_ready low, %0d of beats 513 to %0d taken in %0d cycles)",
               low_beat, LONG_BEATS, low_cycle, taken - ahead - 512, LONG_BEATS, watch_edges);
    end else if (watch_edges != LONG_BEATS - 512)
      fail($sformatf("Z4: beats 513 to %0d took %0d cycles, expected %0d", LONG_BEATS, watch_edges, LONG_BEATS - 512));
    if (valid_low != 0)
      fail($sformatf("Z4: key_valid low in %0d cycles of the over-long brick", valid_low));
    if (not_full != 0 || reads != 0)
      fail($sformatf("Z4: the ring was not full in %0d cycles and the builder read %0d times while beats 513 on were offered",
                     not_full, reads));

    // The next brick waits for a word
    if (taken == ahead + LONG_BEATS) begin
      repeat (100) @(posedge core_clk);
      if (taken != ahead + LONG_BEATS)
        fail($sformatf("Z4: %0d beats of the next brick taken with the ring full", taken - ahead - LONG_BEATS));
    end

    set_ready(1'b1);
    wait_records(40000);
    named_result("Z4, beats past the 512th behind a full ring at the top", start);
  endtask

  int named_failures = 0;

  function automatic void named_result(input string name, input int start);
    $display("%s: %s", name, string'(failures == start ? "PASS" : "FAIL"));
    if (failures != start)
      named_failures++;
  endfunction

  initial begin
    check_reference();
    power_up();
    repeat (40) @(posedge core_clk);
    if (key_ready !== 1'b1)
      fail("key_ready low after power-up and the configuration's crossing");

    over_long_behind_full_ring();

    $display("FIGURE z4_top_records %0d", records_seen);
    if (failures == 0)
      $display("z4_top_tb: PASS");
    else
      $display("z4_top_tb: FAIL (%0d mismatches, %0d named tests)", failures, named_failures);
    $finish;
  end

  initial begin
    #(200_000);
    $display("z4_top_tb: FAIL (watchdog)");
    $finish;
  end

endmodule

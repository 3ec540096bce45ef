`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 0.938;
  localparam real RING_PERIOD = 10.0;
  localparam real TEST_PERIOD = 10.0;
  localparam real RING_PHASE = 3.218;    // keeps ring edges off the core edges
  localparam real DRIVE = 0.1;           // inputs change this long after a rising edge
  localparam int CORE_RESET_EDGES = 4;   // minimum lengths of the interface
  localparam int RING_RESET_EDGES = 3;
  localparam int CORE_EDGES_AFTER_RING = 3;
  localparam int MAX_BEATS = 512;
  localparam int MAX_RECORDS = 4096;

  // CLOCKS
  logic core_free = 1'b0;
  logic ring_free = 1'b0;
  logic test_clock = 1'b0;
  logic shift_mode = 1'b0;

  always #(CORE_PERIOD / 2.0) core_free = ~core_free;
  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_free = ~ring_free;
  end
  always #(TEST_PERIOD / 2.0) test_clock = ~test_clock;

  wire core_clk = shift_mode ? test_clock : core_free;
  wire ring_clk = shift_mode ? test_clock : ring_free;

  // DESIGN
  // Every input starts unknown, as the design's own state does.
  logic core_rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  logic key_valid = 1'bx;
  logic key_last = 1'bx;
  logic [63:0] key_data = 'x;
  logic rec_ready = 1'bx;
  logic ring_shift = 1'bx;
  logic ring_update = 1'bx;
  logic ring_si = 1'bx;
  logic scan_en = 1'bx;
  logic [15:0] scan_in = 'x;
  wire key_ready;
  wire rec_valid;
  wire [191:0] rec_data;
  wire ring_so;
  wire [15:0] scan_out;

  rebun_oct dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .key_valid   (key_valid),
    .key_ready   (key_ready),
    .key_last    (key_last),
    .key_data    (key_data),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_si     (ring_si),
    .ring_so     (ring_so),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RESULTS
  int failures = 0;
  int cycle = 0;

  bit stop_at_fail = 1'b0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 20)
      $display("FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    if (stop_at_fail)
      finish_run();
  endtask

  task automatic finish_run();
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d failures", failures);
    $finish;
  endtask

  // UNKNOWN OUTPUTS
  // From the release of both resets on, control outputs must be known at every rising
  // edge, and so must the flag bits of every slot of a record beat.
  bit watching = 1'b0;
  bit watch_scan = 1'b0;
  int records_seen = 0;
  int refused = 0;
  int extra = 0;
  logic [3:0] flags;
  logic [15:0] scan_seen;

  always @(posedge core_clk) begin
    cycle++;
    if (watching && !shift_mode) begin
      if ($isunknown(key_ready))
        fail($sformatf("key_ready is %b", key_ready));
      if ($isunknown(rec_valid))
        fail($sformatf("rec_valid is %b", rec_valid));
      if ($isunknown(ring_so))
        fail($sformatf("ring_so is %b", ring_so));
      if (rec_valid === 1'b1)
        for (int slot = 0; slot < 4; slot++) begin
          flags = rec_data[48 * slot + 44 +: 4];
          if ($isunknown(flags))
            fail($sformatf("slot %0d valid, last, marker and error bits are %b", slot, flags));
        end
    end
    scan_seen = scan_out;
    if (watch_scan && $isunknown(scan_seen))
      fail($sformatf("scan_out is %b in shift", scan_seen));
  end

  // CASE FILE
  logic [63:0] beats [MAX_BEATS];
  logic [47:0] expected [MAX_RECORDS];
  int beat_count;
  int expected_count;

  // Icarus reads words with %s only into vectors.
  task automatic load_brick(input logic [8 * 32 - 1:0] name);
    int file;
    int bricks;
    int keys;
    int mode;
    int records;
    int windows;
    int walk8;
    int walk4;
    logic [8 * 200 - 1:0] header;
    logic [8 * 32 - 1:0] label;
    logic [63:0] word;
    file = $fopen("tests/cases/small.txt", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/small.txt");
      finish_run();
    end
    void'($fgets(header, file));
    void'($fscanf(file, "%d", bricks));
    for (int brick = 0; brick < bricks; brick++) begin
      if ($fscanf(file, "%s %d %d", label, beat_count, keys) != 3) begin
        fail("tests/cases/small.txt is cut short");
        finish_run();
      end
      for (int i = 0; i < beat_count; i++) begin
        void'($fscanf(file, "%h", word));
        if (i < MAX_BEATS)
          beats[i] = word;
      end
      for (int m = 0; m < 4; m++) begin
        void'($fscanf(file, "%d %d %d %d %d", mode, records, windows, walk8, walk4));
        for (int r = 0; r < records; r++) begin
          void'($fscanf(file, "%h", word));
          if (m == 0 && r < MAX_RECORDS)
            expected[r] = word[47:0];
        end
        if (m == 0)
          expected_count = records;
      end
      if (label == name) begin
        $fclose(file);
        return;
      end
    end
    fail($sformatf("no brick %0s in tests/cases/small.txt", name));
    finish_run();
  endtask

  // KEY PORT
  task automatic send_loaded();
    #(DRIVE);
    for (int i = 0; i < beat_count; i++) begin
      key_valid = 1'b1;
      key_data = beats[i];
      key_last = (i == beat_count - 1);
      @(posedge core_clk);
      while (key_ready !== 1'b1)
        @(posedge core_clk);
      #(DRIVE);
    end
    key_valid = 1'b0;
    key_last = 1'b0;
    key_data = '0;
  endtask

  task automatic wait_key_ready(input int limit);
    int start = cycle;
    while (key_ready !== 1'b1) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("key_ready still low %0d cycles after reset", limit));
        finish_run();
      end
    end
    #(DRIVE);
  endtask

  // RECORD PORT
  // Takes records until the closing marker and compares them with the case file, with the
  // brick tag that the brick must carry.
  task automatic receive_loaded(input logic [1:0] tag, input int limit);
    int next = 0;
    int start = cycle;
    logic [47:0] record;
    logic [47:0] wanted;
    while (next < expected_count) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d of %0d records after %0d cycles", next, expected_count, limit));
        return;
      end
      if (rec_valid === 1'b1 && rec_ready === 1'b1)
        for (int slot = 0; slot < 4; slot++) begin
          record = rec_data[48 * slot +: 48];
          if (record[47] === 1'b1) begin
            wanted = expected[next];
            wanted[43:42] = tag;
            if (next >= expected_count)
              fail($sformatf("record %h after the closing marker", record));
            else if (record !== wanted)
              fail($sformatf("record %0d is %h, expected %h", next, record, wanted));
            next++;
            records_seen++;
          end
        end
    end
  endtask

  // RESETS
  // "together" drops both resets at once from the unknown start, "ring_first" releases the ring before the core
  // reset begins. Each lasts its minimum length, and with both low the core reset lasts at least until the third
  // core edge after the first ring edge that sees the ring reset. +shorten=N ends that core reset N core edges early.
  logic [8 * 16 - 1:0] order = "together";
  int shorten = 0;
  int ring_edges_in_reset = 0;

  always @(posedge ring_clk)
    if (ring_rst_n === 1'b0)
      ring_edges_in_reset++;

  // Edges of the shortest core reset that starts now, from the known clock waveforms
  function automatic int core_edges_needed();
    real ring_edge = RING_PHASE + RING_PERIOD / 2.0;
    real core_edge = CORE_PERIOD / 2.0;
    int before_ring = 0;
    while (ring_edge <= $realtime)
      ring_edge += RING_PERIOD;
    while (core_edge < ring_edge) begin
      if (core_edge > $realtime)
        before_ring++;
      core_edge += CORE_PERIOD;
    end
    return before_ring + CORE_EDGES_AFTER_RING > CORE_RESET_EDGES ? before_ring + CORE_EDGES_AFTER_RING : CORE_RESET_EDGES;
  endfunction

  task automatic reset_both();
    int ring_mark;
    int needed;
    int after_ring;
    #(DRIVE);
    ring_rst_n = 1'b0;
    if (order == "together")
      core_rst_n = 1'b0;
    ring_mark = ring_edges_in_reset;
    key_valid = 1'b0;
    key_last = 1'b0;
    key_data = '0;
    rec_ready = 1'b1;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_si = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fork
      begin
        if (order != "together") begin
          wait (ring_rst_n === 1'b1);
          reset_core();
        end else begin
          needed = core_edges_needed();
          after_ring = 0;
          repeat (needed - shorten) begin
            @(posedge core_clk);
            if (ring_edges_in_reset > ring_mark)
              after_ring++;
          end
          #(DRIVE);
          core_rst_n = 1'b1;
          $display("core reset of %0d edges, %0d of them after the first ring edge in reset, %0d specified",
                   needed - shorten, after_ring, needed);
        end
      end
      reset_ring();
    join
    watching = 1'b1;
    if (order == "together")
      read_status();
  endtask

  // STATUS READ
  // An update at the first counted edge loads the status snapshot into the chain, and a 32-bit pass
  // then brings every snapshot bit to ring_so under the unknown-output watch. That update takes the
  // chain's cleared configuration bits, so the pass shifts enable back in and a second update restores it.
  task automatic read_status();
    repeat (2) @(posedge ring_clk);
    #(DRIVE);
    ring_update = 1'b1;
    @(posedge ring_clk);
    #(DRIVE);
    ring_update = 1'b0;
    ring_shift = 1'b1;
    for (int place = 0; place < 32; place++) begin
      ring_si = place == 2;
      @(posedge ring_clk);
      #(DRIVE);
    end
    ring_shift = 1'b0;
    ring_si = 1'b0;
    ring_update = 1'b1;
    @(posedge ring_clk);
    #(DRIVE);
    ring_update = 1'b0;
  endtask

  task automatic reset_ring();
    ring_rst_n = 1'b0;
    repeat (RING_RESET_EDGES) @(posedge ring_clk);
    #(DRIVE);
    ring_rst_n = 1'b1;
  endtask

  task automatic reset_core();
    @(posedge core_clk);
    #(DRIVE);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_EDGES) @(posedge core_clk);
    #(DRIVE);
    core_rst_n = 1'b1;
  endtask

  task automatic quiet(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      if (rec_valid !== 1'b0)
        fail($sformatf("rec_valid is %b with no brick sent since the reset", rec_valid));
    end
  endtask

  // SHIFT
  task automatic shift(input int flush, input int cycles);
    scan_en = 1'b1;
    @(posedge core_clk);
    shift_mode = 1'b1;
    scan_in = '0;
    repeat (flush) @(posedge core_clk);
    watch_scan = 1'b1;
    repeat (cycles) begin
      @(negedge core_clk);
      scan_in = $random;
    end
    watch_scan = 1'b0;
  endtask

  // RUNS
  logic [8 * 16 - 1:0] test_name = "reset";
  int flush = 600;
  logic [8 * 200 - 1:0] vcd_path;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("flush=%d", flush));
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("shorten=%d", shorten));
    // A failing run is repeated with the nets of the netlist dumped, up to its first failure.
    if ($value$plusargs("vcd=%s", vcd_path)) begin
      stop_at_fail = 1'b1;
      $dumpfile(vcd_path);
      $dumpvars(1, dut);
    end
    #(20.0);
    fork
      begin
        #(200000.0);
        fail("watchdog");
        finish_run();
      end
    join_none

    case (test_name)
      // Both resets from the unknown start, one brick, then scan shift.
      "reset": begin
        reset_both();
        quiet(20);
        wait_key_ready(400);
        load_brick("single_core");
        send_loaded();
        receive_loaded(2'd0, 200);
        load_brick("one_beat_four");
        send_loaded();
        receive_loaded(2'd1, 200);
        quiet(40);

        // Each reset alone, from the known state
        reset_core();
        quiet(20);
        wait_key_ready(400);
        load_brick("single_core");
        send_loaded();
        receive_loaded(2'd0, 200);
        @(posedge ring_clk);
        #(DRIVE);
        reset_ring();
        repeat (40) @(posedge core_clk);
        #(DRIVE);
        wait_key_ready(400);
        send_loaded();
        receive_loaded(2'd1, 200);
        quiet(40);
        shift(flush, 64);
      end

      // A full queue under back-pressure, then a core reset alone (review finding E2). The key
      // ring holds up to four bricks, and a descriptor is freed once the builder has read its
      // brick's last word, so one-beat bricks are offered until the port has refused one for
      // 300 cycles, which shows that the walker stands behind a full compactor queue.
      "queue": begin
        reset_both();
        wait_key_ready(400);
        rec_ready = 1'b0;
        load_brick("long_block");
        repeat (4) send_loaded();
        load_brick("single_core");
        key_valid = 1'b1;
        key_data = beats[0];
        key_last = 1'b1;
        refused = 0;
        extra = 0;
        while (refused < 300 && extra <= 4) begin
          @(posedge core_clk);
          if (key_ready === 1'b1) begin
            extra++;
            refused = 0;
          end else if (key_ready === 1'b0) begin
            refused++;
          end else begin
            fail("key_ready unknown under back-pressure");
            refused++;
          end
        end
        if (refused < 300)
          fail($sformatf("the key port took %0d more bricks under back-pressure and did not stop", extra));
        #(DRIVE);
        key_valid = 1'b0;
        key_last = 1'b0;
        $display("queue full: %0d one-beat bricks taken behind the four long ones, the next refused for 300 cycles, core reset at cycle %0d", extra, cycle);
        reset_core();
        #(DRIVE);
        rec_ready = 1'b1;
        quiet(1500);
        wait_key_ready(400);
        quiet(20);
        send_loaded();
        receive_loaded(2'd0, 200);
        quiet(40);
      end

      default: fail($sformatf("no test named %0s", test_name));
    endcase
    $display("%0d records compared, ends at cycle %0d", records_seen, cycle);
    finish_run();
  end

endmodule

`timescale 1ns/1ps

module cdc_status_tb;

  // CLOCKS
  // At 0.938 ns core rising edges fall on odd picoseconds and ring edges on even ones, so the two never meet. The
  // ring phase is drawn from the seed in even picoseconds, because at 0.833 ns the ring edge drifts only 4 ps a ring
  // period against the core edges.
  real     core_period = 0.938;
  real     core_high = 0.469;
  real     ring_period = 10.0;
  real     ring_phase = 3.218;
  int      bench_seed = 1;
  logic    core_clk = 1'b0;
  logic    ring_clk = 1'b0;
  realtime core_edge_time = 0.0;

  initial begin
    void'($value$plusargs("seed=%d", bench_seed));
    void'($value$plusargs("core_period_ns=%f", core_period));
    void'($value$plusargs("ring_period_ns=%f", ring_period));
    ring_phase = 2.0 * (250 + ((bench_seed % 4750) * 7919) % 4750) / 1000.0;
    void'($value$plusargs("ring_phase_ns=%f", ring_phase));
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    fork
      forever begin
        #(core_period - core_high) core_clk = 1'b1;
        core_edge_time = $realtime;
        #(core_high) core_clk = 1'b0;
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = 1'b1;
          #(ring_period / 2.0) ring_clk = 1'b0;
          #(ring_period / 2.0);
        end
      end
    join_none
  end

  // DESIGN
  // The resets, the ring and the crossing are connected as in the top.
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_si = 1'b0;
  logic        ring_so;
  logic        core_reset_n;
  logic        ring_reset_n;
  logic        reset;
  logic        ring_reset;
  logic [1:0]  ring_config_mode;
  logic        ring_config_enable;
  logic [15:0] ring_status_bricks;
  logic [12:0] ring_status_errors;
  logic        config_valid;
  logic [1:0]  config_mode;
  logic        config_enable;
  logic [15:0] status_bricks;
  logic [12:0] status_errors;
  real         status_delay_ns [29];  // read by the delayed copy of the crossing

  oct_reset_sync u_core_reset_sync (
    .clock      (core_clk),
    .reset_n_in (core_rst_n),
    .reset_n    (core_reset_n)
  );

  oct_reset_sync u_ring_reset_sync (
    .clock      (ring_clk),
    .reset_n_in (ring_rst_n),
    .reset_n    (ring_reset_n)
  );

  assign reset = ~core_reset_n;
  assign ring_reset = ~ring_reset_n;

  oct_ring u_ring (
    .ring_clock    (ring_clk),
    .ring_reset    (ring_reset),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_si       (ring_si),
    .ring_so       (ring_so),
    .status_bricks (ring_status_bricks),
    .status_errors (ring_status_errors),
    .config_mode   (ring_config_mode),
    .config_enable (ring_config_enable)
  );

  oct_config_cdc dut (
    .clock              (core_clk),
    .reset              (reset),
    .config_valid       (config_valid),
    .config_mode        (config_mode),
    .config_enable      (config_enable),
    .status_bricks      (status_bricks),
    .status_errors      (status_errors),
    .ring_clock         (ring_clk),
    .ring_reset         (ring_reset),
    .ring_config_mode   (ring_config_mode),
    .ring_config_enable (ring_config_enable),
    .ring_status_bricks (ring_status_bricks),
    .ring_status_errors (ring_status_errors)
  );

  // RANDOM DRAWS
  logic [31:0] random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // COMPACTOR COUNTERS
  // The counters are registers on core_clk that the core reset clears, as in the compactor. Every change is kept
  // with the time of the edge that made it, which is the history the snapshots are judged against.
  typedef struct {
    realtime     start;
    logic [15:0] bricks;
    logic [12:0] errors;
  } pair_t;

  pair_t       held [$];
  logic [15:0] bricks_step = '0;
  logic [12:0] errors_step = '0;
  bit          moving = 0;
  bit          load_due = 0;
  logic [15:0] load_bricks;
  logic [12:0] load_errors;

  always @(posedge core_clk) begin
    logic [15:0] bricks_next;
    logic [12:0] errors_next;
    bricks_next = reset ? 16'd0 : status_bricks + bricks_step;
    errors_next = reset ? 13'd0 : status_errors + errors_step;
    status_bricks <= bricks_next;
    status_errors <= errors_next;
    if (held.size() == 0 || bricks_next != held[held.size() - 1].bricks || errors_next != held[held.size() - 1].errors)
      held.push_back('{$realtime, bricks_next, errors_next});
    while (held.size() > 2 && held[1].start < $realtime - 24.0 * ring_period)
      void'(held.pop_front());
  end

  // Moving counts step by one brick about every third cycle, a third of them errors.
  always @(negedge core_clk) begin
    bricks_step = '0;
    errors_step = '0;
    if (load_due) begin
      bricks_step = load_bricks - status_bricks;
      errors_step = load_errors - status_errors;
      load_due = 0;
    end else if (moving && pick(0, 2) == 0) begin
      bricks_step = 16'd1;
      errors_step = 13'(pick(0, 2) == 0);
    end
  end

  task automatic load_counts(input int bricks, input int errors);
    load_bricks = 16'(bricks);
    load_errors = 13'(errors);
    load_due = 1;
    @(negedge core_clk);
    @(negedge core_clk);
  endtask

  // RESULTS
  // Failures are gathered per case, and each failing case prints one line with its first failure.
  string   test_name = "power_up";
  string   case_name = "";
  bit      case_open = 0;
  int      case_bad = 0;
  real     case_stale = 0.0;  // age of the oldest stale snapshot, in ring periods
  string   case_first = "";
  int      test_cases = 0;
  int      test_failed = 0;
  int      total_cases = 0;
  int      total_failed = 0;
  int      tests_run = 0;
  bit      hex_counts = 0;
  bit      tear_mode = 0;
  realtime mark_time = 0.0;
  string   mark_name = "";

  function automatic void case_fail(input string text);
    case_bad++;
    if (case_first == "")
      case_first = text;
  endfunction

  function automatic void case_end();
    if (!case_open)
      return;
    case_open = 0;
    test_cases++;
    if (case_bad > 0) begin
      test_failed++;
      $display("FAIL %s: %s: %s (%0d failures in the case%s)", test_name, case_name, case_first, case_bad,
               case_stale > 0.0 ? $sformatf(", stale snapshots up to %.1f ring periods old", case_stale) : "");
    end
  endfunction

  function automatic void case_begin(input string name);
    case_end();
    case_open = 1;
    case_name = name;
    case_bad = 0;
    case_stale = 0.0;
    case_first = "";
    mark_name = "";
  endfunction

  function automatic void test_begin(input string name);
    case_end();
    test_name = name;
    test_cases = 0;
    test_failed = 0;
    tests_run++;
  endfunction

  function automatic void test_end();
    case_end();
    total_cases += test_cases;
    total_failed += test_failed;
    $display("%s: %0d cases, %0d failing: %s", test_name, test_cases, test_failed, test_failed == 0 ? "PASS" : "FAIL");
  endfunction

  function automatic string counts_text(input int bricks, input int errors);
    if (hex_counts)
      return $sformatf("bricks 0x%04h errors 0x%04h", bricks, errors);
    return $sformatf("bricks %0d errors %0d", bricks, errors);
  endfunction

  function automatic string pair_text(input int bricks, input int errors);
    if (hex_counts)
      return $sformatf("0x%04h/0x%04h", bricks, errors);
    return $sformatf("%0d/%0d", bricks, errors);
  endfunction

  // SNAPSHOT CHECK
  // At every counted ring edge the snapshot that an update would load must equal a pair that the counters held in
  // some core cycle ending no more than 8 ring periods before the edge.
  bit          checking = 0;
  int          counted_edge = 0;
  int          checked_edges = 0;
  real         oldest_age = 0.0;
  bit          update_seen = 0;
  int          update_edge = 0;
  logic [28:0] update_snapshot;
  realtime     word_change_time = -100.0;
  int          captures = 0;
  int          close_captures = 0;

  function automatic void check_snapshot(input bit update);
    realtime now;
    realtime oldest;
    realtime ending;
    logic [15:0] bricks;
    logic [12:0] errors;
    string where;
    bit found;
    now = $realtime;
    oldest = now - 8.0 * ring_period - 0.0005;
    bricks = ring_status_bricks;
    errors = ring_status_errors;
    found = 0;
    for (int i = held.size() - 1; i >= 0 && !found; i--) begin
      ending = i == held.size() - 1 ? now : held[i + 1].start;
      if (ending < oldest)
        break;
      if (held[i].bricks == bricks && held[i].errors == errors) begin
        found = 1;
        if ((now - ending) / ring_period > oldest_age)
          oldest_age = (now - ending) / ring_period;
      end
    end
    checked_edges++;
    if (found)
      return;
    for (int i = held.size() - 2; i >= 0; i--)
      if (held[i].bricks == bricks && held[i].errors == errors) begin
        if ((now - held[i + 1].start) / ring_period > case_stale)
          case_stale = (now - held[i + 1].start) / ring_period;
        break;
      end
    if (tear_mode && {errors, bricks} != 29'd0 && {errors, bricks} != {13'h1FFF, 16'hFFFF})
      where = "torn snapshot, ";
    else
      where = "";
    if (mark_name == "" && update)
      where = {where, $sformatf("update at counted edge %0d", counted_edge)};
    else if (mark_name == "")
      where = {where, $sformatf("counted edge %0d", counted_edge)};
    else if (update)
      where = {where, $sformatf("update %.3f ns after %s", now - mark_time, mark_name)};
    else
      where = {where, $sformatf("counted edge %.3f ns after %s", now - mark_time, mark_name)};
    case_fail($sformatf("%s reads %s, newest pair within 8 ring periods is %s", where, counts_text(bricks, errors),
                        pair_text(held[held.size() - 1].bricks, held[held.size() - 1].errors)));
  endfunction

  always @(posedge ring_clk) begin
    if (dut.status_request_seen != dut.status_acknowledge) begin
      captures++;
      if ($realtime - word_change_time < 0.46)
        close_captures++;
    end
    if (ring_reset !== 1'b0)
      counted_edge = 0;
    else begin
      counted_edge++;
      if (ring_update === 1'b1) begin
        update_seen = 1;
        update_edge = counted_edge;
        update_snapshot = {ring_status_errors, ring_status_bricks};
      end
      if (checking)
        check_snapshot(ring_update === 1'b1);
    end
  end

  // The held word changes only at rising core edges, and it is looked at 1 ps later, before any delayed bit arrives.
  logic [28:0] word_before;

  always @(posedge core_clk) begin
    #0.001;
    if (dut.status_word !== word_before)
      word_change_time = core_edge_time;
    word_before = dut.status_word;
  end

  // RING ACCESS
  // Bench inputs change at the falling ring edge. A read shifts the chain out and shifts the reset configuration
  // (mode 0, enable 1) back in, so the next update keeps it.
  localparam logic [31:0] CONFIG_WORD = 32'h0000_0004;

  task automatic ring_read(output logic [31:0] word);
    for (int i = 0; i < 32; i++) begin
      word[i] = ring_so;
      ring_shift = 1'b1;
      ring_si = CONFIG_WORD[i];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_si = 1'b0;
  endtask

  // Called at a falling ring edge. The update lands on the next rising edge, and the chain read back must hold the
  // snapshot that the check saw at that edge.
  task automatic update_and_read(output logic [28:0] snapshot, output int edge_number);
    logic [31:0] word;
    update_seen = 0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    snapshot = update_snapshot;
    edge_number = update_edge;
    if (!update_seen) begin
      case_fail("the update fell on an edge that the ring does not count");
      return;
    end
    ring_read(word);
    if (word[31:3] !== update_snapshot)
      case_fail($sformatf("update at counted edge %0d loaded %s into the chain, the snapshot at that edge was %s",
                          update_edge, counts_text(word[18:3], word[31:19]),
                          pair_text(update_snapshot[15:0], update_snapshot[28:16])));
  endtask

  // REQUESTS
  // Waits for the core to toggle its status request, which is when it loads a new held word.
  task automatic wait_request();
    logic old;
    int edges;
    old = dut.status_request;
    edges = 0;
    while (dut.status_request === old && edges < 40) begin
      @(dut.status_request or posedge ring_clk);
      if (dut.status_request === old)
        edges++;
    end
    if (dut.status_request === old)
      case_fail("no status request within 40 ring periods");
  endtask

  // RESETS
  // The core reset is counted in core edges and released at a falling edge. The ring reset is counted in ring edges
  // and released at a drawn time inside the next ring period.
  task automatic core_reset_for(input int edges);
    core_rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_for(input int edges);
    ring_rst_n = 1'b0;
    repeat (edges) @(posedge ring_clk);
    #(pick(1000, 9000) / 1000.0);
    ring_rst_n = 1'b1;
  endtask

  // Both resets at once from a random start state, the core's held until 8 core edges after the ring's release
  task automatic power_up();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
  endtask

  // STATUS WHILE THE COUNTERS RUN
  task automatic status_running();
    logic [28:0] snapshot;
    int edge_number;
    test_begin("status_running");
    load_counts(5000, 1200);
    moving = 1;
    for (int i = 0; i < 8; i++) begin
      case_begin($sformatf("update %0d with the counters running", i + 1));
      repeat (pick(5, 30)) @(negedge ring_clk);
      update_and_read(snapshot, edge_number);
      repeat (2) @(negedge ring_clk);
    end
    moving = 0;
    test_end();
  endtask

  // RING RESET ALONE
  // The reset starts a drawn time inside the given ring cycle after a status request, so the starts cover each
  // ring cycle of a status transfer. The update lands on the given counted edge after the release.
  task automatic ring_reset_case(input int cycle_after, input int edges, input int update_at);
    logic [28:0] snapshot;
    int edge_number;
    real offset;
    offset = cycle_after * ring_period + pick(0, int'(ring_period * 1000.0) - 1) / 1000.0;
    case_begin($sformatf("ring reset of %0d edges %.3f ns after a request, update at counted edge %0d", edges, offset,
                         update_at));
    wait_request();
    #(offset);
    ring_reset_for(edges);
    repeat (update_at + 1) @(posedge ring_clk);
    @(negedge ring_clk);
    update_and_read(snapshot, edge_number);
    if (edge_number != update_at)
      case_fail($sformatf("the update landed on counted edge %0d", edge_number));
    repeat (3) @(negedge ring_clk);
  endtask

  task automatic status_after_ring_reset();
    int lengths[3] = '{3, 8, 40};
    test_begin("status_after_ring_reset");
    case_begin("counts set to 10 and 5");
    load_counts(10, 5);
    repeat (10) @(negedge ring_clk);
    foreach (lengths[l])
      for (int update_at = 1; update_at <= 3; update_at++)
        for (int cycle_after = 0; cycle_after < 4; cycle_after++)
          for (int draw = 0; draw < 2; draw++)
            ring_reset_case(cycle_after, lengths[l], update_at);
    test_end();
  endtask

  task automatic status_ring_reset_moving();
    int lengths[3] = '{3, 8, 40};
    test_begin("status_ring_reset_moving");
    case_begin("counts set to 20000 and 3000, then running");
    load_counts(20000, 3000);
    moving = 1;
    repeat (10) @(negedge ring_clk);
    foreach (lengths[l])
      for (int update_at = 3; update_at <= 5; update_at++)
        for (int cycle_after = 0; cycle_after < 4; cycle_after++)
          for (int draw = 0; draw < 2; draw++)
            ring_reset_case(cycle_after, lengths[l], update_at);
    moving = 0;
    test_end();
  endtask

  // A status transfer and its acknowledge take about three ring periods, so four cover every core cycle of one.
  function automatic int transfer_cycles();
    return int'($ceil(4.0 * ring_period / core_period));
  endfunction

  // LONG CORE RESET
  // With the counts idle at 20 and 10, a core reset starts a drawn time inside each core cycle of a status transfer
  // and is held well past the update. The update, 9 to 14 ring periods after the fall, must read 0 and 0, because
  // every core cycle of the last 8 ring periods lies inside the reset.
  task automatic status_in_core_reset();
    logic [28:0] snapshot;
    int edge_number;
    int periods;
    real offset;
    realtime fall;
    test_begin("status_in_core_reset");
    for (int cycle_after = 0; cycle_after < transfer_cycles(); cycle_after++) begin
      periods = 9 + cycle_after % 5;
      offset = cycle_after * core_period + pick(0, int'(core_period * 1000.0) - 1) / 1000.0;
      case_begin($sformatf("core reset %.3f ns after a request, update %0d ring periods after the fall", offset, periods));
      load_counts(20, 10);
      repeat (10) @(negedge ring_clk);
      wait_request();
      #(offset);
      fall = $realtime;
      mark_time = fall;
      mark_name = "the fall";
      core_rst_n = 1'b0;
      while ($realtime < fall + (periods - 0.5) * ring_period)
        @(negedge ring_clk);
      update_and_read(snapshot, edge_number);
      if (snapshot !== 29'd0)
        case_fail($sformatf("update %0d ring periods after the fall reads %s, expected 0 and 0", periods,
                            counts_text(snapshot[15:0], snapshot[28:16])));
      @(negedge core_clk);
      core_rst_n = 1'b1;
      repeat (10) @(negedge ring_clk);
    end
    test_end();
  endtask

  // CORE RESET IN TRAFFIC
  // Resets of 4, 9 and 60 core edges start in each core cycle of a status transfer with the counters running, and
  // the snapshots before, during and after the reset are checked. Every third case also updates and reads.
  task automatic status_core_reset_moving();
    logic [28:0] snapshot;
    int edge_number;
    int lengths[3] = '{4, 9, 60};
    real offset;
    test_begin("status_core_reset_moving");
    case_begin("counts set to 30000 and 4000, then running");
    load_counts(30000, 4000);
    moving = 1;
    repeat (10) @(negedge ring_clk);
    foreach (lengths[l])
      for (int cycle_after = 0; cycle_after < transfer_cycles(); cycle_after++) begin
        offset = cycle_after * core_period + pick(0, int'(core_period * 1000.0) - 1) / 1000.0;
        case_begin($sformatf("core reset of %0d edges %.3f ns after a request", lengths[l], offset));
        wait_request();
        #(offset);
        mark_time = $realtime;
        mark_name = "the fall";
        core_reset_for(lengths[l]);
        if (cycle_after % 3 == 0) begin
          repeat (pick(1, 10)) @(negedge ring_clk);
          update_and_read(snapshot, edge_number);
        end
        repeat (12) @(negedge ring_clk);
      end
    moving = 0;
    test_end();
  endtask

  // BOTH RESETS
  // The core reset is held to its own minimum and, when the ring reset falls inside it, to the third core edge
  // after the first ring edge that sees ring_rst_n low.
  bit ring_low_clocked = 0;
  int core_edges_after_ring_low = 0;

  always @(posedge ring_clk)
    if (ring_rst_n === 1'b0)
      ring_low_clocked = 1;

  always @(posedge core_clk)
    core_edges_after_ring_low = ring_low_clocked ? core_edges_after_ring_low + 1 : 0;

  task automatic both_case(input string shape, input int cycle_after, input real ring_delay, input int ring_edges,
                           input real core_delay, input int core_edges, input bit read);
    logic [28:0] snapshot;
    int edge_number;
    real offset;
    bit ring_fell;
    offset = cycle_after * ring_period + pick(0, int'(ring_period * 1000.0) - 1) / 1000.0;
    case_begin($sformatf("%s, %.3f ns after a request", shape, offset));
    wait_request();
    #(offset);
    mark_time = $realtime;
    mark_name = "the first fall";
    ring_fell = 0;
    ring_low_clocked = 0;
    fork
      begin
        #(ring_delay);
        ring_fell = 1;
        ring_reset_for(ring_edges);
        if (read) begin
          repeat (2) @(posedge ring_clk);
          @(negedge ring_clk);
          update_and_read(snapshot, edge_number);
          if (edge_number != 1)
            case_fail($sformatf("the update landed on counted edge %0d", edge_number));
        end
      end
      begin
        #(core_delay);
        core_rst_n = 1'b0;
        repeat (core_edges) @(posedge core_clk);
        while (ring_fell && !(ring_low_clocked && core_edges_after_ring_low >= 3))
          @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    repeat (12) @(negedge ring_clk);
  endtask

  task automatic status_both_resets();
    test_begin("status_both_resets");
    case_begin("counts set to 40000 and 6000, then running");
    load_counts(40000, 6000);
    moving = 1;
    repeat (10) @(negedge ring_clk);
    for (int cycle_after = 0; cycle_after < 4; cycle_after++)
      for (int draw = 0; draw < 2; draw++) begin
        both_case("both at their minimum lengths", cycle_after, 0.0, 3, 0.0, 4, draw == 0);
        both_case("ring reset of 8 edges, core reset at its minimum", cycle_after, 0.0, 8, 0.0, 4, draw == 1);
        both_case("ring reset at its minimum, core reset of 60 edges", cycle_after, 0.0, 3, 0.0, 60, draw == 0);
        both_case("ring reset of 40 edges, core reset of 400 edges", cycle_after, 0.0, 40, 0.0, 400, draw == 1);
        both_case("ring reset falling 2 core cycles into the core reset", cycle_after, 2.0 * core_period, 3, 0.0, 4,
                  draw == 0);
        both_case("core reset falling 12 ns into the ring reset", cycle_after, 0.0, 3, 12.0, 4, draw == 1);
      end
    moving = 0;
    test_end();
  endtask

  // TORN SNAPSHOT
  // Only the delayed copy of the crossing gives the held word's bits their own delays to the ring side's capture
  // registers. A 5-cycle and a 24-cycle core reset start at every 7 ps over 30 ns after a status request that
  // carries 0xFFFF bricks and 0x1FFF errors, which covers the ring's capture of that word. Every snapshot must
  // read the full counts or zero, never a mix.
  task automatic tear_sweep(input int edges);
    real offset;
    for (int step = 0; step * 7 <= 30000; step++) begin
      offset = step * 0.007;
      case_begin($sformatf("%0d-cycle core reset %.3f ns after a request", edges, offset));
      load_counts(16'hFFFF, 13'h1FFF);
      while (dut.status_word !== {13'h1FFF, 16'hFFFF} && case_bad == 0)
        wait_request();
      wait_request();
      #(offset);
      mark_time = $realtime;
      mark_name = "the fall";
      core_reset_for(edges);
      while (reset !== 1'b0)
        @(negedge core_clk);
      repeat (2) @(posedge ring_clk);
    end
  endtask

  task automatic status_tear();
    string delays;
    test_begin("status_tear");
`ifdef CDC_STATUS_DELAY
    delays = "";
    foreach (status_delay_ns[b]) begin
      int delay_ps;
      delay_ps = pick(60, 452);
      status_delay_ns[b] = delay_ps / 1000.0;
      delays = {delays, $sformatf(" %0d", delay_ps)};
    end
    $display("status word bit delays in ps, bit 0 first:%s", delays);
    hex_counts = 1;
    tear_mode = 1;
    captures = 0;
    close_captures = 0;
    tear_sweep(5);
    tear_sweep(24);
    hex_counts = 0;
    tear_mode = 0;
    $display("FIGURE status_tear_captures %0d", captures);
    $display("FIGURE status_tear_captures_within_460ps_of_a_word_change %0d", close_captures);
`else
    case_begin("delay model");
    case_fail("this build has no delay model of the held word, build it from the delayed copy");
`endif
    test_end();
  endtask

  // RUN
  string test_choice = "all";

  function automatic bit chosen(input string name);
    return test_choice == "all" || test_choice == name;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_choice));
    #0.001;
    random_state = 32'h3c6e_f372 ^ (32'(bench_seed) * 32'h9e37_79b1);
    if (random_state == 0)
      random_state = 32'h1;
    $display("seed %0d, core period %.3f ns, ring period %.3f ns, ring phase %.3f ns", bench_seed, core_period, ring_period,
             ring_phase);
    power_up();
    checking = 1;

    if (chosen("status_running"))
      status_running();
    if (chosen("status_after_ring_reset"))
      status_after_ring_reset();
    if (chosen("status_ring_reset_moving"))
      status_ring_reset_moving();
    if (chosen("status_in_core_reset"))
      status_in_core_reset();
    if (chosen("status_core_reset_moving"))
      status_core_reset_moving();
    if (chosen("status_both_resets"))
      status_both_resets();
`ifdef CDC_STATUS_DELAY
    if (chosen("status_tear"))
`else
    if (test_choice == "status_tear")
`endif
      status_tear();

    $display("FIGURE status_checked_edges %0d", checked_edges);
    $display("FIGURE status_oldest_snapshot %.2f ring periods", oldest_age);
    if (tests_run == 0) begin
      $display("cdc_status_tb: FAIL (no test named %s)", test_choice);
      $fatal(1, "no test ran");
    end
    if (total_failed > 0) begin
      $display("cdc_status_tb: FAIL (%0d of %0d cases failing)", total_failed, total_cases);
      $fatal(1, "failing cases");
    end
    $display("cdc_status_tb: PASS (%0d cases)", total_cases);
    $finish;
  end

  initial begin
    #(20_000_000);
    $display("FAIL %s: watchdog at 20 ms in case %s", test_name, case_name);
    $display("cdc_status_tb: FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

endmodule

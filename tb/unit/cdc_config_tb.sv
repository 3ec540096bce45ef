`timescale 1ns/1ps

module cdc_config_tb;

  // CLOCKS
  real  core_period = 0.938;
  real  core_high = 0.469;
  real  ring_period = 10.0;
  real  ring_phase = 3.218;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period - core_high) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  task automatic ring_clock_run();
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0) ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  endtask

  // RANDOM DRAWS
  logic [31:0] random_state = 32'h3c6e_f372;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // DESIGN
  // The reset synchronizers, the ring and the crossing are connected as in rebun_oct.
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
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

  oct_config_cdc u_config_cdc (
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

  // STATUS COUNTERS
  // The compactor's counters, cleared by the core reset and loaded by the bench
  logic [15:0] bricks_set = '0;
  logic [12:0] errors_set = '0;
  bit          count_write = 0;

  always @(posedge core_clk) begin
    if (reset) begin
      status_bricks <= '0;
      status_errors <= '0;
    end else if (count_write) begin
      status_bricks <= bricks_set;
      status_errors <= errors_set;
    end
  end

  task automatic set_counts(input logic [15:0] bricks, input logic [12:0] errors);
    @(negedge core_clk);
    bricks_set = bricks;
    errors_set = errors;
    count_write = 1;
    @(negedge core_clk);
    count_write = 0;
  endtask

  // RESULTS
  bit    checking = 0;
  string test_name = "";
  string case_name = "";
  int    case_count = 0;
  int    case_failed = 0;
  int    test_cases = 0;
  int    test_failed = 0;
  int    violations = 0;
  int    lines_printed = 0;
  string notes [8];
  int    note_count = 0;

  // Each kind of violation is printed once a case, and repeats are counted.
  task automatic violation(input string text);
    violations++;
    if (note_count < 8)
      notes[note_count] = text;
    note_count++;
  endtask

  // CONFIGURATION HISTORY
  // Every configuration that the ring held, with the edge from which it counts: the update edge, or the first
  // counted edge of a ring reset. A ring reset's entry is pending until that edge.
  localparam int  HISTORY = 16384;
  localparam real PENDING = 1.0e30;

  logic [2:0] entry_value [HISTORY];   // {enable, mode}
  real        entry_time [HISTORY];
  bit         entry_reset [HISTORY];
  bit         entry_void [HISTORY];
  int         entries = 0;

  function automatic int add_entry(input logic [2:0] value, input real time_ns, input bit from_reset);
    if (entries == HISTORY) begin
      $display("cdc_config_tb: FAIL (configuration history full)");
      $fatal(1, "cdc_config_tb history full");
    end
    entry_value[entries] = value;
    entry_time[entries] = time_ns;
    entry_reset[entries] = from_reset;
    entry_void[entries] = 0;
    entries++;
    return entries - 1;
  endfunction

  function automatic string entry_text(input int index);
    string kind;
    kind = entry_reset[index] ? "first counted edge" : "update edge";
    if (entry_time[index] == PENDING)
      return {kind, " (not reached)"};
    return $sformatf("%s at %0.1f ns", kind, entry_time[index]);
  endfunction

  // RING MODEL
  // The ring counts ring_shift and ring_update from the third rising edge after ring_rst_n rises.
  int          ring_high_edges = 0;
  logic [31:0] model_chain = '0;
  logic [2:0]  model_register = 3'b100;
  int          reset_entry = -1;
  real         ring_fall_time = 0.0;
  bit          ring_low_seen = 0;
  int          core_after_ring_low = 0;
  int          ring_resets = 0;
  int          waived_bounds = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_high_edges = 0;
      if (!ring_low_seen) begin
        ring_low_seen = 1;
        core_after_ring_low = 0;
      end
    end else if (ring_high_edges < 3)
      ring_high_edges++;
    if (ring_high_edges < 3) begin
      model_chain = '0;
      model_register = 3'b100;
    end else begin
      if (reset_entry >= 0) begin
        entry_time[reset_entry] = $realtime;
        reset_entry = -1;
      end
      if (ring_update === 1'b1) begin
        model_register = model_chain[2:0];
        model_chain[31:3] = {ring_status_errors, ring_status_bricks};
        void'(add_entry(model_register, $realtime, 0));
      end else if (ring_shift === 1'b1)
        model_chain = {ring_si, model_chain[31:1]};
    end
  end

  always @(posedge core_clk)
    if (ring_low_seen)
      core_after_ring_low++;

  // The chain and the register belong to oct_ring, so a difference here is a bench fault.
  always @(negedge ring_clk)
    if (checking && ring_resets > 0 && ring_low_seen && {ring_config_enable, ring_config_mode} !== model_register)
      violation($sformatf("bench ring model holds %03b, the ring's register %03b", model_register,
                          {ring_config_enable, ring_config_mode}));

  // RESET EVENTS
  // A configuration that a ring reset clears within its 6 periods may never be sent, so from then on it is
  // allowed but no longer required. A core reset takes the configuration that the ring holds when it begins, or
  // the reset value when the ring reset overlaps it.
  bit  core_in_reset = 0;
  bit  pull_open = 0;
  int  floor_entry = 0;
  real release_time = 0.0;
  bit  ring_low_in_core_reset = 0;

  function automatic int current_entry(input real now);
    int j;
    for (j = entries - 1; j > 0; j--)
      if (entry_time[j] <= now)
        break;
    return j < 0 ? 0 : j;
  endfunction

  always @(negedge ring_rst_n) begin
    ring_fall_time = $realtime;
    ring_low_seen = 0;
    ring_resets++;
    for (int j = 0; j < entries; j++)
      if (!entry_void[j] && entry_time[j] != PENDING && entry_time[j] + 6.0 * ring_period > $realtime) begin
        entry_void[j] = 1;
        waived_bounds++;
      end
    if (reset_entry < 0)
      reset_entry = add_entry(3'b100, PENDING, 1);
    if (core_rst_n === 1'b0 || reset === 1'b1) begin
      floor_entry = reset_entry;
      ring_low_in_core_reset = 1;
    end
  end

  always @(negedge core_rst_n) begin
    core_in_reset = 1;
    pull_open = 1;
    if (ring_rst_n === 1'b0 && reset_entry >= 0) begin
      floor_entry = reset_entry;
      ring_low_in_core_reset = 1;
    end else begin
      floor_entry = current_entry($realtime);
      ring_low_in_core_reset = 0;
    end
  end

  always @(posedge core_rst_n) begin
    core_in_reset = 0;
    release_time = $realtime;
  end

  // HANDSHAKE COUNTS
  // A send is a toggle of the ring's request outside the ring reset. The request may also clear in a ring reset,
  // and the core's acknowledge then follows it without taking the word, so the acknowledge's toggles outside the
  // core reset are compared with every toggle of the request. A word taken in that follow shows in the outputs.
  int   sends = 0;
  int   request_toggles = 0;
  int   captures = 0;
  real  send_time [HISTORY];
  real  ring_edge_time;
  logic request_before;
  logic ring_reset_before;
  logic acknowledge_before;
  logic core_reset_before;

  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
    request_before = u_config_cdc.config_request;
    ring_reset_before = ring_reset;
  end

  always @(negedge ring_clk) begin
    if (u_config_cdc.config_request !== request_before)
      request_toggles++;
    if (u_config_cdc.config_request !== request_before && ring_reset_before === 1'b0) begin
      send_time[sends % HISTORY] = ring_edge_time;
      sends++;
    end
  end

  always @(posedge core_clk) begin
    acknowledge_before = u_config_cdc.config_acknowledge;
    core_reset_before = reset;
  end

  always @(negedge core_clk)
    if (u_config_cdc.config_acknowledge !== acknowledge_before && core_reset_before === 1'b0)
      captures++;

  // OUTPUT CHECK
  // At every core edge the outputs are what a brick accepted at that edge would use. Before an update or counted
  // edge only older configurations are allowed, and from more than 6 ring periods after it only that one or a
  // later one. The matched entry never moves back.
  // No bound is specified for the core's pull. The bench allows 8 ring periods from the release, about twice
  // the handshake loop, or 6 from the counted edge of a ring reset that overlapped the core reset.
  localparam real PULL_PERIODS = 8.0;

  logic reset_at_edge = 1'b1;
  int   position = 0;
  bit   floor_due = 0;
  real  slowest_change = 0.0;
  real  slowest_pull = 0.0;

  // First value violation of the case, printed when the case ends so that pending edges are known
  int         value_fails = 0;
  real        value_fail_time;
  logic [2:0] value_fail_value;
  int         value_fail_code;     // 1 before an entry, 2 stale, 3 older than the core reset, 4 never held
  int         value_fail_entry;
  real        value_fail_after_fall;
  int         valid_fails = 0;
  string      valid_fail_text;

  function automatic real pull_deadline();
    real deadline;
    deadline = release_time + PULL_PERIODS * ring_period;
    if (ring_low_in_core_reset) begin
      if (entry_time[floor_entry] == PENDING)
        return PENDING;
      if (entry_time[floor_entry] + 6.0 * ring_period > deadline)
        deadline = entry_time[floor_entry] + 6.0 * ring_period;
    end
    return deadline;
  endfunction

  function automatic void value_violation(input logic [2:0] value, input real now, input int lower, input bit from_floor,
                                          input int enforced);
    int code;
    int entry;
    code = 4;
    entry = -1;
    for (int j = lower; j < entries; j++)
      if (entry_value[j] == value && entry_time[j] > now) begin
        code = 1;
        entry = j;
        break;
      end
    if (code == 4)
      for (int j = lower - 1; j >= 0; j--)
        if (entry_value[j] == value) begin
          code = from_floor ? 3 : 2;
          entry = from_floor ? floor_entry : enforced;
          break;
        end
    if (value_fails == 0) begin
      value_fail_time = now;
      value_fail_value = value;
      value_fail_code = code;
      value_fail_entry = entry;
      value_fail_after_fall = now - ring_fall_time;
    end
    value_fails++;
    violations++;
  endfunction

  function automatic void check_value(input logic [2:0] value, input real now);
    int  lower;
    int  enforced;
    bit  from_floor;
    bit  from_pull;
    lower = position;
    from_floor = 0;
    from_pull = floor_due;
    if (floor_due) begin
      floor_due = 0;
      if (floor_entry > lower) begin
        lower = floor_entry;
        from_floor = 1;
      end
    end
    enforced = -1;
    for (int j = position; j < entries; j++) begin
      if (entry_time[j] == PENDING || entry_time[j] + 6.0 * ring_period >= now)
        break;
      if (!entry_void[j])
        enforced = j;
    end
    if (enforced > lower) begin
      lower = enforced;
      from_floor = 0;
    end
    for (int j = lower; j < entries && entry_time[j] <= now; j++)
      if (entry_value[j] == value) begin
        if (!from_pull && j > position && !entry_void[j] && value != entry_value[position] &&
            now - entry_time[j] > slowest_change)
          slowest_change = now - entry_time[j];
        position = j;
        return;
      end
    value_violation(value, now, lower, from_floor, enforced);
  endfunction

  function automatic void valid_violation(input string text);
    if (valid_fails == 0)
      valid_fail_text = text;
    valid_fails++;
    violations++;
  endfunction

  always @(posedge core_clk) begin
    if (checking) begin
      if ((^{config_valid, config_enable, config_mode}) === 1'bx)
        valid_violation($sformatf("config_valid %b mode %b enable %b at %0.1f ns", config_valid, config_mode,
                                  config_enable, $realtime));
      else if (reset_at_edge === 1'b1) begin
        if (config_valid !== 1'b0)
          valid_violation($sformatf("config_valid high at %0.1f ns after a core edge in reset", $realtime));
      end else if (config_valid === 1'b0) begin
        if (!pull_open)
          valid_violation($sformatf("config_valid low at %0.1f ns without a core reset", $realtime));
        else if (!core_in_reset && $realtime > pull_deadline())
          valid_violation($sformatf("config_valid still low at %0.1f ns, %0.1f ns after the core reset ended",
                                    $realtime, $realtime - release_time));
      end else begin
        if (pull_open && !core_in_reset) begin
          pull_open = 0;
          floor_due = 1;
          if (!ring_low_in_core_reset && $realtime - release_time > slowest_pull)
            slowest_pull = $realtime - release_time;
        end
        check_value({config_enable, config_mode}, $realtime);
      end
    end
    reset_at_edge = reset;
  end

  // CASES
  int  toggles_at_start;
  int  captures_at_start;
  real case_start;

  task automatic begin_case(input string label);
    case_name = label;
    note_count = 0;
    value_fails = 0;
    valid_fails = 0;
    toggles_at_start = request_toggles;
    captures_at_start = captures;
    case_start = $realtime;
  endtask

  task automatic print_fail(input string text);
    if (lines_printed < 400)
      $display("FAIL %s, %s: %s", test_name, case_name, text);
    lines_printed++;
  endtask

  task automatic end_case();
    string text;
    if (value_fails > 0) begin
      text = $sformatf("mode %0d enable %0d at %0.1f ns", value_fail_value[1:0], value_fail_value[2], value_fail_time);
      if (value_fail_after_fall >= 0.0 && value_fail_after_fall < 20.0 * ring_period)
        text = {text, $sformatf(", %0.1f ns after ring_rst_n fell", value_fail_after_fall)};
      case (value_fail_code)
        1: text = {text, ", before the ", entry_text(value_fail_entry)};
        2: text = {text, ", more than 6 ring periods after the ", entry_text(value_fail_entry), " of mode ",
                   $sformatf("%0d enable %0d", entry_value[value_fail_entry][1:0], entry_value[value_fail_entry][2])};
        3: text = {text, ", older than the ring's configuration when the core reset began (",
                   entry_text(value_fail_entry), ")"};
        default: text = {text, ", a configuration that the ring never held"};
      endcase
      print_fail($sformatf("%s, %0d core edges", text, value_fails));
    end
    if (valid_fails > 0)
      print_fail($sformatf("%s, %0d core edges", valid_fail_text, valid_fails));
    for (int n = 0; n < note_count && n < 8; n++)
      print_fail(notes[n]);
    if (note_count > 8)
      print_fail($sformatf("%0d further violations", note_count - 8));
    case_count++;
    test_cases++;
    if (value_fails > 0 || valid_fails > 0 || note_count > 0) begin
      case_failed++;
      test_failed++;
    end
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_cases = 0;
    test_failed = 0;
  endtask

  task automatic end_test();
    $display("%s: %0d cases, %0d failed", test_name, test_cases, test_failed);
  endtask

  // The core ends with the newest configuration.
  task automatic expect_final(input logic [2:0] value);
    if (config_valid !== 1'b1 || {config_enable, config_mode} !== value)
      violation($sformatf("ends with config_valid %b mode %0d enable %0d, expected mode %0d enable %0d", config_valid,
                          config_mode, config_enable, value[1:0], value[2]));
    if (entry_value[entries - 1] !== value)
      violation($sformatf("bench expected mode %0d enable %0d, the ring's newest is mode %0d enable %0d", value[1:0],
                          value[2], entry_value[entries - 1][1:0], entry_value[entries - 1][2]));
  endtask

  task automatic expect_balanced();
    if (captures - captures_at_start != request_toggles - toggles_at_start)
      violation($sformatf("the core's acknowledge toggled %0d times, the ring's request %0d",
                          captures - captures_at_start, request_toggles - toggles_at_start));
  endtask

  task automatic expect_sends(input real since, input int expected, input string after);
    int count;
    count = 0;
    for (int n = sends - 1; n >= 0 && n > sends - HISTORY && send_time[n % HISTORY] > since; n--)
      count++;
    if (count != expected)
      violation($sformatf("the ring sent %0d words after %s, expected %0d", count, after, expected));
  endtask

  // RING DRIVE
  // Called at a falling edge of ring_clk. The word goes in by 32 shifts, and ring_update is high at the edge
  // 32.5 ring periods after the call.
  task automatic ring_load(input logic [2:0] value);
    logic [31:0] word;
    word = {29'd0, value};
    for (int i = 0; i < 32; i++) begin
      ring_shift = 1'b1;
      ring_si = word[i];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_si = 1'b0;
    ring_update = 1'b1;
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic ring_write(input logic [2:0] value);
    @(negedge ring_clk);
    ring_load(value);
  endtask

  task automatic ring_wait(input int periods);
    repeat (periods) @(negedge ring_clk);
  endtask

  // The reset falls offset ns after a rising edge of ring_clk, stays low for the given number of rising edges
  // and rises 1 ns after the last of them.
  task automatic ring_reset_pulse(input real offset, input int edges);
    @(posedge ring_clk);
    #(offset);
    ring_rst_n = 1'b0;
    repeat (edges) @(posedge ring_clk);
    #(ring_period / 10.0);
    ring_rst_n = 1'b1;
  endtask

  // Held low for the given number of rising edges of core_clk, and while the ring reset overlaps it, up to the
  // third core edge after the first ring edge that sees ring_rst_n low.
  bit core_short = 0;

  task automatic core_reset_pulse(input int edges);
    core_rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    forever begin
      @(negedge core_clk);
      if (core_short || !ring_low_in_core_reset || (ring_low_seen && core_after_ring_low >= 3))
        break;
    end
    core_rst_n = 1'b1;
  endtask

  task automatic settle();
    ring_wait(12);
  endtask

  // CONFIGURATIONS
  // Changes that the tests step through, none of them the reset value
  logic [2:0] changes [6];
  int         change_next = 0;

  function automatic logic [2:0] next_change(input logic [2:0] current);
    logic [2:0] value;
    do begin
      value = changes[change_next];
      change_next = (change_next + 1) % 6;
    end while (value == current);
    return value;
  endfunction

  // POWER-UP
  // Both resets at their minimum lengths. They rise and fall again before the first edge, so that both
  // synchronizers clear at once from a random start state.
  int both_order = 0;

  task automatic power_up();
    real ring_edge;
    case (both_order)
      1: begin
        #0.1 ring_rst_n = 1'b0;
        @(posedge ring_clk);
        #(core_period * 1.5);
        fork
          core_reset_pulse(4);
          begin
            repeat (2) @(posedge ring_clk);
            #(ring_period / 10.0) ring_rst_n = 1'b1;
          end
        join
      end
      2: begin
        #0.1 core_rst_n = 1'b0;
        repeat (2) @(posedge core_clk);
        #0.1;
        fork
          core_reset_pulse(2);
          begin
            ring_rst_n = 1'b0;
            repeat (3) @(posedge ring_clk);
            #(ring_period / 10.0) ring_rst_n = 1'b1;
          end
        join
      end
      default: begin
        #0.1;
        fork
          core_reset_pulse(4);
          begin
            ring_rst_n = 1'b0;
            repeat (3) @(posedge ring_clk);
            #(ring_period / 10.0) ring_rst_n = 1'b1;
          end
        join
      end
    endcase
  endtask

  // RING RESET ALONE AFTER CHANGES
  // A ring reset, then changes made by updates, each held more than 6 ring periods, then the reset under test
  // with ring_shift and ring_update low. The core keeps the last change up to the first counted edge and holds
  // the reset configuration from 6 ring periods after it.
  task automatic ring_reset_alone(input int count, input bit enable_last, input int edges, input real offset);
    logic [2:0] value;
    begin_case($sformatf("%0d changes, last enable %0d, low %0d edges, fall %0.2f ns after a ring edge", count,
                         enable_last, edges, offset));
    ring_reset_pulse(pick(1, 9) + 0.25, 3);
    ring_wait(10);
    for (int i = 1; i <= count; i++) begin
      value = {i == count ? enable_last : 1'b1, 2'(i % 2 == 1 ? 1 : 2)};
      ring_write(value);
      ring_wait(7);
    end
    ring_reset_pulse(offset, edges);
    ring_wait(10);
    expect_final(3'b100);
    expect_sends(ring_fall_time, 1, "the ring reset");
    expect_balanced();
    end_case();
  endtask

  // A second ring reset about 7 ns after the first one's first counted edge
  task automatic second_ring_reset(input bit enable_last, input real delay, input int edges);
    real first_fall;
    begin_case($sformatf("2 changes, last enable %0d, second reset %0.2f ns after the first counted edge, low %0d edges",
                         enable_last, delay, edges));
    ring_reset_pulse(pick(1, 9) + 0.25, 3);
    ring_wait(10);
    ring_write(3'b101);
    ring_wait(7);
    ring_write({enable_last, 2'd2});
    ring_wait(7);
    ring_reset_pulse(pick(1, 9) + 0.5, 3);
    first_fall = ring_fall_time;
    repeat (3) @(posedge ring_clk);
    #(delay);
    ring_rst_n = 1'b0;
    repeat (edges) @(posedge ring_clk);
    #(ring_period / 10.0) ring_rst_n = 1'b1;
    ring_wait(10);
    expect_final(3'b100);
    expect_sends(first_fall, 2, "the two ring resets");
    expect_balanced();
    end_case();
  endtask

  // UPDATE BOUND
  // Two updates spaced by a few ring edges, so that the second meets the first one's transfer in every ring
  // cycle. The chain holds the status snapshot above the configuration after an update, so a second update after
  // n shifts takes chain bits n+2 to n. The counts are chosen to make that a change.
  task automatic update_bound(input int spacing);
    logic [2:0]  first;
    logic [2:0]  second;
    logic [31:0] word;
    int          tries;
    first = 3'b000;
    second = 3'b000;
    tries = 0;
    do begin
      first = {1'(pick(0, 1)), 2'(pick(0, 2))};
      word = {ring_status_errors, ring_status_bricks, first};
      second = 3'(word >> (spacing - 1));
      tries++;
    end while ((second == first || second[1:0] == 2'd3 || first == {config_enable, config_mode}) && tries < 100);
    begin_case($sformatf("second update %0d ring edges after the first, mode %0d enable %0d then mode %0d enable %0d",
                         spacing, first[1:0], first[2], second[1:0], second[2]));
    if (second == first)
      violation("counts give no change for this spacing");
    ring_write(first);
    for (int i = 1; i < spacing; i++) begin
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    settle();
    expect_final(second);
    expect_balanced();
    end_case();
  endtask

  // An update at the first counted edge of a ring reset or a few edges after it, while the reset
  // configuration is in flight. The chain reads 0 after the reset, so the update gives mode 0 enable 0.
  task automatic update_after_ring_reset(input int spacing, input int edges);
    begin_case($sformatf("update %0d ring edges after the first counted edge, reset low %0d edges", spacing, edges));
    ring_reset_pulse(pick(1, 9) + 0.25, edges);
    repeat (3 + spacing) @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    settle();
    expect_final(3'b000);
    expect_balanced();
    end_case();
  endtask

  // CORE RESET PULL
  // A core reset that begins in a given core cycle after an update edge. The core must come back with the
  // newest configuration.
  task automatic core_reset_pull(input int cycles, input int edges);
    logic [2:0] value;
    value = next_change({config_enable, config_mode});
    begin_case($sformatf("core reset %0d core cycles after the update edge, low %0d edges, mode %0d enable %0d", cycles,
                         edges, value[1:0], value[2]));
    @(negedge ring_clk);
    fork
      ring_load(value);
      begin
        #(32.5 * ring_period + 0.2 + cycles * core_period);
        core_reset_pulse(edges);
      end
    join
    ring_wait(int'(PULL_PERIODS) + 4);
    expect_final(value);
    end_case();
  endtask

  // UPDATE DURING A CORE RESET
  // The core reset begins before the update edge and ends a given number of core cycles after it.
  task automatic update_in_core_reset(input real lead, input int cycles);
    logic [2:0] value;
    value = next_change({config_enable, config_mode});
    begin_case($sformatf("core reset from %0.1f ns before the update edge to the core cycle %0d after it, mode %0d enable %0d",
                         lead, cycles, value[1:0], value[2]));
    @(negedge ring_clk);
    fork
      ring_load(value);
      begin
        #(32.5 * ring_period - lead);
        core_rst_n = 1'b0;
        #(lead + cycles * core_period);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    ring_wait(int'(PULL_PERIODS) + 4);
    expect_final(value);
    end_case();
  endtask

  // RING RESET DURING A TRANSFER
  // The ring reset begins in each half ring cycle of the transfer that an update starts. The ring sends
  // exactly one word after it, the reset configuration.
  task automatic ring_reset_transfer(input real delay, input int edges);
    logic [2:0] value;
    value = next_change({config_enable, config_mode});
    if (value == 3'b100)
      value = next_change(value);
    begin_case($sformatf("ring reset %0.2f ns after the update edge, low %0d edges, mode %0d enable %0d", delay, edges,
                         value[1:0], value[2]));
    @(negedge ring_clk);
    fork
      ring_load(value);
      begin
        #(32.5 * ring_period + delay);
        ring_rst_n = 1'b0;
        repeat (edges) @(posedge ring_clk);
        #(ring_period / 10.0) ring_rst_n = 1'b1;
      end
    join
    ring_wait(10);
    expect_final(3'b100);
    expect_sends(ring_fall_time, 1, "the ring reset");
    expect_balanced();
    end_case();
  endtask

  // BOTH RESETS
  // Order 0 lets both fall together, 1 the ring first by one ring period, 2 the core first by two core cycles.
  // The core ends with the ring's reset value, never the configuration from before.
  task automatic both_resets(input int order, input real offset, input int ring_edges, input int core_edges);
    string orders [3];
    orders[0] = "together";
    orders[1] = "ring first";
    orders[2] = "core first";
    begin_case($sformatf("%s, fall %0.2f ns after a ring edge, ring low %0d edges, core low %0d edges", orders[order],
                         offset, ring_edges, core_edges));
    ring_write(3'b010);
    ring_wait(8);
    @(posedge ring_clk);
    #(offset);
    fork
      begin
        if (order == 2)
          #(2.0 * core_period);
        ring_rst_n = 1'b0;
        repeat (ring_edges) @(posedge ring_clk);
        #(ring_period / 10.0) ring_rst_n = 1'b1;
      end
      begin
        if (order == 1)
          #(ring_period);
        core_reset_pulse(core_edges);
      end
    join
    ring_wait(int'(PULL_PERIODS) + 6);
    expect_final(3'b100);
    end_case();
  endtask

  // FOUR-STATE START
  // Both resets at their minimum lengths from an unknown start, then each alone, then an update.
  task automatic four_state();
    begin_test("four_state");
    begin_case("ring reset alone");
    ring_write(3'b110);
    ring_wait(8);
    ring_reset_pulse(2.5, 3);
    ring_wait(10);
    expect_final(3'b100);
    end_case();
    begin_case("core reset alone");
    @(negedge core_clk);
    core_reset_pulse(4);
    ring_wait(int'(PULL_PERIODS) + 4);
    expect_final(3'b100);
    end_case();
    begin_case("update");
    ring_write(3'b001);
    settle();
    expect_final(3'b001);
    end_case();
    end_test();
  endtask

  // RUN
  string test = "all";
  int    seed = 1;
  int    ring_reset_edges [3];

  initial begin
    ring_reset_edges[0] = 3;
    ring_reset_edges[1] = 4;
    ring_reset_edges[2] = 12;
    changes[0] = 3'b101;
    changes[1] = 3'b110;
    changes[2] = 3'b000;
    changes[3] = 3'b010;
    changes[4] = 3'b001;
    changes[5] = 3'b100;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("both_order=%d", both_order));
    core_short = $test$plusargs("core_reset_short");
    void'($value$plusargs("ring_period_ns=%f", ring_period));
    random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 32'h3c6e_f372;
    if (!$value$plusargs("ring_phase_ns=%f", ring_phase))
      ring_phase = 0.002 * pick(250, int'(ring_period * 500.0) - 1);
    $display("cdc_config_tb: test %s, seed %0d, core %0.3f ns, ring %0.3f ns, ring phase %0.3f ns", test, seed,
             core_period, ring_period, ring_phase);
    fork
      ring_clock_run();
    join_none

    // The check starts once the core reset has been clocked.
    begin_test("power_up");
    if (core_short)
      begin_case($sformatf("both resets in order %0d, core reset short", both_order));
    else
      begin_case($sformatf("both resets in order %0d", both_order));
    fork
      power_up();
      begin
        do
          @(posedge core_clk);
        while (core_rst_n !== 1'b0);
        @(negedge core_clk);
        checking = 1;
      end
    join
    ring_wait(int'(PULL_PERIODS) + 4);
    expect_final(3'b100);
    end_case();
    end_test();

    if (test == "four_state")
      four_state();
    else begin

      begin_test("ring_reset_alone");
      for (int count = 1; count <= 3; count++)
        for (int enable_last = 1; enable_last >= 0; enable_last--)
          foreach (ring_reset_edges[e])
            for (int f = 0; f < 3; f++)
              ring_reset_alone(count, enable_last[0], ring_reset_edges[e], 0.25 + 3.0 * f + 0.5 * pick(0, 5));
      end_test();

      begin_test("second_ring_reset");
      for (int enable_last = 1; enable_last >= 0; enable_last--)
        for (int d = 0; d < 20; d++)
          second_ring_reset(enable_last[0], 2.25 + 0.5 * d, d % 5 == 4 ? 5 : 3);
      end_test();

      begin_test("update_bound");
      set_counts(16'h9d6b, 13'h0b5a);
      ring_wait(12);
      for (int round = 0; round < 3; round++)
        for (int spacing = 2; spacing <= 8; spacing++)
          update_bound(spacing);
      for (int round = 0; round < 2; round++)
        for (int spacing = 0; spacing <= 6; spacing++)
          update_after_ring_reset(spacing, round == 0 ? 3 : 5);
      end_test();

      begin_test("core_reset_pull");
      for (int cycles = -4; cycles <= 48; cycles++)
        core_reset_pull(cycles, 4);
      for (int cycles = -4; cycles <= 48; cycles += 4) begin
        core_reset_pull(cycles, 7);
        core_reset_pull(cycles, 30);
      end
      end_test();

      begin_test("update_in_core_reset");
      for (int cycles = 1; cycles <= 44; cycles++)
        update_in_core_reset(2.0 * ring_period, cycles);
      for (int lead = 1; lead <= 12; lead++)
        update_in_core_reset(lead * core_period - 0.2, 4);
      end_test();

      begin_test("ring_reset_transfer");
      for (int half = 0; half < 12; half++) begin
        ring_reset_transfer(0.25 + half * ring_period / 2.0 + 0.5 * pick(0, 6), 3);
        ring_reset_transfer(0.25 + half * ring_period / 2.0 + 0.5 * pick(0, 6), 4);
        ring_reset_transfer(0.25 + half * ring_period / 2.0 + 0.5 * pick(0, 6), 12);
      end
      end_test();

      begin_test("both_resets");
      for (int order = 0; order < 3; order++)
        for (int f = 0; f < 20; f++) begin
          both_resets(order, 0.25 + 0.5 * f, 3, 4);
          if (f % 4 == 1)
            both_resets(order, 0.25 + 0.5 * f, 8, 40);
        end
      end_test();
    end

    $display("FIGURE cdc_config_slowest_change_ring_periods %0.2f", slowest_change / ring_period);
    $display("FIGURE cdc_config_slowest_pull_ring_periods %0.2f", slowest_pull / ring_period);
    $display("FIGURE cdc_config_sends %0d", sends);
    $display("FIGURE cdc_config_captures %0d", captures);
    $display("FIGURE cdc_config_ring_resets %0d", ring_resets);
    $display("FIGURE cdc_config_bounds_waived_by_ring_reset %0d", waived_bounds);
    if (violations == 0)
      $display("cdc_config_tb: PASS, %0d cases", case_count);
    else
      $display("cdc_config_tb: FAIL, %0d of %0d cases, %0d violations", case_failed, case_count, violations);
    if (violations != 0)
      $fatal(1, "cdc_config_tb failed");
    $finish;
  end

  initial begin
    #(5_000_000);
    $display("cdc_config_tb: FAIL (watchdog)");
    $fatal(1, "cdc_config_tb watchdog");
  end

endmodule

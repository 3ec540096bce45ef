`timescale 1ns/1ps

module rebun_oct_tb;

  // CLOCKS
  localparam real RING_PERIOD = 10.0;
  localparam real CORE_DRIVE = 0.1;
  localparam real RING_DRIVE = 1.0;
  localparam real CONFIG_DELAY = 6.0 * RING_PERIOD;
  localparam real STATUS_AGE = 8.0 * RING_PERIOD;

  real core_period = 0.938;
  real core_high = 0.469;
  int lanes = 8;
  int seed = 1;
  string test_name = "workload";

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic key_valid = 1'b0;
  logic key_last = 1'b0;
  logic [63:0] key_data = '0;
  logic rec_ready = 1'b1;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_si = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  wire key_ready;
  wire rec_valid;
  wire [191:0] rec_data;
  wire ring_so;
  wire [15:0] scan_out;

  int cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period - core_high) core_clk = 1'b1;
      cycle++;
      #(core_high) core_clk = 1'b0;
    end
  end

  // The ring starts at a phase drawn from the seed, in even picoseconds, so that no ring edge meets a core rising
  // edge, which lies on odd picoseconds.
  real ring_phase = 3.218;

  initial begin
    int phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    ring_phase = 0.002 * (250 + (phase_seed * 7919) % 4750);
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // DESIGN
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
  int printed = 0;
  int latency_worst = 0;

  function automatic void fail(input string text);
    failures++;
    if (printed < 60) begin
      $display("MISMATCH at %0.3f ns: %s", $realtime, text);
      printed++;
    end
  endfunction

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // CASE FILES
  logic [63:0] beat_store[$];
  logic [47:0] record_store[$];
  string brick_name[$];
  int brick_first_beat[$];
  int brick_beats[$];
  int brick_keys[$];
  int mode_first_record[$];    // index 4 * brick + mode
  int mode_records[$];
  int mode_windows[$];
  int mode_pace8[$];    // window pace in quarter cycles, at 8 and 4 lanes
  int mode_pace4[$];

  task automatic load_set(input string name, output int first, output int count);
    int fd;
    int found;
    int beats;
    int keys;
    int mode;
    int records;
    int windows;
    int pace8;
    int pace4;
    string header;
    string label;
    logic [63:0] beat;
    logic [47:0] record;

    fd = $fopen({"tests/cases/", name, ".txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open tests/cases/%s.txt", name));
      finish_run();
    end
    void'($fgets(header, fd));
    found = $fscanf(fd, "%d", count);
    first = brick_name.size();
    for (int b = 0; b < count; b++) begin
      found = $fscanf(fd, "%s %d %d", label, beats, keys);
      if (found != 3) begin
        fail($sformatf("%s.txt is cut short at brick %0d", name, b));
        finish_run();
      end
      brick_name.push_back(label);
      brick_first_beat.push_back(beat_store.size());
      brick_beats.push_back(beats);
      brick_keys.push_back(keys);
      for (int i = 0; i < beats; i++) begin
        found = $fscanf(fd, "%h", beat);
        beat_store.push_back(beat);
      end
      for (int m = 0; m < 4; m++) begin
        found = $fscanf(fd, "%d %d %d %d %d", mode, records, windows, pace8, pace4);
        if (found != 5 || mode != m) begin
          fail($sformatf("%s.txt has no mode %0d list for %s", name, m, label));
          finish_run();
        end
        mode_first_record.push_back(record_store.size());
        mode_records.push_back(records);
        mode_windows.push_back(windows);
        mode_pace8.push_back(pace8);
        mode_pace4.push_back(pace4);
        for (int r = 0; r < records; r++) begin
          found = $fscanf(fd, "%h", record);
          record_store.push_back(record);
        end
      end
    end
    $fclose(fd);
  endtask

  function automatic int find_brick(input string name);
    for (int b = brick_name.size() - 1; b >= 0; b--)
      if (brick_name[b] == name)
        return b;
    $display("MISMATCH no brick named %s in the case files", name);
    failures++;
    return 0;
  endfunction

  function automatic logic [47:0] model_record(input int brick, input int mode, input int index);
    return record_store[mode_first_record[4 * brick + mode] + index];
  endfunction

  // CONFIGURATION HISTORY
  real config_time[$];
  int config_mode[$];

  function automatic int allowed_modes(input real accepted);
    int settled = 0;
    int modes = 0;
    for (int i = 0; i < config_time.size(); i++)
      if (config_time[i] + CONFIG_DELAY < accepted)
        settled = config_mode[i];
    modes = 1 << settled;
    for (int i = 0; i < config_time.size(); i++)
      if (config_time[i] < accepted && accepted <= config_time[i] + CONFIG_DELAY)
        modes |= 1 << config_mode[i];
    return modes;
  endfunction

  // SCOREBOARD STATE
  int expect_brick[$];
  int expect_modes[$];
  int expect_tag[$];
  int expect_serial[$];
  int expect_position = 0;
  int expect_candidates = 0;
  int tag_next = 0;
  int bricks_accepted = 0;
  int reset_epoch = 0;

  real marker_time[$];
  int marker_bad[$];
  real epoch_assert[$];
  real epoch_release[$];
  int epoch_first_marker[$];
  real accept_time[$];
  int accept_epoch[$];

  real snapshot_time[$];
  int snapshot_epoch[$];
  int snapshot_bricks[$];
  int snapshot_errors[$];

  bit measuring = 0;
  bit beat_logging = 0;
  int beat_log_edge[$];
  int beat_log_records[$];
  int measure_first = -1;
  int measure_last = -1;
  int rec_beats = 0;
  int rec_records = 0;

  function automatic void register_brick(input int brick, input real accepted);
    int modes = allowed_modes(accepted);
    expect_brick.push_back(brick);
    expect_modes.push_back(modes);
    expect_tag.push_back(tag_next);
    expect_serial.push_back(bricks_accepted);
    if (expect_brick.size() == 1)
      expect_candidates = modes;
    tag_next = (tag_next + 1) % 4;
    bricks_accepted++;
    accept_time.push_back(accepted);
    accept_epoch.push_back(reset_epoch);
  endfunction

  function automatic string brick_label(input int slot);
    return $sformatf("%s (brick %0d, tag %0d)", brick_name[expect_brick[slot]], expect_serial[slot], expect_tag[slot]);
  endfunction

  function automatic void check_record(input logic [47:0] record);
    int brick;
    int matched = 0;
    int count;
    logic [47:0] wanted;
    string wanted_text = "";

    if (expect_brick.size() == 0) begin
      fail($sformatf("record %012h arrived with no brick outstanding", record));
      return;
    end
    brick = expect_brick[0];
    for (int m = 0; m < 4; m++) begin
      if (!expect_candidates[m])
        continue;
      count = mode_records[4 * brick + m];
      if (expect_position >= count) begin
        wanted_text = {wanted_text, $sformatf(" nothing in mode %0d", m)};
        continue;
      end
      wanted = model_record(brick, m, expect_position) | (48'(expect_tag[0]) << 42);
      if (record == wanted)
        matched |= 1 << m;
      wanted_text = {wanted_text, $sformatf(" %012h in mode %0d", wanted, m)};
    end
    if (matched == 0)
      fail($sformatf("%s record %0d: got %012h, expected%s", brick_label(0), expect_position, record, wanted_text));
    else
      expect_candidates = matched;
    expect_position++;
    if (record[45]) begin
      marker_time.push_back($realtime + core_period - core_high);
      marker_bad.push_back(int'(record[44]));
      void'(expect_brick.pop_front());
      void'(expect_modes.pop_front());
      void'(expect_tag.pop_front());
      void'(expect_serial.pop_front());
      expect_position = 0;
      expect_candidates = expect_modes.size() > 0 ? expect_modes[0] : 0;
    end
  endfunction

  function automatic void take_beat(input logic [191:0] data, input int beat_edge);
    logic [47:0] slot;
    bit empty_seen = 0;
    rec_beats++;
    if (measuring)
      measure_last = beat_edge;
    for (int s = 0; s < 4; s++) begin
      slot = data[48 * s +: 48];
      if (!slot[47]) begin
        if (slot != 48'h0)
          fail($sformatf("empty slot %0d of a record beat is %012h, not zero", s, slot));
        if (s == 0)
          fail("rec_valid is high with slot 0 empty");
        empty_seen = 1;
        continue;
      end
      if (empty_seen)
        fail($sformatf("slot %0d holds a record above an empty slot", s));
      rec_records++;
      check_record(slot);
    end
    if (beat_logging) begin
      beat_log_edge.push_back(beat_edge);
      beat_log_records.push_back(rec_records);
    end
  endfunction

  // PORT MONITOR
  bit checks_armed = 0;
  bit key_in_brick = 0;
  bit offer_pending = 0;
  int offer_epoch = 0;
  logic [63:0] offer_data = '0;
  logic offer_last = 1'b0;
  bit hold_pending = 0;
  int hold_epoch = 0;
  logic [191:0] hold_data = '0;
  bit rec_valid_before = 0;
  bit watch_rise = 0;
  int rise_edge = 0;

  always @(negedge core_clk) begin
    if (checks_armed) begin
      if (!core_rst_n && (key_ready || rec_valid))
        fail($sformatf("key_ready %b rec_valid %b during the core reset", key_ready, rec_valid));
      // key_ready may fall inside a brick, and the source must then hold its beat until it is taken.
      if (offer_pending && offer_epoch == reset_epoch && core_rst_n &&
          (!key_valid || key_data != offer_data || key_last != offer_last))
        fail($sformatf("key beat let go inside a brick before it was taken: valid %b data %016h last %b, offered %016h last %b",
                       key_valid, key_data, key_last, offer_data, offer_last));
      offer_pending = key_in_brick && key_valid && !key_ready && core_rst_n;
      offer_data = key_data;
      offer_last = key_last;
      offer_epoch = reset_epoch;
      if (hold_pending && hold_epoch == reset_epoch && (!rec_valid || rec_data != hold_data))
        fail($sformatf("record beat changed while rec_ready was low: %b %048h, held %048h", rec_valid, rec_data, hold_data));
      hold_pending = rec_valid && !rec_ready;
      hold_data = rec_data;
      hold_epoch = reset_epoch;
      if (rec_valid && !rec_valid_before && watch_rise) begin
        rise_edge = cycle;
        watch_rise = 0;
      end
      rec_valid_before = rec_valid;
      if (rec_valid && rec_ready)
        take_beat(rec_data, cycle + 1);
    end
  end

  // RECORD CONSUMER
  int ready_percent = 100;
  int ready_run = 0;

  always @(posedge core_clk) begin
    #(CORE_DRIVE);
    if (ready_percent >= 100) begin
      rec_ready = 1'b1;
    end else if (ready_percent <= 0) begin
      rec_ready = 1'b0;
    end else if (ready_run > 0) begin
      ready_run--;
    end else begin
      rec_ready = chance(ready_percent);
      ready_run = chance(20) ? pick(1, 40) : 0;
    end
  end

  // KEY SOURCE
  int plan[$];
  bit driver_busy = 0;
  int key_gap_percent = 0;
  int last_accept_edge = 0;
  int first_accept_edge = 0;
  int sending_brick = -1;
  int sending_beats = 0;    // beats of sending_brick taken so far

  task automatic core_step();
    @(posedge core_clk);
    #(CORE_DRIVE);
  endtask

  // Inputs change only between a rising edge and the sampling falling edge, so a sample decides the next edge.
  task automatic core_align();
    real phase = $realtime - (core_period - core_high);
    phase = phase - core_period * $floor(phase / core_period);
    if (phase < CORE_DRIVE - 0.0005 || phase > core_high - 0.05)
      core_step();
  endtask

  task automatic send_brick(input int brick);
    int epoch = reset_epoch;
    int beats = brick_beats[brick];
    bit accepted;
    int accept_edge;

    sending_brick = brick;
    sending_beats = 0;
    for (int i = 0; i < beats; i++) begin
      while (key_gap_percent > 0 && chance(key_gap_percent)) begin
        key_valid = 1'b0;
        key_data = {next_random(), next_random()};
        key_last = next_random() % 2;
        core_step();
        if (reset_epoch != epoch)
          return;
      end
      key_valid = 1'b1;
      key_data = beat_store[brick_first_beat[brick] + i];
      key_last = i == beats - 1;
      accepted = 0;
      while (!accepted) begin
        @(negedge core_clk);
        accepted = key_ready;
        accept_edge = cycle + 1;
        @(posedge core_clk);
        if (accepted && reset_epoch == epoch) begin
          sending_beats++;
          if (i == 0) begin
            register_brick(brick, $realtime);
            first_accept_edge = accept_edge;
          end
          if (measuring && measure_first < 0)
            measure_first = accept_edge;
          if (i == beats - 1)
            last_accept_edge = accept_edge;
        end
        #(CORE_DRIVE);
        if (reset_epoch != epoch) begin
          key_valid = 1'b0;
          key_in_brick = 0;
          return;
        end
        if (!accepted && i == 0 && key_gap_percent > 0 && chance(key_gap_percent)) begin
          key_valid = 1'b0;
          key_data = {next_random(), next_random()};
          core_step();
          if (reset_epoch != epoch)
            return;
          key_valid = 1'b1;
          key_data = beat_store[brick_first_beat[brick] + i];
        end
      end
      key_in_brick = i < beats - 1;
    end
    key_valid = 1'b0;
    key_last = 1'b0;
  endtask

  initial begin
    #(CORE_DRIVE);
    forever begin
      if (plan.size() == 0) begin
        driver_busy = 0;
        key_valid = 1'b0;
        core_step();
      end else begin
        driver_busy = 1;
        send_brick(plan.pop_front());
      end
    end
  end

  task automatic send(input int brick);
    plan.push_back(brick);
  endtask

  task automatic send_set(input int first, input int count);
    for (int b = first; b < first + count; b++)
      plan.push_back(b);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) core_step();
  endtask

  task automatic wait_drain(input string what, input int limit);
    int start = cycle;
    while (plan.size() > 0 || driver_busy || expect_brick.size() > 0) begin
      core_step();
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d bricks left to send, %0d still owe records after %0d cycles (key_ready %b rec_valid %b)",
                       what, plan.size(), expect_brick.size(), limit, key_ready, rec_valid));
        finish_run();
      end
    end
  endtask

  task automatic wait_key_ready(input string what, input int limit);
    int start = cycle;
    while (!key_ready) begin
      core_step();
      if (cycle - start > limit) begin
        fail($sformatf("%s: key_ready still low after %0d cycles", what, limit));
        finish_run();
      end
    end
  endtask

  // CORE RESET
  localparam int CORE_RESET_EDGES = 4;       // minimum lengths of the specification
  localparam int RING_RESET_EDGES = 3;
  localparam int CORE_EDGES_AFTER_RING = 3;

  int ring_edges_in_reset = 0;

  always @(posedge ring_clk)
    if (!ring_rst_n)
      ring_edges_in_reset++;

  // With the ring reset low as well, the core reset also lasts until the third core edge after the first ring edge
  // that sees the ring reset.
  task automatic hold_core_reset(input int edges, input bit with_ring, input int ring_mark);
    int counted = 0;
    int after_ring = 0;
    while (counted < edges || (with_ring && after_ring < CORE_EDGES_AFTER_RING)) begin
      @(posedge core_clk);
      counted++;
      if (ring_edges_in_reset > ring_mark)
        after_ring++;
    end
  endtask

  task automatic core_reset(input int edges, input bit with_ring = 0);
    int ring_mark;
    core_align();
    core_rst_n = 1'b0;
    ring_mark = ring_edges_in_reset;
    epoch_assert.push_back($realtime);
    epoch_first_marker.push_back(marker_time.size());
    reset_epoch++;
    expect_brick.delete();
    expect_modes.delete();
    expect_tag.delete();
    expect_serial.delete();
    expect_position = 0;
    expect_candidates = 0;
    tag_next = 0;
    key_in_brick = 0;
    #0.001;
    if (checks_armed && (key_ready || rec_valid))
      fail($sformatf("key_ready %b rec_valid %b just after core_rst_n fell", key_ready, rec_valid));
    hold_core_reset(edges, with_ring, ring_mark);
    #(CORE_DRIVE);
    core_rst_n = 1'b1;
    epoch_release.push_back($realtime);
  endtask

  // RING
  logic [2:0] chain_config = 3'b000;
  bit chain_loaded = 0;    // chain holds an update's snapshot
  bit chain_cleared = 1;
  logic [2:0] loaded_word = 3'b000;
  real last_update = 0.0;
  int last_update_epoch = 0;
  int updates = 0;

  task automatic ring_step();
    @(posedge ring_clk);
    #(RING_DRIVE);
  endtask

  task automatic ring_align();
    real phase = $realtime - ring_phase;
    phase = phase - RING_PERIOD * $floor(phase / RING_PERIOD);
    if (phase < RING_DRIVE - 0.0005 || phase > RING_PERIOD / 2.0 - 0.5)
      ring_step();
  endtask

  task automatic ring_load(input logic [2:0] word, output logic [31:0] readback);
    ring_align();
    for (int i = 0; i < 32; i++) begin
      ring_shift = 1'b1;
      ring_update = 1'b0;
      ring_si = i < 3 ? word[i] : next_random() % 2;
      @(negedge ring_clk);
      readback[i] = ring_so;
      ring_step();
    end
    ring_shift = 1'b0;
    check_readback(readback);
    loaded_word = word;
    chain_loaded = 0;
    chain_cleared = 0;
  endtask

  // The shift input is sometimes high at the update edge, where the update must win.
  task automatic ring_commit();
    ring_align();
    ring_shift = chance(30);
    ring_si = next_random() % 2;
    ring_update = 1'b1;
    @(posedge ring_clk);
    config_time.push_back($realtime);
    config_mode.push_back(int'(loaded_word[1:0]));
    #(RING_DRIVE);
    ring_update = 1'b0;
    ring_shift = 1'b0;
    chain_config = loaded_word;
    chain_loaded = 1;
    chain_cleared = 0;
    last_update = config_time[config_time.size() - 1];
    last_update_epoch = reset_epoch;
    updates++;
  endtask

  task automatic ring_access(input logic [2:0] word, output logic [31:0] readback);
    ring_load(word, readback);
    ring_commit();
  endtask

  function automatic void check_readback(input logic [31:0] readback);
    if (chain_cleared) begin
      if (readback != 32'h0)
        fail($sformatf("ring read %08h from a cleared chain", readback));
    end else if (chain_loaded) begin
      if (readback[2:0] != chain_config)
        fail($sformatf("ring chain bits 2:0 read %03b after writing %03b", readback[2:0], chain_config));
      snapshot_time.push_back(last_update);
      snapshot_epoch.push_back(last_update_epoch);
      snapshot_bricks.push_back(int'(readback[18:3]));
      snapshot_errors.push_back(int'(readback[31:19]));
    end
  endfunction

  task automatic configure(input int mode, input int enable);
    logic [31:0] readback;
    ring_access({enable[0], mode[1:0]}, readback);
    repeat (8) ring_step();
  endtask

  task automatic read_status(output int bricks, output int errors);
    logic [31:0] readback;
    ring_access(chain_config, readback);
    ring_access(chain_config, readback);
    bricks = readback[18:3];
    errors = readback[31:19];
  endtask

  task automatic ring_reset(input int edges, input bit early_shifts);
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    for (int i = 1; i < edges; i++) begin
      @(negedge ring_clk);
      if (ring_so !== 1'b0)
        fail("ring_so is not low in the ring reset");
      @(posedge ring_clk);
    end
    #(RING_DRIVE);
    ring_rst_n = 1'b1;
    ring_shift = early_shifts;
    ring_si = early_shifts;
    ring_update = 1'b0;
    for (int i = 0; i < 2; i++) begin
      @(negedge ring_clk);
      if (ring_so !== 1'b0)
        fail("ring_so is not low after the ring reset");
      ring_step();
    end
    ring_shift = 1'b0;
    ring_si = 1'b0;
    chain_cleared = 1;
    chain_loaded = 0;
    chain_config = 3'b000;
    fork
      begin
        @(posedge ring_clk);
        config_time.push_back($realtime);
        config_mode.push_back(0);
      end
    join_none
  endtask

  // Both resets fall at one instant, each for its minimum length, so only the ring's reset value can reach the core.
  task automatic reset_both();
    core_align();
    config_time.push_back($realtime - CONFIG_DELAY - 0.001);
    config_mode.push_back(0);
    fork
      ring_reset(RING_RESET_EDGES, 0);
      core_reset(CORE_RESET_EDGES, 1);
    join
  endtask

  localparam int CORE_ALONE = 0;
  localparam int RING_ALONE = 1;
  localparam int BOTH = 2;

  task automatic apply_reset(input int kind);
    case (kind)
      CORE_ALONE: core_reset(CORE_RESET_EDGES);
      RING_ALONE: ring_reset(RING_RESET_EDGES, 0);
      default: reset_both();
    endcase
  endtask

  // STATUS CHECKS
  function automatic int markers_before(input int epoch, input real moment);
    int last = epoch + 1 < epoch_first_marker.size() ? epoch_first_marker[epoch + 1] : marker_time.size();
    int count = 0;
    for (int i = epoch_first_marker[epoch]; i < last; i++)
      if (marker_time[i] <= moment)
        count++;
    return count;
  endfunction

  function automatic int accepted_before(input int epoch, input real moment);
    int count = 0;
    for (int i = 0; i < accept_time.size(); i++)
      if (accept_epoch[i] == epoch && accept_time[i] <= moment)
        count++;
    return count;
  endfunction

  function automatic bit snapshot_fits(input int epoch, input real taken, input real oldest, input int bricks, input int errors);
    int last = epoch + 1 < epoch_first_marker.size() ? epoch_first_marker[epoch + 1] : marker_time.size();
    int received = last - epoch_first_marker[epoch];
    int low = markers_before(epoch, oldest);
    int high = accepted_before(epoch, taken);
    int bad = 0;
    if (bricks < low || bricks > high)
      return 0;
    for (int i = 0; i < bricks && i < received; i++)
      bad += marker_bad[epoch_first_marker[epoch] + i];
    if (bricks <= received)
      return errors == bad;
    return errors >= bad && errors <= bricks;
  endfunction

  function automatic void check_snapshots();
    int epoch;
    real taken;
    bit fits;
    for (int i = 0; i < snapshot_time.size(); i++) begin
      epoch = snapshot_epoch[i];
      taken = snapshot_time[i];
      fits = snapshot_fits(epoch, taken, taken - STATUS_AGE, snapshot_bricks[i], snapshot_errors[i]);
      if (!fits && epoch > 0 && taken <= epoch_assert[epoch] + STATUS_AGE)
        fits = snapshot_fits(epoch - 1, epoch_assert[epoch], taken - STATUS_AGE, snapshot_bricks[i], snapshot_errors[i]);
      if (!fits)
        fail($sformatf("status snapshot at %0.1f ns reads %0d bricks and %0d errors, which no core cycle in its window had",
                       taken, snapshot_bricks[i], snapshot_errors[i]));
    end
  endfunction

  task automatic check_status_idle(input string what);
    int bricks;
    int errors;
    int epoch = reset_epoch;
    int received = marker_time.size() - epoch_first_marker[epoch];
    int bad = 0;
    for (int i = epoch_first_marker[epoch]; i < marker_time.size(); i++)
      bad += marker_bad[i];
    repeat (10) ring_step();
    read_status(bricks, errors);
    if (bricks != received || errors != bad)
      fail($sformatf("%s: status reads %0d bricks and %0d errors, the port saw %0d markers, %0d with error",
                     what, bricks, errors, received, bad));
  endtask

  // RUN CONTROL
  real watchdog_ns = 60000.0;

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    $display("MISMATCH watchdog: %s still running at %0.1f ns, %0d bricks owe records", test_name, $realtime, expect_brick.size());
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic finish_run();
    check_snapshots();
    $display("bench %s: %0d bricks accepted, %0d record beats, %0d records, %0d status reads",
             test_name, bricks_accepted, rec_beats, rec_records, snapshot_time.size());
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failed checks", failures);
    end
    $finish;
  endtask

  // Both resets fall together before the first core edge, from whatever state the design started in, and outside
  // the resets runs they last their minimum lengths. They cannot start later, because the design's state and its
  // assertions mean nothing before a reset has acted.
  task automatic start_up();
    int ring_mark;
    epoch_assert.push_back(0.0);
    epoch_first_marker.push_back(0);
    config_time.push_back(-1000.0);
    config_mode.push_back(0);
    #(CORE_DRIVE);
    ring_mark = ring_edges_in_reset;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    checks_armed = 1;
    if (test_name == "resets") begin
      start_up_status();
      return;
    end
    fork
      begin
        repeat (RING_RESET_EDGES) @(posedge ring_clk);
        #(RING_DRIVE);
        ring_rst_n = 1'b1;
        repeat (2) @(posedge ring_clk);
      end
      begin
        hold_core_reset(CORE_RESET_EDGES, 1, ring_mark);
        #(CORE_DRIVE);
        core_rst_n = 1'b1;
        epoch_release.push_back($realtime);
      end
    join
    chain_cleared = 1;
  endtask

  // In the resets runs the core stays in reset about 40 ring periods after the ring, and an update at the second
  // counted edge reads the status, which must be cleared whatever the start state held. That update takes the
  // cleared chain's enable 0, so the configuration is written again before the core reset ends.
  task automatic start_up_status();
    logic [31:0] readback;
    repeat (pick(RING_RESET_EDGES, 5)) @(posedge ring_clk);
    #(RING_DRIVE);
    ring_rst_n = 1'b1;
    repeat (3) ring_step();
    chain_cleared = 1;
    loaded_word = 3'b000;
    ring_commit();
    ring_load(3'b100, readback);
    if (readback[31:3] != 0)
      fail($sformatf("power-up: the update at the second counted edge read %0d bricks and %0d errors, not 0",
                     readback[18:3], readback[31:19]));
    ring_commit();
    repeat (3) ring_step();
    core_step();
    core_rst_n = 1'b1;
    epoch_release.push_back($realtime);
  endtask

  // TESTS
  // A segment repeats its bricks until its bound reaches SEGMENT_BOUND, so that the pipeline's own fill and drain
  // of about 30 cycles cost less than half a point of the rate.
  localparam int SEGMENT_BOUND = 6400;

  task automatic sustained_segment(input string name, input int first, input int count, input int mode,
                                   inout real worst, inout real worst_bound);
    int beats = 0;
    int windows = 0;
    int records = 0;
    int quarters = 0;
    int pace;
    int passes;
    int bound;
    int span;
    longint ahead;
    longint behind;
    longint worst_sum;
    real rate;
    real bound_rate;

    for (int b = first; b < first + count; b++) begin
      beats += brick_beats[b];
      windows += mode_windows[4 * b + mode];
      records += mode_records[4 * b + mode];
      quarters += brick_pace(b, mode);
    end
    passes = (SEGMENT_BOUND + rate_bound(beats, windows, records) - 1) / rate_bound(beats, windows, records);
    beats *= passes;
    windows *= passes;
    records *= passes;
    quarters *= passes;
    bound = rate_bound(beats, windows, records);

    // A brick is walked only after its last word is built, so S is the largest, over the bricks n as sent, of the
    // key beats of bricks 1 to n and the window pace of bricks n to the last. Both sums are in quarter cycles.
    ahead = 0;
    behind = quarters;
    worst_sum = 0;
    for (int n = 0; n < count * passes; n++) begin
      int b = first + n % count;
      ahead += 4 * brick_beats[b];
      if (ahead + behind > worst_sum)
        worst_sum = ahead + behind;
      behind -= brick_pace(b, mode);
    end
    pace = int'((worst_sum + 3) / 4);

    measure_first = -1;
    measuring = 1;
    repeat (passes)
      send_set(first, count);
    wait_drain({"workload ", name}, 4 * pace + 2000);
    measuring = 0;

    span = measure_last - measure_first + 1;
    rate = 100.0 * pace / span;
    bound_rate = 100.0 * bound / span;
    if (rate < worst)
      worst = rate;
    if (bound_rate < worst_bound)
      worst_bound = bound_rate;
    $display("workload %s: %0d bricks, %0d key beats, %0d windows, %0d records, S %0d, B %0d, C %0d cycles",
             name, count * passes, beats, windows, records, pace, bound, span);
    $display("FIGURE rate_%s_pct %0.2f", name, rate);
    $display("FIGURE rate_bound_%s_pct %0.2f", name, bound_rate);
    if (bound_rate > 100.0)
      fail($sformatf("rate_bound_%s_pct %0.2f is above 100, so B is no lower bound", name, bound_rate));
  endtask

  function automatic int brick_pace(input int brick, input int mode);
    return lanes == 4 ? mode_pace4[4 * brick + mode] : mode_pace8[4 * brick + mode];
  endfunction

  // One key beat a cycle, one window per 8/LANES cycles, four records a beat
  function automatic int rate_bound(input int beats, input int windows, input int records);
    int bound = beats;
    if (windows * 8 / lanes > bound)
      bound = windows * 8 / lanes;
    if ((records + 3) / 4 > bound)
      bound = (records + 3) / 4;
    return bound;
  endfunction

  task automatic run_workload();
    int first;
    int count;
    int rows_first;
    int rows_count;
    int alternating_first;
    int alternating_count;
    int medium_first;
    int medium_count;
    int planes_first;
    int planes_count;
    int sparse_first;
    int sparse_count;
    int slots_first;
    int slots_count;
    real worst = 1000.0;
    real worst_bound = 1000.0;
    real start_ns;
    string names[3] = '{"submanifold", "stride2", "dilating"};
    int alternating_modes[3] = '{1, 0, 2};
    string slot_segments[3] = '{"w2", "w3", "w5"};

    load_set("workload", first, count);
    load_set("rows", rows_first, rows_count);
    load_set("alternating", alternating_first, alternating_count);
    load_set("medium", medium_first, medium_count);
    load_set("planes", planes_first, planes_count);
    load_set("sparse", sparse_first, sparse_count);
    load_set("slots", slots_first, slots_count);
    watchdog_ns = 400000.0;
    wait_key_ready("start", 2000);
    start_ns = $realtime;
    for (int mode = 0; mode < 3; mode++) begin
      configure(mode, 1);
      sustained_segment(names[mode], first, count, mode, worst, worst_bound);
    end

    configure(0, 1);
    sustained_segment("rows", rows_first, rows_count, 0, worst, worst_bound);

    foreach (alternating_modes[i]) begin
      configure(alternating_modes[i], 1);
      sustained_segment({"alternating_", names[alternating_modes[i]]}, alternating_first, alternating_count,
                        alternating_modes[i], worst, worst_bound);
    end

    foreach (alternating_modes[i]) begin
      configure(alternating_modes[i], 1);
      sustained_segment({"alternating_medium_", names[alternating_modes[i]]}, medium_first, medium_count,
                        alternating_modes[i], worst, worst_bound);
    end

    // Bricks that take the bank slot of a brick still being walked
    for (int mode = 0; mode < 3; mode++) begin
      configure(mode, 1);
      foreach (slot_segments[i]) begin
        string prefix = {slot_segments[i], "_"};
        int segment_first = find_brick({prefix, "low_corner"});
        int segment_count = 1;
        while (segment_first + segment_count < slots_first + slots_count &&
               brick_name[segment_first + segment_count].substr(0, prefix.len() - 1) == prefix)
          segment_count++;
        sustained_segment({"slots_", prefix, names[mode]}, segment_first, segment_count, mode, worst, worst_bound);
      end
    end

    configure(0, 1);
    sustained_segment("planes", planes_first, planes_count, 0, worst, worst_bound);

    for (int mode = 0; mode < 3; mode++) begin
      configure(mode, 1);
      sustained_segment({"sparse_", names[mode]}, sparse_first, sparse_count, mode, worst, worst_bound);
    end
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE rate_pct %0.2f", worst);
    $display("FIGURE rate_bound_pct %0.2f", worst_bound);
    check_status_idle("workload");
  endtask

  task automatic run_shapes();
    int first;
    int count;
    string lagging[$];
    load_set("shapes", first, count);
    watchdog_ns = 300000.0;
    for (int round = 0; round < 3; round++) begin
      int mode = round == 0 ? 2 : round == 1 ? 0 : 1;
      configure(mode, 1);
      send_set(first, count);
      wait_drain("shapes", 40000);
    end

    // The seven-key case reuses a queue entry in the cycle its last records are picked.
    configure(0, 1);
    wait_cycles(40);
    send(find_brick("queue_reuse_seven"));
    wait_drain("seven keys into an idle block", 2000);

    // A brick built behind a slow walk of its slot, and short and long bricks in turn in one slot
    for (int round = 0; round < 3; round++) begin
      int mode = round == 0 ? 2 : round == 1 ? 0 : 1;
      run_names("catch-up", catch_up, mode);
      run_names("short and long bricks", short_long, mode);
    end

    // Group reach of the walked brick, and pair reads with two groups of one bank in one pass
    run_sequences("group reach and pair reads", {reach_sequences, pair_sequences}, '{2, 0});
    run_sequences("deferred clears", clear_sequences, '{2});
    for (int stalls = 0; stalls < 6; stalls++) begin
      lagging.push_back($sformatf("pair_lag_%0d_20", stalls));
      lagging.push_back($sformatf("pair_lag_%0d_21", stalls));
    end
    for (int back = 3; back <= 6; back++) begin
      lagging.push_back($sformatf("pair_tail_1_%0d", back));
      lagging.push_back($sformatf("pair_tail_2_%0d", back));
    end
    run_lagging(lagging, '{0, 2});
    check_status_idle("shapes");
  endtask

  task automatic run_errors();
    int first;
    int count;
    int small_first;
    int small_count;
    string lagging[$];
    load_set("errors", first, count);
    load_set("small", small_first, small_count);
    watchdog_ns = 200000.0;
    configure(0, 1);
    send_set(first, count);
    wait_drain("errors in submanifold", 30000);
    check_status_idle("errors in submanifold");
    configure(2, 1);
    key_gap_percent = 10;
    send_set(first, count);
    wait_drain("errors in dilating", 30000);
    key_gap_percent = 0;
    configure(3, 1);
    send(find_brick("single_core"));
    send(find_brick("surface_small"));
    send(find_brick("empty"));
    wait_drain("reserved mode", 5000);
    configure(1, 1);
    send(find_brick("surface_small"));
    send(find_brick("length_600_beats_of_3"));
    send(find_brick("single_core"));
    wait_drain("after reserved mode", 5000);

    // Bricks dropped after writing behind a walk, and tokens, between bricks that share a slot
    run_names("drops behind a walk", drops, 2);
    run_names("drops behind a walk", drops, 0);

    // Drops after writes outside the walked brick's box, tokens that fill the built-brick queue, and bricks found
    // bad at their end while the builder reads pairs
    run_sequences("drops and the built-brick queue", {drop_sequences, queue_sequences}, '{2, 0, 1});
    for (int stalls = 1; stalls <= 4; stalls++) begin
      lagging.push_back($sformatf("pair_lag_order_%0d", stalls));
      lagging.push_back($sformatf("pair_lag_gap_%0d", stalls));
      lagging.push_back($sformatf("pair_lag_across_%0d", stalls));
      lagging.push_back($sformatf("pair_lag_short_%0d", stalls));
      lagging.push_back($sformatf("pair_lag_%0d_21", stalls));
    end
    for (int back = 3; back <= 6; back++) begin
      lagging.push_back($sformatf("pair_tail_order_1_%0d", back));
      lagging.push_back($sformatf("pair_tail_gap_2_%0d", back));
      lagging.push_back($sformatf("pair_tail_gap_1_%0d", back));
      lagging.push_back($sformatf("pair_tail_order_2_%0d", back));
      lagging.push_back($sformatf("pair_tail_1_%0d", back));
    end
    run_lagging(lagging, '{2});
    check_status_idle("errors");
  endtask

  // BANK SLOT REUSE
  // The stall must catch brick n's closing window before its banks are read, with n+1 built and n+2 waiting in
  // the key buffer. The FIFOs, skid and output registers take BACKLOG records before the walker stops, so rec_ready
  // falls that many records ahead of n's end, as timed by a pass without back-pressure, and the fall is swept.
  localparam int BACKLOG = 520;    // 512 FIFO entries, skid and output register

  task automatic slot_round(input int wall, input int next, input int overlap, output int start);
    int taken = bricks_accepted;
    send(wall);
    send(next);
    send(overlap);
    while (bricks_accepted == taken)
      core_step();
    start = first_accept_edge;
  endtask

  task automatic slot_reuse_sweep(input int early, input int late);
    int first;
    int count;
    int wall;
    int next;
    int overlap;
    int start;
    int wanted;
    int target = -1;
    load_set("directed", first, count);
    wall = find_brick("slot_wall");
    next = find_brick("slot_next");
    overlap = find_brick("slot_overlap");
    configure(2, 1);
    ready_percent = 100;
    wait_drain("before the slot sweep", 20000);
    wait_cycles(40);

    beat_log_edge.delete();
    beat_log_records.delete();
    wanted = rec_records + mode_records[4 * wall + 2] - BACKLOG;
    beat_logging = 1;
    slot_round(wall, next, overlap, start);
    wait_drain("slot sweep without back-pressure", 20000);
    beat_logging = 0;
    foreach (beat_log_edge[i])
      if (target < 0 && beat_log_records[i] >= wanted)
        target = beat_log_edge[i] - start;
    if (target < 0) begin
      fail("the slot sweep found no record count to aim at");
      return;
    end

    for (int offset = -early; offset <= late; offset++) begin
      wait_cycles(40);
      slot_round(wall, next, overlap, start);
      while (cycle < start + target + offset - 2)
        core_step();
      #(CORE_DRIVE);    // clear of the consumer's own update
      ready_percent = 0;
      wait_cycles(300);
      ready_percent = offset % 2 ? 30 : 100;
      wait_drain($sformatf("slot sweep at offset %0d", offset), 20000);
      ready_percent = 100;
    end
  endtask

  // BANK SLOT SHARING
  // walk_all_2048 occupies every window, so its walk reads its bank slot to the last window, slowly in dilating
  // mode. high_groups takes the other slot, and the brick after it is built into the first slot behind that walk.
  localparam int READY_LOW = 3;    // a disturbance beside the three resets

  string catch_up[$] = '{"walk_all_2048", "high_groups", "every_group", "sparse_after"};
  string short_long[$] = '{"walk_random_2048", "short_high", "one_key", "low_2048", "short_low", "high_groups",
                           "short_high"};
  string drops[$] = '{"walk_random_2048", "one_key", "bad_late_order", "sparse_after",
                      "walk_all_2048", "one_key", "bad_middle_packing", "empty", "bad_one_word", "every_group",
                      "walk_random_2048", "one_key", "bad_length_2049", "short_low", "high_groups"};

  // Bits left behind by the walked brick or by a brick cut in a reset would add records to these bricks.
  string after_disturbance[$] = '{"short_low", "every_group", "one_key", "high_groups"};

  // GROUP REACH AND THE BUILT-BRICK QUEUE
  // In each list a walked brick is followed by a one-key brick in the other bank slot, so the third brick takes
  // the walked brick's slot during its walk. In the last four lists both bricks of the other slot lie in the far
  // corner, so the box held for that slot misses the walked brick's groups that a deferred clear must remove. Each
  // of them runs twice, because five bricks move the walked brick to the other slot. The edge bricks sit at the box of the walked brick's coarse groups,
  // one axis at a time. The first two drops write outside that box before they are found bad at their end, and
  // the lagging bad bricks of the third are read in pairs as their last beat arrives.
  string reach_sequences[$] = '{
    "reach_low_walk one_key reach_edge_in_x sparse_after",
    "reach_low_walk one_key reach_edge_in_y sparse_after",
    "reach_low_walk one_key reach_edge_in_z sparse_after",
    "reach_low_walk one_key reach_edge_out_x sparse_after",
    "reach_low_walk one_key reach_edge_out_y sparse_after",
    "reach_low_walk one_key reach_edge_out_z sparse_after",
    "reach_high_walk one_key reach_edge_low_x sparse_after",
    "reach_high_walk one_key reach_edge_low_y sparse_after",
    "reach_high_walk one_key reach_edge_low_z sparse_after",
    "reach_low_walk one_key reach_outside_early sparse_after",
    "reach_low_walk one_key reach_mixed sparse_after",
    "reach_slab_walk one_key reach_slab_mixed sparse_after",
    "short_high reach_low_walk short_high reach_mixed sparse_after",
    "short_high reach_low_walk short_high reach_mixed sparse_after",
    "short_low reach_high_walk short_low reach_edge_low_x sparse_after",
    "short_low reach_high_walk short_low reach_edge_low_x sparse_after"
  };
  // DEFERRED CLEARS
  // The fill brick writes every group outside the half brick's box on y while the half brick is walked, so the
  // release clear at the end of that walk must use the half brick's box and not span_y's, which covers those
  // groups. Three bricks move each brick to the other slot, so each list runs twice.
  string clear_sequences[$] = '{
    "reach_upper_half span_y fill_lower_half",
    "reach_upper_half span_y fill_lower_half",
    "reach_lower_half span_y fill_upper_half",
    "reach_lower_half span_y fill_upper_half"
  };
  string drop_sequences[$] = '{
    "reach_low_walk one_key drop_strays_high drop_next_high sparse_after",
    "reach_high_walk one_key drop_strays_low drop_next_low sparse_after",
    "walk_all_2048 one_key pair_lag_order_3 pair_lag_across_1 pair_lag_gap_2 pair_lag_short_4 sparse_after"
  };

  // Tokens and a one-key brick fill both queue entries during the slab's walk, so the last word of the dropped
  // brick behind them waits for the walker.
  string queue_sequences[$] = '{
    "reach_slab_walk empty one_key drop_strays_slab bad_one_word empty queue_after sparse_after"
  };

  // The second walk_all_2048 fills the other bank slot, so every bank word of both slots holds keys of an older
  // brick, and the pair bricks wait complete in the key buffer while one_key waits for the first walk.
  string pair_sequences[$] = '{
    "walk_all_2048 walk_all_2048 one_key pair_banks_one pair_banks_two pair_banks_merge sparse_after"
  };

  // Lists swept with each disturbance
  string overlap_sequences[$] = '{
    "reach_low_walk one_key reach_mixed sparse_after",
    "reach_slab_walk one_key reach_slab_mixed sparse_after",
    "reach_low_walk one_key drop_strays_high drop_next_high sparse_after",
    "reach_high_walk one_key drop_strays_low drop_next_low sparse_after",
    "reach_slab_walk empty one_key drop_strays_slab bad_one_word empty queue_after sparse_after",
    "walk_all_2048 walk_all_2048 one_key pair_banks_one pair_banks_two pair_banks_merge sparse_after"
  };

  int overlap_first = -1;
  int overlap_count = 0;
  int builder_first = -1;
  int builder_count = 0;

  task automatic load_overlap();
    if (overlap_first < 0) begin
      load_set("overlap", overlap_first, overlap_count);
      load_set("builder", builder_first, builder_count);
    end
  endtask

  function automatic void split_names(input string text, output string names[$]);
    int start = 0;
    names.delete();
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == " ") begin
        if (i > start)
          names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic send_names(input string names[$]);
    foreach (names[i])
      send(find_brick(names[i]));
  endtask

  task automatic run_names(input string what, input string names[$], input int mode);
    load_overlap();
    configure(mode, 1);
    wait_drain({"before ", what}, 40000);
    send_names(names);
    wait_drain($sformatf("%s in mode %0d", what, mode), 60000);
  endtask

  // Every list runs in each mode given, from an idle block.
  task automatic run_sequences(input string what, input string sequences[$], input int modes[$]);
    string names[$];
    load_overlap();
    foreach (modes[m]) begin
      configure(modes[m], 1);
      foreach (sequences[i]) begin
        split_names(sequences[i], names);
        wait_drain({"before ", what}, 40000);
        send_names(names);
        wait_drain($sformatf("%s, list %0d in mode %0d", what, i, modes[m]), 60000);
      end
    end
  endtask

  // Each lagging brick goes to an idle block, so the builder falls behind the port by its own stalls alone and
  // reads what is left in pairs once the last word is written. Then they follow each other back to back.
  task automatic run_lagging(input string names[$], input int modes[$]);
    load_overlap();
    foreach (modes[m]) begin
      configure(modes[m], 1);
      foreach (names[i]) begin
        wait_drain("before a lagging brick", 20000);
        wait_cycles(20);
        send(find_brick(names[i]));
      end
      wait_drain("lagging bricks one at a time", 20000);
      send_names(names);
      wait_drain("lagging bricks back to back", 20000);
    end
  endtask

  // Waits for the first beat of the third brick of a list, which is built behind the walk of the first.
  task automatic catch_up_start(input int taken, output int opening);
    int start = cycle;
    while (bricks_accepted < taken + 3) begin
      core_step();
      if (cycle - start > 20000) begin
        fail("the brick built behind the walk was never taken");
        finish_run();
      end
    end
    opening = first_accept_edge;
  endtask

  // The overlap runs from the first beat of the list's third brick to the closing marker of its first brick at
  // the port, as timed by a pass without disturbance.
  task automatic overlap_window(input string names[$], input int mode, output int length);
    int markers;
    int taken;
    int opening;
    load_overlap();
    configure(mode, 1);
    wait_drain("before the overlap pass", 40000);
    key_gap_percent = 0;
    markers = marker_time.size();
    taken = bricks_accepted;
    send_names(names);
    catch_up_start(taken, opening);

    // In catch_up the builder never stalls, and high_groups was built into the other bank slot at once, so its
    // key buffer is free, and the port must take sparse_after right behind every_group although every_group still
    // waits for the walk. Built into the walked slot instead, high_groups would wait for the walk to pass group
    // 448 and hold that key buffer.
    if (names[1] == "high_groups") begin
      while (bricks_accepted < taken + 4 && cycle - opening < 40000)
        core_step();
      if (first_accept_edge - last_accept_edge != 1)
        fail($sformatf("the key port stopped %0d cycles at a boundary with a free key buffer",
                       first_accept_edge - last_accept_edge - 1));
    end

    while (marker_time.size() == markers && cycle - opening < 40000)
      core_step();
    length = cycle - opening;
    wait_drain($sformatf("overlap pass in mode %0d", mode), 40000);
    $display("overlap of %s in mode %0d: %0d cycles from the first beat behind the walk to the end of the walk",
             names[2], mode, length);
  endtask

  task automatic overlap_disturbed(input string names[$], input int kind, input int delay, input int mode);
    int taken;
    int opening;
    string what = kind == READY_LOW ? "rec_ready low" : kind == CORE_ALONE ? "core reset" :
                  kind == RING_ALONE ? "ring reset" : "both resets";
    configure(mode, 1);
    wait_drain("before the disturbed overlap", 40000);
    key_gap_percent = 0;
    taken = bricks_accepted;
    send_names(names);
    catch_up_start(taken, opening);
    while (cycle < opening + delay)
      core_step();
    if (kind == READY_LOW) begin
      #(CORE_DRIVE);    // clear of the consumer's own update
      ready_percent = 0;
      wait_cycles(pick(50, 400));
      ready_percent = chance(50) ? 100 : 30;
    end else begin
      apply_reset(kind);
      if (kind != RING_ALONE)
        plan.delete();
    end
    wait_drain($sformatf("%s %0d cycles into the overlap of %s", what, delay, names[2]), 60000);
    ready_percent = 100;
    if (kind != CORE_ALONE)
      repeat (8) ring_step();
    configure(mode, 1);
    send_names(after_disturbance);
    wait_drain($sformatf("after %s %0d cycles into the overlap of %s", what, delay, names[2]), 40000);
  endtask

  // Offsets spread over the overlap, and a few at its end, where the last word of the brick behind waits for the
  // walk to finish. catch_up takes its own number of points, and each list is timed once for all kinds.
  task automatic overlap_sweeps(input int kinds[$], input int mode, input int catch_up_points,
                                input int catch_up_near_end, input int points, input int near_end);
    string names[$];
    int length;
    int spread;
    int count;
    int delay;
    for (int i = -1; i < overlap_sequences.size(); i++) begin
      if (i < 0)
        names = catch_up;
      else
        split_names(overlap_sequences[i], names);
      spread = i < 0 ? catch_up_points : points;
      count = spread + (i < 0 ? catch_up_near_end : near_end);
      overlap_window(names, mode, length);
      foreach (kinds[k]) begin
        for (int n = 1; n <= count; n++) begin
          delay = n <= spread ? length * n / (spread + 1) + pick(0, 5) : length - pick(4, 24);
          overlap_disturbed(names, kinds[k], delay, mode);
        end
      end
    end
  endtask

  task automatic run_backpressure();
    int first;
    int count;
    int held_bricks;
    int held_beats;
    load_set("small", first, count);
    watchdog_ns = 600000.0;
    configure(2, 1);
    ready_percent = 50;
    key_gap_percent = 15;
    send_set(first, count);
    wait_drain("random back-pressure", 30000);

    ready_percent = 0;
    key_gap_percent = 0;
    send(find_brick("wall_dense"));
    send(find_brick("dense_cube_8"));
    send(find_brick("surface_small"));
    send(find_brick("wall_dense"));
    send(find_brick("single_core"));
    send(find_brick("wall_dense"));
    send(find_brick("single_core"));
    wait_cycles(3000);
    held_bricks = bricks_accepted;
    held_beats = sending_beats;
    wait_cycles(1000);
    if (key_ready || !key_valid || bricks_accepted != held_bricks || sending_beats != held_beats)
      fail($sformatf("key port still open after 4000 cycles of rec_ready low: key_valid %b key_ready %b, %0d new bricks in the last 1000 cycles",
                     key_valid, key_ready, bricks_accepted - held_bricks));
    ready_percent = 100;
    wait_drain("long back-pressure", 30000);

    configure(0, 1);
    ready_percent = 10;
    key_gap_percent = 30;
    send(find_brick("surface_small"));
    send(find_brick("dense_cube_8"));
    send(find_brick("sparse_small"));
    send(find_brick("empty"));
    send(find_brick("one_beat_four"));
    wait_drain("sparse back-pressure", 30000);
    ready_percent = 100;

    slot_reuse_sweep(36, 6);

    // rec_ready low while a brick is built behind the walk of its slot
    overlap_sweeps('{READY_LOW}, 2, 6, 2, 1, 1);
    ready_percent = 40;
    run_names("random back-pressure behind a walk", drops, 1);
    ready_percent = 100;
    check_status_idle("backpressure");
  endtask

  task automatic random_updates(input int count, input bit reserved);
    logic [31:0] readback;
    for (int i = 0; i < count; i++) begin
      int mode = reserved ? pick(0, 3) : pick(0, 2);
      ring_access({1'b1, 2'(mode)}, readback);
      repeat (pick(0, 8)) ring_step();
    end
  endtask

  // Counts taken one core cycle apart differ from a coherent snapshot only in the cycle after an error is counted,
  // and the core picks the cycle of each snapshot, so the reads run back to back while bad bricks pass.
  task automatic status_sweep(input int remaining);
    logic [31:0] readback;
    int reads = 0;
    while (plan.size() > remaining) begin
      ring_access(chain_config, readback);
      repeat (reads % 4) ring_step();
      reads++;
    end
    $display("ring: %0d status reads while bad bricks were counted", reads);
  endtask

  task automatic run_modes();
    int first;
    int count;
    int start;
    logic [31:0] readback;
    load_set("small", first, count);
    watchdog_ns = 90000.0;
    for (int mode = 3; mode >= 0; mode--) begin
      configure(mode, 1);
      send_set(first, 8);
      wait_drain("mode between bricks", 20000);
    end

    key_gap_percent = 10;
    for (int i = 0; i < 30; i++)
      send(first + pick(0, 5));
    random_updates(12, 1);
    wait_drain("mode during bricks", 30000);
    key_gap_percent = 0;

    configure(1, 0);
    start = bricks_accepted;
    send(find_brick("single_core"));
    wait_cycles(300);
    if (bricks_accepted != start)
      fail("a brick was taken with enable 0");
    configure(1, 1);
    wait_drain("after enable", 5000);

    configure(2, 1);
    ring_load(3'b010, readback);
    start = bricks_accepted;
    send(find_brick("long_block"));
    send(find_brick("single_core"));
    wait_cycles(40);
    ring_commit();
    wait_cycles(800);
    if (bricks_accepted != start + 1)
      fail($sformatf("%0d bricks were taken around an update to enable 0 during a brick, not 1", bricks_accepted - start));
    configure(0, 1);
    wait_drain("enable during a brick", 10000);
    check_status_idle("modes");
  endtask

  task automatic run_ring();
    int first;
    int count;
    int bricks;
    int errors;
    logic [31:0] readback;
    logic [31:0] pattern;
    int bad;
    int bad_beat;
    int empty;
    load_set("small", first, count);
    bad = find_brick("bad_order_small");
    bad_beat = find_brick("bad_one_beat");
    empty = find_brick("empty");
    watchdog_ns = 60000.0;
    wait_key_ready("start", 2000);

    pattern = next_random();
    ring_align();
    for (int i = 0; i < 32; i++) begin
      ring_shift = 1'b1;
      ring_si = pattern[i];
      @(negedge ring_clk);
      readback[i] = ring_so;
      ring_step();
    end
    if (readback != 32'h0)
      fail($sformatf("ring read %08h from the chain after its reset", readback));
    for (int i = 0; i < 32; i++) begin
      ring_si = ~pattern[i];
      @(negedge ring_clk);
      readback[i] = ring_so;
      ring_step();
    end
    ring_shift = 1'b0;
    if (readback != pattern)
      fail($sformatf("ring passed %08h through 32 shifts, sent %08h", readback, pattern));
    chain_cleared = 0;
    chain_loaded = 0;
    chain_config = ~pattern[2:0];
    ring_access(3'b110, readback);
    if (readback != ~pattern)
      fail($sformatf("ring read %08h, shifted in %08h", readback, ~pattern));
    repeat (8) ring_step();
    send_set(first, 8);
    wait_drain("ring mode 2", 20000);
    check_status_idle("ring idle");

    for (int i = 0; i < 20; i++)
      send(first + pick(0, 7));
    for (int i = 0; i < 1500; i++)
      send(pick(0, 2) > 0 ? bad : empty);
    for (int i = 0; i < 4500; i++)
      send(bad_beat);
    for (int i = 0; i < 20; i++)
      send(first + (i % 2 ? 9 : pick(0, 5)));
    fork
      begin
        random_updates(12, 0);
        status_sweep(20);
      end
      wait_drain("status while counting", 40000);
    join
    check_status_idle("after counting");

    configure(2, 1);
    ring_reset(3, 0);
    ring_access(3'b110, readback);
    repeat (8) ring_step();
    configure(1, 1);
    ring_reset(3, 1);
    ring_access(3'b101, readback);
    repeat (8) ring_step();
    send(find_brick("single_core"));
    send(find_brick("surface_small"));
    wait_drain("ring write on the first counted edge", 10000);
    for (int i = 0; i < 12; i++)
      send(first + pick(0, 5));
    wait_cycles(pick(20, 200));
    ring_reset(4, 0);
    wait_drain("ring reset in traffic", 20000);
    repeat (8) ring_step();
    send(find_brick("surface_small"));
    wait_drain("after the ring reset", 10000);
    check_status_idle("ring");
  endtask

  task automatic reset_mid_beat(input int ready);
    int start = cycle;
    ready_percent = ready;
    core_align();
    while (!(key_valid && rec_valid && key_ready)) begin
      core_step();
      if (cycle - start > 20000) begin
        fail("no cycle with both streams mid-beat");
        finish_run();
      end
    end
    core_reset(4);
    ready_percent = 100;
  endtask

  // The key source is reset with the core, so it drops the cut brick and starts a new one.
  task automatic reset_mid_brick(input int mode, input int taken);
    int cut = find_brick("cut_200_beats");
    int heard;
    configure(mode, 1);
    wait_drain("before the cut brick", 20000);
    send(find_brick("slot_wall"));
    send(cut);
    while (!(sending_brick == cut && sending_beats == taken && driver_busy))
      core_step();
    if (expect_brick.size() != 2)
      fail($sformatf("%0d bricks owe records at the cut, the wall and the cut brick should", expect_brick.size()));
    core_reset(4);
    plan.delete();

    // Nothing of the wall or the cut brick may follow the reset.
    heard = rec_beats;
    wait_key_ready("after the cut", 3000);
    wait_cycles(60);
    if (rec_beats != heard)
      fail($sformatf("%0d record beats after a reset with no brick sent", rec_beats - heard));

    send(find_brick("after_cut"));
    send(cut);
    send(find_brick("single_core"));
    wait_drain($sformatf("after a reset %0d beats into a brick", taken), 20000);
  endtask

  task automatic run_core_reset();
    int first;
    int count;
    int wall;
    logic [31:0] readback;
    load_set("directed", first, count);
    load_set("small", first, count);
    wall = find_brick("wall_dense");
    watchdog_ns = 200000.0;
    configure(2, 1);

    send(wall);
    send(find_brick("surface_small"));
    send(wall);
    send(find_brick("single_core"));
    reset_mid_beat(100);
    plan.delete();
    send(find_brick("surface_small"));
    send(find_brick("single_core"));
    wait_drain("after a reset mid-beat", 10000);

    send(wall);
    send(wall);
    send(find_brick("sparse_small"));
    reset_mid_beat(60);
    wait_drain("first access after the reset", 20000);

    ready_percent = 0;
    send(wall);
    send(find_brick("dense_cube_8"));
    send(wall);
    send(wall);
    wait_cycles(3000);
    core_reset(4);
    ready_percent = 100;
    plan.delete();
    send(find_brick("single_core"));
    send(find_brick("surface_small"));
    wait_drain("after a reset with the queue full", 10000);
    check_status_idle("after the queue-full reset");

    for (int n = 0; n < 4; n++) begin
      int mode = n % 2 ? 1 : 2;
      configure(mode, 1);
      send(find_brick("surface_small"));
      wait_cycles(pick(5, 200));
      core_reset(pick(4, 9));
      send(find_brick("single_core"));
      send(find_brick("surface_small"));
      wait_drain($sformatf("reset after update %0d", updates), 10000);
    end

    for (int n = 0; n < 2; n++) begin
      ring_load({1'b1, 1'b0, n[0]}, readback);
      fork
        core_reset(n == 0 ? 300 : 40);
        begin
          repeat (n == 0 ? 3 : 1) ring_step();
          ring_commit();
        end
      join
      send(find_brick("surface_small"));
      send(find_brick("single_core"));
      wait_drain("update during a core reset", 10000);
    end

    reset_mid_brick(2, 100);
    reset_mid_brick(0, 100);
    overlap_sweeps('{CORE_ALONE}, 2, 2, 1, 1, 0);
    check_status_idle("core reset");
  endtask

  // The ring reset starts while the core reset is held, and the update after it reads the status inside the core
  // reset. Counts from before the core reset may appear only within 8 ring periods of its start.
  task automatic status_reset(input int first, input int bad, input int delay, input int length, input int counted);
    logic [31:0] readback;
    int edges = int'($ceil((delay + length + counted + 5) * RING_PERIOD / core_period));
    string what = $sformatf("ring reset %0d ring periods into a core reset, %0d edges long, update at counted edge %0d",
                            delay, length, counted);
    for (int i = 0; i < 20; i++)
      send(chance(50) ? bad : first + pick(0, 5));
    wait_drain({"traffic before a ", what}, 20000);
    check_status_idle({"traffic before a ", what});
    fork
      core_reset(edges, 1);
      begin
        wait (!core_rst_n);
        #(delay * RING_PERIOD);
        ring_reset(length, 0);
        repeat (counted) ring_step();
        loaded_word = 3'b000;
        ring_commit();
      end
    join
    ring_load(3'b100, readback);
    if (last_update > epoch_assert[reset_epoch] + STATUS_AGE && readback[31:3] != 0)
      fail($sformatf("%s: status reads %0d bricks and %0d errors, not 0", what, readback[18:3], readback[31:19]));
    ring_commit();
    repeat (8) ring_step();
  endtask

  task automatic run_resets();
    int first;
    int count;
    int mode;
    int single;
    int bad;
    real update_edge;
    string reset_names[3] = '{"core reset", "ring reset", "both resets"};
    load_set("small", first, count);
    single = find_brick("single_core");
    bad = find_brick("bad_one_beat");
    watchdog_ns = 600000.0;
    wait_key_ready("random start", 3000);
    send(find_brick("surface_small"));
    wait_drain("random start", 5000);
    check_status_idle("random start");

    // IN TRAFFIC
    foreach (reset_names[kind]) begin
      configure(2, 1);
      send_set(first, 6);
      wait_cycles(pick(30, 300));
      apply_reset(kind);
      wait_drain({reset_names[kind], " in traffic"}, 20000);
      repeat (8) ring_step();
      send(find_brick("surface_small"));
      wait_drain({"after the ", reset_names[kind], " in traffic"}, 5000);
      check_status_idle({reset_names[kind], " in traffic"});
    end

    // BANK SLOT SHARING
    overlap_sweeps('{CORE_ALONE, RING_ALONE, BOTH}, 2, 1, 1, 1, 0);
    check_status_idle("resets behind a walk");

    // CONFIGURATION TRANSFER
    // The core takes an update about four and a half ring periods after its edge, so a reset is started in each of
    // the first 60 core cycles after the edge, or in each of its first eight ring cycles.
    foreach (reset_names[kind]) begin
      int last = kind == RING_ALONE ? 8 : 60;
      for (int offset = 0; offset <= last; offset++) begin
        logic [31:0] readback;
        mode = kind == RING_ALONE ? 1 + offset % 2 : offset % 3;
        fork
          ring_access({1'b1, 2'(mode)}, readback);
          send(find_brick("sparse_small"));
        join
        update_edge = config_time[config_time.size() - 1];
        if (kind == RING_ALONE) begin
          repeat (offset) ring_step();
        end else begin
          core_align();
          while ($realtime < update_edge + offset * core_period)
            core_step();
        end
        apply_reset(kind);
        if (kind == RING_ALONE)
          repeat (8) ring_step();
        send(single);
        wait_drain($sformatf("%s %0d cycles into a configuration transfer", reset_names[kind], offset), 10000);
        if (kind == RING_ALONE)
          check_status_idle("ring reset in a configuration transfer");
      end
    end

    // STATUS TRANSFER
    // A ring reset clears the ring's half of the status handshake, and the next snapshot crosses within about three
    // ring periods of its release. A reset is started in each of the first 50 core cycles after the release, or in
    // each of its first six ring cycles. The counts are kept non-zero across the sweep.
    configure(0, 1);
    send(single);
    send(bad);
    wait_drain("before the status sweep", 5000);
    foreach (reset_names[kind]) begin
      int last = kind == RING_ALONE ? 6 : 50;
      for (int offset = kind == RING_ALONE ? 1 : 0; offset <= last; offset++) begin
        fork
          ring_reset(RING_RESET_EDGES, 0);
          begin
            @(posedge ring_rst_n);
            if (kind == RING_ALONE) begin
              repeat (offset) ring_step();
            end else begin
              core_align();
              wait_cycles(offset);
            end
            apply_reset(kind);
          end
        join
        repeat (8) ring_step();
        send(single);
        send(bad);
        wait_drain($sformatf("%s %0d cycles into a status transfer", reset_names[kind], offset), 10000);
        check_status_idle($sformatf("%s %0d cycles into a status transfer", reset_names[kind], offset));
      end
    end

    // STATUS AFTER TRAFFIC
    // Counts from before the core reset can still be on their way to the ring for about three ring periods, so a
    // ring reset that starts then takes every length and the first three counted edges, wherever the update falls
    // more than 8 ring periods after the core reset began. Later starts take each length once.
    configure(0, 1);
    for (int delay = 0; delay <= 12; delay++)
      for (int length = RING_RESET_EDGES; length <= 5; length++)
        for (int counted = 0; counted <= 2; counted++)
          if (delay <= 3 && delay + length + counted >= 6)
            status_reset(first, bad, delay, length, counted);
          else if (delay > 3 && counted == 0)
            status_reset(first, bad, delay, length, (delay + length) % 6);
    send(single);
    wait_drain("after the status resets", 5000);
    check_status_idle("after the status resets");
  endtask

  // One brick into an idle block, timed from its key_last beat to the rise of rec_valid
  task automatic time_brick(input string name, input int mode, input int limit);
    int latency;
    wait_drain("latency", limit);
    wait_cycles(40);
    watch_rise = 1;
    send(find_brick(name));
    wait_drain("latency", limit);
    latency = rise_edge - last_accept_edge;
    $display("latency %s mode %0d: %0d cycles from key_last to rec_valid", name, mode, latency);
    if (latency > latency_worst)
      latency_worst = latency;
    if (latency > 24)
      fail($sformatf("%s in mode %0d took %0d cycles from key_last to rec_valid, over 24", name, mode, latency));
  endtask

  task automatic run_latency();
    int first;
    int count;
    int latency;
    string cases[4] = '{"single_core", "empty", "one_beat_four", "margin_one_beat"};
    string paced[3] = '{"paced_8", "paced_40", "paced_200"};
    load_set("small", first, count);
    watchdog_ns = 120000.0;
    for (int mode = 0; mode < 4; mode++) begin
      configure(mode, 1);
      foreach (cases[c])
        time_brick(cases[c], mode, 2000);
    end

    // A one-beat brick in each bank slot after bricks that occupied every window of both slots. Nothing of the
    // earlier bricks may slow the walk to its window.
    load_overlap();
    for (int mode = 0; mode < 3; mode++) begin
      configure(mode, 1);
      wait_drain("latency", 2000);
      send(find_brick("walk_all_2048"));
      send(find_brick("walk_all_2048"));
      wait_drain("latency after full slots", 20000);
      for (int slot = 0; slot < 2; slot++) begin
        wait_cycles(40);
        watch_rise = 1;
        send(find_brick("short_high"));
        wait_drain("latency", 2000);
        latency = rise_edge - last_accept_edge;
        $display("latency short_high_after_full mode %0d: %0d cycles from key_last to rec_valid", mode, latency);
        if (latency > latency_worst)
          latency_worst = latency;
        if (latency > 24)
          fail($sformatf("short_high after full slots in mode %0d took %0d cycles from key_last to rec_valid, over 24",
                         mode, latency));
      end
    end

    // Every beat of these bricks is one bank word, so the builder stays one word behind the port and reaches the
    // last word in the cycle after its beat, as for a one-beat brick, and the same 24-cycle bound holds. Each brick
    // goes once into each key buffer slot.
    for (int mode = 0; mode < 4; mode++) begin
      configure(mode, 1);
      foreach (paced[c]) begin
        for (int slot = 0; slot < 2; slot++)
          time_brick(paced[c], mode, 20000);
      end
    end
    $display("FIGURE latency_cycles %0d", latency_worst);

    run_packing();
  endtask

  // PACKING ACROSS WINDOWS
  // The back end takes max(8/LANES, r(w)/4) cycles for each window w, so a brick sent to an idle block with
  // rec_ready high must send its records, closing marker included, within W cycles of its first record beat, W
  // being its own window pace rounded up. In submanifold and stride-2 mode every window of these bricks has five
  // to eight records, so the bound holds only if beats take records of two windows.
  string packing_cases[$] = '{"pack_five", "pack_mixed"};

  task automatic run_packing();
    int first;
    int count;
    int brick;
    int earlier;
    int records;
    int pace;
    int opening;
    int closing;
    int span;
    load_set("packing", first, count);
    for (int mode = 0; mode < 3; mode++) begin
      configure(mode, 1);
      foreach (packing_cases[c]) begin
        brick = find_brick(packing_cases[c]);
        records = mode_records[4 * brick + mode];
        pace = (brick_pace(brick, mode) + 3) / 4;
        wait_drain("before packing", 2000);
        wait_cycles(40);
        earlier = rec_records;
        beat_log_edge.delete();
        beat_log_records.delete();
        beat_logging = 1;
        send(brick);
        wait_drain("packing", 4000);
        beat_logging = 0;

        closing = -1;
        foreach (beat_log_edge[i])
          if (closing < 0 && beat_log_records[i] >= earlier + records)
            closing = beat_log_edge[i];
        if (closing < 0) begin
          fail($sformatf("%s in mode %0d: the closing marker never left", packing_cases[c], mode));
          continue;
        end
        opening = beat_log_edge[0];
        span = closing - opening + 1;
        $display("packing %s mode %0d: %0d records in %0d beats over %0d cycles, window pace %0d",
                 packing_cases[c], mode, records, beat_log_edge.size(), span, pace);
        if (span > pace)
          fail($sformatf("%s in mode %0d: record beats spanned %0d cycles, over its window pace of %0d",
                         packing_cases[c], mode, span, pace));
      end
    end
  endtask

  initial begin
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
    void'(next_random());
    start_up();
    case (test_name)
      "workload": run_workload();
      "shapes": run_shapes();
      "errors": run_errors();
      "backpressure": run_backpressure();
      "modes": run_modes();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "resets": run_resets();
      "latency": run_latency();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    wait_drain("end", 20000);
    wait_cycles(200);
    finish_run();
  end

endmodule

// Window issue to first record, for the latency check. The sign-off runs leave it out, because the bench keeps to
// the ports. The latency check binds it into rebun_oct on the nets of the walker's issue register
// (oct_walker issue_valid, with issue_window_valid clear for a brick's token) and times the first record or marker
// of each window or token that the walker registers while every earlier brick has sent its closing marker and
// rec_ready stays high until that record. A window without a record of its own, other than a brick's last, is not
// timed, because its bound belongs to the window after it.
module window_issue_probe #(
  parameter int LANES = 8
) (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         pipe_advance,
  input logic         issue_valid,
  input logic         issue_window_valid,
  input logic         issue_close,
  input logic         issue_half,
  input logic [8:0]   issue_window,
  input logic [1:0]   issue_mode,
  input logic [1:0]   issue_tag,
  input logic         rec_valid,
  input logic         rec_ready,
  input logic [191:0] rec_data
);

  int cycle = 0;
  int worst = 0;
  int timed = 0;
  int errors = 0;
  bit valid_before = 0;
  bit advance_before = 0;
  bit half_before = 0;
  bit closed_before = 1;

  // ISSUED, NOT YET RESOLVED
  int item_cycle[$];
  int item_window[$];
  int item_tag[$];
  int item_mode[$];
  bit item_close[$];
  bit item_token[$];
  bit item_timed[$];
  bit item_seen[$];

  function automatic int window_of(input logic [14:0] site, input int mode);
    int code = 0;
    int coordinate;
    for (int axis = 0; axis < 3; axis++) begin
      coordinate = 0;
      for (int i = 0; i < 5; i++)
        coordinate |= int'(site[3 * i + axis]) << i;
      coordinate = mode == 1 ? (coordinate - 1) >> 1 : (coordinate - 2) >> 2;
      for (int i = 0; i < 3; i++)
        code |= ((coordinate >> i) & 1) << (3 * i + axis);
    end
    return code;
  endfunction

  function automatic void pop();
    void'(item_cycle.pop_front());
    void'(item_window.pop_front());
    void'(item_tag.pop_front());
    void'(item_mode.pop_front());
    void'(item_close.pop_front());
    void'(item_token.pop_front());
    void'(item_timed.pop_front());
    void'(item_seen.pop_front());
  endfunction

  function automatic void take(input logic [47:0] record);
    int window;
    bit marker = record[45];
    while (item_cycle.size() > 0) begin
      if (int'(record[43:42]) != item_tag[0]) begin
        $display("window probe: record %012h carries tag %0d, the oldest issue tag %0d", record, record[43:42], item_tag[0]);
        errors++;
        return;
      end
      window = window_of(record[14:0], item_mode[0]);
      if (marker ? item_close[0] || item_token[0] : !item_token[0] && window == item_window[0])
        break;
      if (item_close[0] || item_token[0]) begin
        $display("window probe: record %012h arrived before the closing marker of tag %0d", record, item_tag[0]);
        errors++;
        return;
      end
      pop();
    end
    if (item_cycle.size() == 0) begin
      $display("window probe: record %012h with no issue outstanding", record);
      errors++;
      return;
    end
    if (!item_seen[0] && item_timed[0]) begin
      timed++;
      if (cycle - item_cycle[0] > worst)
        worst = cycle - item_cycle[0];
    end
    item_seen[0] = 1;
    if (marker)
      pop();
  endfunction

  // Sampled between edges, where every input and register output is settled
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      while (item_cycle.size() > 0)
        pop();
      closed_before = 1;
    end else begin
      if (issue_valid && (!valid_before || (advance_before && (LANES == 8 || half_before)))) begin
        item_timed.push_back(closed_before && item_cycle.size() == 0 && rec_ready);
        item_cycle.push_back(cycle);
        item_window.push_back(int'(issue_window));
        item_tag.push_back(int'(issue_tag));
        item_mode.push_back(int'(issue_mode));
        item_close.push_back(issue_close);
        item_token.push_back(!issue_window_valid);
        item_seen.push_back(0);
        closed_before = issue_close || !issue_window_valid;
      end
      if (!rec_ready)
        foreach (item_timed[i])
          item_timed[i] = 0;
      if (rec_valid && rec_ready)
        for (int s = 0; s < 4; s++)
          if (rec_data[48 * s + 47])
            take(rec_data[48 * s +: 48]);
    end
    valid_before = issue_valid;
    advance_before = pipe_advance;
    half_before = issue_half;
  end

  always @(posedge core_clk)
    cycle++;

  final begin
    $display("window probe: %0d windows and tokens timed from an idle block, %0d errors", timed, errors);
    if (errors == 0 && timed > 0)
      $display("FIGURE window_latency_cycles %0d", worst);
  end

endmodule

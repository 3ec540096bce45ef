`timescale 1ns/1ps

module ring_tb;

  logic clock = 1'b0;
  logic reset = 1'b1;
  int cycle = 0;

  always begin
    #0.5 clock = 1'b1;
    cycle++;
    #0.5 clock = 1'b0;
  end

  // DESIGN
  logic        key_valid = 1'b0;
  logic        key_last = 1'b0;
  logic [63:0] key_data = '0;
  logic        config_valid = 1'b0;
  logic [1:0]  config_mode = 2'd0;
  logic        config_enable = 1'b1;
  logic        brick_ready = 1'b0;
  logic        buffer_read = 1'b0;
  logic        buffer_pair = 1'b0;
  logic [1:0]  buffer_slot = '0;
  logic [8:0]  buffer_address = '0;
  logic        buffer_release = 1'b0;
  logic [1:0]  buffer_release_slot = '0;
  logic        key_ready;
  logic        brick_valid;
  logic [1:0]  brick_slot;
  logic [1:0]  brick_mode;
  logic [1:0]  brick_tag;
  logic [39:0] descriptor_count_next;
  logic [3:0]  descriptor_complete;
  logic [3:0]  descriptor_finishing;
  logic [3:0]  descriptor_bad;
  logic [63:0] buffer_data;
  logic [63:0] buffer_data_next;

  oct_ingest dut (
    .clock                 (clock),
    .reset                 (reset),
    .scan_en               (1'b0),
    .key_valid             (key_valid),
    .key_ready             (key_ready),
    .key_last              (key_last),
    .key_data              (key_data),
    .config_valid          (config_valid),
    .config_mode           (config_mode),
    .config_enable         (config_enable),
    .brick_valid           (brick_valid),
    .brick_ready           (brick_ready),
    .brick_slot            (brick_slot),
    .brick_mode            (brick_mode),
    .brick_tag             (brick_tag),
    .descriptor_count_next (descriptor_count_next),
    .descriptor_complete   (descriptor_complete),
    .descriptor_finishing  (descriptor_finishing),
    .descriptor_bad        (descriptor_bad),
    .buffer_read           (buffer_read),
    .buffer_pair           (buffer_pair),
    .buffer_slot           (buffer_slot),
    .buffer_address        (buffer_address),
    .buffer_data           (buffer_data),
    .buffer_data_next      (buffer_data_next),
    .buffer_release        (buffer_release),
    .buffer_release_slot   (buffer_release_slot)
  );

  // RESULTS
  int failures = 0;
  int printed = 0;
  int ready_mismatches = 0;
  int z3_failures = 0;
  int order_failures = 0;

  function automatic void fail(input string text);
    failures++;
    if (printed < 40) begin
      $display("MISMATCH cycle %0d: %s", cycle, text);
      printed++;
    end
  endfunction

  logic [31:0] random_state = 32'h5b1d_02c7;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // MACRO PINS
  logic [3:0]  macro_enable;
  logic [3:0]  macro_write;
  logic [7:0]  macro_row [4];
  logic [63:0] macro_data [4];

  always_comb begin
    macro_enable = {dut.u_buffer_3.u_macro.ce_in, dut.u_buffer_2.u_macro.ce_in, dut.u_buffer_1.u_macro.ce_in, dut.u_buffer_0.u_macro.ce_in};
    macro_write = {dut.u_buffer_3.u_macro.we_in, dut.u_buffer_2.u_macro.we_in, dut.u_buffer_1.u_macro.we_in, dut.u_buffer_0.u_macro.we_in};
    macro_row[0] = dut.u_buffer_0.u_macro.addr_in;
    macro_row[1] = dut.u_buffer_1.u_macro.addr_in;
    macro_row[2] = dut.u_buffer_2.u_macro.addr_in;
    macro_row[3] = dut.u_buffer_3.u_macro.addr_in;
    macro_data[0] = dut.u_buffer_0.u_macro.wd_in;
    macro_data[1] = dut.u_buffer_1.u_macro.wd_in;
    macro_data[2] = dut.u_buffer_2.u_macro.wd_in;
    macro_data[3] = dut.u_buffer_3.u_macro.wd_in;
  end

  // BRICKS
  // Brick n is the n-th brick sent after the reset. Its descriptor and tag are n mod 4, and word w of it lies at
  // ring address base + w.
  int          brick_beats [$];
  bit          brick_key_bad [$];
  int          brick_mode_of [$];
  bit          brick_bad [$];
  int          brick_base [$];
  int          brick_words [$];
  int          brick_written [$];
  int          brick_read [$];
  bit          brick_complete [$];
  bit          brick_released [$];
  logic [63:0] word_data [longint];

  typedef struct {
    logic [63:0] data;
    bit          last;
    int          brick;
    int          index;
  } beat_t;

  beat_t send_queue [$];

  // WRITE QUEUE MODEL
  typedef struct {
    int          ring;
    bit          discard;
    int          brick;
    int          word;
    bit          last;
    logic [63:0] data;
  } place_t;

  place_t places [$];
  int     word_state [1024];    // 0 free, 1 written and not yet read
  longint word_owner [1024];
  int     ring_next = 0;
  int     taken = 0;
  int     descriptors_used = 0;
  bit     at_boundary = 1;
  int     holder [4];           // brick that holds each descriptor, -1 when free
  int     give_back = 0;        // the beat in the check stage is past the 512th
  bit     ready_expected = 0;
  bit     ready_release = 0;
  bit     ready_late = 0;
  int     unreleased_read = 0;
  int     released_words = 0;
  int     ready_kinds [3];
  string  ready_kind_text [3] = '{"words freed at the release and not at the read",
                                  "words freed at the release, this cycle's release not counted",
                                  "no known difference explains it"};
  int     accepted_beats = 0;
  int     accepted_places = 0;
  int     observed_departures = 0;
  int     next_brick = 0;       // brick number of the next first beat
  int     beat_index = 0;
  int     taken_brick = -1;     // the last beat taken
  int     taken_index = -1;
  int     taken_cycle = 0;

  // BUILDER MODEL
  // policy 0 holds, 1 reads at random, 2 pairs whenever it can, 3 single words only, 4 reads now and then.
  int     builder_policy = 1;
  int     offer_next = 0;
  int     reading = -1;
  int     read_word = 0;
  int     handed [$];
  bit     command_read = 0;
  bit     command_pair = 0;
  int     command_brick = 0;
  int     command_word = 0;
  bit     command_release = 0;
  bit     data_pending = 0;
  int     data_brick = 0;
  int     data_word = 0;
  bit     data_pair = 0;
  int     release_count = 0;
  int     brick_ready_percent = 80;

  // COVERAGE
  int     alignment [3][4];     // read kind (none, one, pair) by d
  int     discard_behind [3];   // a discarded last place behind a word that the read lets pass alone
  int     pair_wrap = 0;
  int     pair_row = 0;
  int     straddling = 0;
  int     ready_low_inside = 0;
  int     queue_worst = 0;

  function automatic int row_of(input int ring);
    return (ring % 1024) / 4;
  endfunction

  // PER CYCLE
  always @(posedge clock) begin
    if (reset)
      reset_model();
    else
      cycle_model();
  end

  function automatic void reset_model();
    places.delete();
    for (int r = 0; r < 1024; r++)
      word_state[r] = 0;
    for (int d = 0; d < 4; d++)
      holder[d] = -1;
    ring_next = 0;
    taken = 0;
    unreleased_read = 0;
    released_words = 0;
    descriptors_used = 0;
    at_boundary = 1;
    give_back = 0;
    ready_expected = 0;
    command_read = 0;
    command_release = 0;
    data_pending = 0;
    reading = -1;
    handed.delete();
    observed_departures = accepted_places;
  endfunction

  function automatic void cycle_model();
    int          read_ring;
    int          read_mask;
    int          written;
    bit          write_expected [4];
    int          write_place [4];
    bit          accepted;
    int          finishing_brick [4];
    logic [39:0] count_expected;
    bit          valid_expected;

    // KEY READY
    // A miss is sorted by whether key_ready would match with words freed only at the release, or also without
    // this cycle's release, so that a known difference is told apart from a new one.
    if (key_ready !== ready_expected) begin
      int kind;
      ready_mismatches++;
      kind = key_ready === ready_release ? 0 : key_ready === ready_late ? 1 : 2;
      ready_kinds[kind]++;
      if (ready_kinds[kind] <= 3)
        fail($sformatf("key_ready %0b, expected %0b (%s; queue %0d, free words %0d, read and unreleased %0d, descriptors %0d, boundary %0b, config %0b%0b)",
                       key_ready, ready_expected, ready_kind_text[kind], places.size(), 1024 - taken, unreleased_read,
                       descriptors_used, at_boundary, config_valid, config_enable));
      else
        failures++;
    end

    // READ DATA
    // The word of the last read stays on the buffer output until the next read.
    if (data_pending) begin
      if (buffer_data !== word_data[longint'(data_brick) * 512 + data_word])
        fail($sformatf("buffer_data %016h, expected brick %0d word %0d %016h", buffer_data, data_brick, data_word,
                       word_data[longint'(data_brick) * 512 + data_word]));
      if (data_pair && buffer_data_next !== word_data[longint'(data_brick) * 512 + data_word + 1])
        fail($sformatf("buffer_data_next %016h, expected brick %0d word %0d %016h", buffer_data_next, data_brick,
                       data_word + 1, word_data[longint'(data_brick) * 512 + data_word + 1]));
    end

    // THIS CYCLE'S READS
    read_ring = command_read ? (brick_base[command_brick] + command_word) % 1024 : -1;
    read_mask = 0;
    if (command_read) begin
      read_mask = 1 << (read_ring % 4);
      if (command_pair)
        read_mask = read_mask | (1 << ((read_ring + 1) % 4));
    end

    // PLACES WRITTEN
    // Up to two places a cycle, oldest first, each only into a buffer that no read of this cycle uses and only
    // when every older place is written with it.
    written = 0;
    if (places.size() > 0 && (places[0].discard || !read_mask[places[0].ring % 4])) begin
      written = 1;
      if (places.size() > 1 && (places[1].discard || !read_mask[places[1].ring % 4]))
        written = 2;
    end
    write_order(read_ring);

    for (int m = 0; m < 4; m++) begin
      write_expected[m] = 0;
      write_place[m] = -1;
    end
    for (int p = 0; p < written; p++)
      if (!places[p].discard) begin
        write_expected[places[p].ring % 4] = 1;
        write_place[places[p].ring % 4] = p;
      end

    // MACRO PINS
    for (int m = 0; m < 4; m++) begin
      if (read_mask[m]) begin
        int ring;
        ring = (read_mask[m] && (read_ring % 4) == m) ? read_ring : (read_ring + 1) % 1024;
        if (macro_enable[m] !== 1'b1 || macro_write[m] !== 1'b0 || macro_row[m] !== 8'(row_of(ring)))
          fail($sformatf("buffer %0d: enable %0b write %0b row %0d, expected a read of row %0d (ring word %0d)", m,
                         macro_enable[m], macro_write[m], macro_row[m], row_of(ring), ring));
      end else if (write_expected[m]) begin
        place_t place;
        place = places[write_place[m]];
        if (macro_enable[m] !== 1'b1 || macro_write[m] !== 1'b1 || macro_row[m] !== 8'(row_of(place.ring)) ||
            macro_data[m] !== place.data)
          fail($sformatf("buffer %0d: enable %0b write %0b row %0d data %016h, expected brick %0d word %0d at ring word %0d (%016h), read mask %04b, %0d places",
                         m, macro_enable[m], macro_write[m], macro_row[m], macro_data[m], place.brick, place.word, place.ring,
                         place.data, read_mask, places.size()));
      end else if (macro_enable[m] !== 1'b0)
        fail($sformatf("buffer %0d enabled (write %0b row %0d) with no read or write due, read mask %04b, %0d places, %0d written",
                       m, macro_write[m], macro_row[m], read_mask, places.size(), written));
    end

    // RING WORD RULES
    if (command_read) begin
      for (int i = 0; i <= int'(command_pair); i++) begin
        int ring;
        ring = (read_ring + i) % 1024;
        // A word is freed at the edge at which the builder reads it.
        if (word_state[ring] != 1)
          fail($sformatf("builder read of ring word %0d, which holds no unread word", ring));
        else if (word_owner[ring] != longint'(command_brick) * 512 + command_word + i)
          fail($sformatf("ring word %0d holds brick %0d word %0d, read as brick %0d word %0d", ring, word_owner[ring] / 512,
                         word_owner[ring] % 512, command_brick, command_word + i));
        word_state[ring] = 0;
        taken--;
        brick_read[command_brick]++;
        unreleased_read++;
      end
      data_pending = 1;
      data_brick = command_brick;
      data_word = command_word;
      data_pair = command_pair;
    end
    for (int d = 0; d < 4; d++)
      finishing_brick[d] = -1;
    for (int p = 0; p < written; p++) begin
      place_t place;
      place = places.pop_front();
      if (!place.discard) begin
        if (read_mask[place.ring % 4])
          fail($sformatf("buffer %0d read and written in one cycle", place.ring % 4));
        if (word_state[place.ring] != 0)
          fail($sformatf("ring word %0d written while it holds unread brick %0d word %0d", place.ring, word_owner[place.ring] / 512,
                         word_owner[place.ring] % 512));
        word_state[place.ring] = 1;
        word_owner[place.ring] = longint'(place.brick) * 512 + place.word;
        brick_written[place.brick]++;
      end
      if (place.last) begin
        brick_complete[place.brick] = 1;
        finishing_brick[place.brick % 4] = place.brick;
      end
    end

    // DESCRIPTORS
    for (int d = 0; d < 4; d++) begin
      int count;
      count = holder[d] >= 0 ? brick_written[holder[d]] : 0;
      count_expected[10 * d +: 10] = 10'(count);
      if (descriptor_finishing[d] !== (finishing_brick[d] >= 0))
        fail($sformatf("descriptor_finishing[%0d] %0b, expected %0b", d, descriptor_finishing[d], finishing_brick[d] >= 0));
      if (holder[d] >= 0 && brick_complete[holder[d]] && finishing_brick[d] < 0) begin
        if (descriptor_complete[d] !== 1'b1)
          fail($sformatf("descriptor_complete[%0d] low for complete brick %0d", d, holder[d]));
        if (descriptor_bad[d] !== brick_bad[holder[d]])
          fail($sformatf("descriptor_bad[%0d] %0b for brick %0d, expected %0b", d, descriptor_bad[d], holder[d], brick_bad[holder[d]]));
      end else if (descriptor_complete[d] !== 1'b0)
        fail($sformatf("descriptor_complete[%0d] high for brick %0d before its last beat left the queue", d, holder[d]));
    end
    if (descriptor_count_next !== count_expected)
      fail($sformatf("descriptor_count_next %0d %0d %0d %0d, expected %0d %0d %0d %0d", descriptor_count_next[39:30],
                     descriptor_count_next[29:20], descriptor_count_next[19:10], descriptor_count_next[9:0],
                     count_expected[39:30], count_expected[29:20], count_expected[19:10], count_expected[9:0]));

    // HAND-OFF
    // A brick is offered in the cycle that its first word is written.
    valid_expected = offer_next < brick_written.size() && brick_written[offer_next] > 0;
    if (brick_valid !== valid_expected)
      fail($sformatf("brick_valid %0b, expected %0b for brick %0d", brick_valid, valid_expected, offer_next));
    if (valid_expected && (brick_slot !== 2'(offer_next) || brick_tag !== 2'(offer_next) || brick_mode !== 2'(brick_mode_of[offer_next])))
      fail($sformatf("brick %0d offered with slot %0d tag %0d mode %0d, expected %0d %0d %0d", offer_next, brick_slot, brick_tag,
                     brick_mode, offer_next % 4, offer_next % 4, brick_mode_of[offer_next]));
    if (brick_valid === 1'b1 && brick_ready) begin
      handed.push_back(offer_next);
      offer_next++;
    end

    // RELEASE
    if (command_release) begin
      int brick;
      brick = command_brick;
      if (!brick_complete[brick])
        fail($sformatf("bench released brick %0d before it was complete", brick));
      // The release frees the words of a dropped brick that were never read.
      for (int w = 0; w < brick_written[brick]; w++)
        if (word_owner[(brick_base[brick] + w) % 1024] == longint'(brick) * 512 + w)
          word_state[(brick_base[brick] + w) % 1024] = 0;
      taken -= brick_written[brick] - brick_read[brick];
      unreleased_read -= brick_read[brick];
      released_words = brick_written[brick];
      descriptors_used--;
      holder[brick % 4] = -1;
      brick_released[brick] = 1;
      release_count++;
    end

    // CHECK STAGE
    // A beat past the 512th gives back the word that its acceptance counted.
    taken -= give_back;
    give_back = 0;

    // ACCEPTANCE
    accepted = key_valid && key_ready === 1'b1;
    if (accepted) begin
      beat_t beat;
      beat = send_queue.pop_front();
      accepted_beats++;
      taken_brick = beat.brick;
      taken_index = beat.index;
      taken_cycle = cycle;
      if (at_boundary) begin
        if (beat.index != 0 || beat.brick != next_brick)
          fail($sformatf("bench sent brick %0d beat %0d at a boundary", beat.brick, beat.index));
        if (holder[beat.brick % 4] >= 0)
          fail($sformatf("brick %0d accepted while descriptor %0d holds brick %0d", beat.brick, beat.brick % 4, holder[beat.brick % 4]));
        holder[beat.brick % 4] = beat.brick;
        descriptors_used++;
        brick_base[beat.brick] = ring_next;
        brick_mode_of[beat.brick] = config_mode;
        next_brick++;
      end
      taken++;
      if (beat.index < 512) begin
        place_t place;
        place.ring = ring_next;
        place.discard = 0;
        place.brick = beat.brick;
        place.word = beat.index;
        place.last = beat.last;
        place.data = beat.data;
        places.push_back(place);
        accepted_places++;
        word_data[longint'(beat.brick) * 512 + beat.index] = beat.data;
        ring_next = (ring_next + 1) % 1024;
      end else begin
        give_back = 1;
        if (beat.last) begin
          place_t place;
          place.ring = -1;
          place.discard = 1;
          place.brick = beat.brick;
          place.word = beat.index;
          place.last = 1;
          place.data = beat.data;
          places.push_back(place);
          accepted_places++;
        end
      end
      if (beat.last)
        brick_bad[beat.brick] = brick_key_bad[beat.brick] || brick_mode_of[beat.brick] == 3;
      at_boundary = beat.last;
      if (beat.index == 0 && brick_base[beat.brick] + brick_words[beat.brick] > 1024)
        straddling++;
    end

    // Z3 ASSERTION
    // Beats queued at the end of the cycle, counted from acceptances and the writes seen at the macros, with a
    // discarded last beat counted out when its descriptor finishes.
    for (int m = 0; m < 4; m++)
      if (macro_enable[m] === 1'b1 && macro_write[m] === 1'b1)
        observed_departures++;
    for (int d = 0; d < 4; d++)
      if (descriptor_finishing[d] === 1'b1 && holder[d] >= 0 && brick_beats[holder[d]] > 512)
        observed_departures++;
    if (accepted_places - observed_departures > 2) begin
      z3_failures++;
      fail($sformatf("Z3: %0d beats queued at the end of a cycle", accepted_places - observed_departures));
    end
    if (accepted_places - observed_departures > queue_worst)
      queue_worst = accepted_places - observed_departures;

    // NEXT KEY READY
    ready_expected = places.size() <= 2 && 1024 - taken >= 1 &&
                     (!at_boundary || (descriptors_used < 4 && config_valid && config_enable));
    ready_release = places.size() <= 2 && 1024 - taken - unreleased_read >= 1 &&
                    (!at_boundary || (descriptors_used < 4 && config_valid && config_enable));
    ready_late = places.size() <= 2 && 1024 - taken - unreleased_read - released_words >= 1 &&
                 (!at_boundary || (descriptors_used < 4 && config_valid && config_enable));
    released_words = 0;
    if (!ready_expected && !at_boundary && 1024 - taken < 1)
      ready_low_inside++;

    builder_step();
  endfunction

  // WRITE ORDER
  // The places that leave the queue in a cycle, seen as writes at the macros and, for a discarded last place, as
  // its descriptor finishing, must follow the write queue's table for the read and the oldest word place. A
  // discarded place writes no buffer, so it leaves with the place ahead of it whatever the read.
  function automatic int table_words(input int kind, input int d);
    if (kind == 0)
      return 2;
    if (d == 0 || (kind == 2 && d == 1))
      return 0;
    return d == 3 ? 1 : 2;
  endfunction

  function automatic void write_order(input int read_ring);
    int    kind;
    int    d;
    int    limit;
    int    words;
    int    discards;
    int    words_expected;
    int    discards_expected;
    string read_text;
    kind = !command_read ? 0 : command_pair ? 2 : 1;
    read_text = kind == 0 ? "no read" : kind == 1 ? "one read" : "pair read";

    // Seen at the design
    words = 0;
    for (int m = 0; m < 4; m++)
      if (macro_enable[m] === 1'b1 && macro_write[m] === 1'b1)
        words++;
    discards = 0;
    for (int t = 0; t < 4; t++)
      if (descriptor_finishing[t] === 1'b1 && holder[t] >= 0 && brick_beats[holder[t]] > 512)
        discards++;

    // Due by the table
    words_expected = 0;
    discards_expected = 0;
    limit = -1;
    d = -1;
    for (int p = 0; p < places.size() && p < 2; p++) begin
      if (places[p].discard) begin
        discards_expected++;
        continue;
      end
      if (limit < 0) begin
        d = command_read ? (places[p].ring - read_ring + 1024) % 4 : places[p].ring % 4;
        limit = table_words(kind, d);
        alignment[kind][d]++;
        if (limit == 1 && p + 1 < places.size() && places[p + 1].discard)
          discard_behind[kind]++;
      end
      if (words_expected == limit)
        break;
      words_expected++;
    end

    if (words != words_expected || discards != discards_expected) begin
      order_failures++;
      failures++;
      if (order_failures <= 5)
        $display("write order FAIL cycle %0d: %s%s: words written %0d, discarded places passed %0d, expected %0d and %0d (%0d places queued)",
                 cycle, read_text, d < 0 ? " with no word queued" : $sformatf(" at d = %0d", d), words, discards, words_expected,
                 discards_expected, places.size());
    end
  endfunction

  // BUILDER STEP
  // The bench reads the brick at the head of the hand-off order, a word only from the cycle after its write, and
  // releases it with its last read. A bad brick may be released once complete without reading the rest.
  function automatic void builder_step();
    int total;
    bit first_ready;
    bit second_ready;
    bit want_pair;
    command_read = 0;
    command_pair = 0;
    command_release = 0;
    if (reading < 0 && handed.size() > 0) begin
      reading = handed.pop_front();
      read_word = 0;
    end
    if (reading < 0 || builder_policy == 0)
      return;
    if (builder_policy == 4 && pick(0, 99) < 70)
      return;
    total = brick_beats[reading] < 512 ? brick_beats[reading] : 512;
    if (brick_complete[reading] && brick_bad[reading] && pick(0, 99) < 20) begin
      command_brick = reading;
      command_release = 1;
      reading = -1;
      return;
    end
    if (builder_policy == 1 && pick(0, 99) < 25)
      return;
    first_ready = read_word < total && word_state[(brick_base[reading] + read_word) % 1024] == 1 &&
                  word_owner[(brick_base[reading] + read_word) % 1024] == longint'(reading) * 512 + read_word;
    second_ready = first_ready && read_word + 1 < total && word_state[(brick_base[reading] + read_word + 1) % 1024] == 1 &&
                   word_owner[(brick_base[reading] + read_word + 1) % 1024] == longint'(reading) * 512 + read_word + 1;
    want_pair = builder_policy == 2 || (builder_policy != 3 && pick(0, 1) == 1);
    if (!first_ready) begin
      if (read_word >= total && brick_complete[reading]) begin
        command_brick = reading;
        command_release = 1;
        reading = -1;
      end
      return;
    end
    command_read = 1;
    command_pair = second_ready && want_pair;
    command_brick = reading;
    command_word = read_word;
    if (command_pair) begin
      if ((brick_base[reading] + read_word) % 1024 == 1023)
        pair_wrap++;
      else if ((brick_base[reading] + read_word) % 4 == 3)
        pair_row++;
    end
    read_word += command_pair ? 2 : 1;
    if (read_word >= total && brick_complete[reading]) begin
      command_release = 1;
      reading = -1;
    end
  endfunction

  // DRIVE
  always @(negedge clock) begin
    buffer_read <= command_read;
    buffer_pair <= command_pair;
    buffer_slot <= 2'(command_brick);
    buffer_address <= 9'(command_word);
    buffer_release <= command_release;
    buffer_release_slot <= 2'(command_brick);
    // The builder holds one brick that it reads and one in its next brick register, no more.
    brick_ready <= handed.size() + (reading >= 0 ? 1 : 0) < 2 && pick(0, 99) < brick_ready_percent;
  end

  int valid_percent = 80;

  always @(negedge clock) begin
    if (send_queue.size() > 0 && (key_valid || pick(0, 99) < valid_percent)) begin
      key_valid <= 1'b1;
      key_data <= send_queue[0].data;
      key_last <= send_queue[0].last;
    end else begin
      key_valid <= 1'b0;
      key_data <= {next_random(), next_random()};
      key_last <= next_random() % 2;
    end
  end

  // BRICK SOURCE
  function automatic int new_brick(input int beats);
    brick_beats.push_back(beats);
    brick_words.push_back(beats < 512 ? beats : 512);
    brick_written.push_back(0);
    brick_read.push_back(0);
    brick_complete.push_back(0);
    brick_released.push_back(0);
    brick_base.push_back(0);
    brick_mode_of.push_back(0);
    brick_bad.push_back(0);
    return brick_beats.size() - 1;
  endfunction

  function automatic void queue_brick(input int beats, input int error);
    int brick;
    int key;
    int last_keys;
    bit key_bad;
    brick = new_brick(beats);
    key = pick(0, 7);
    last_keys = pick(beats == 1 ? 0 : 1, 4);
    key_bad = error != 0 || beats > 512;
    for (int j = 0; j < beats; j++) begin
      beat_t beat;
      beat.data = '0;
      for (int s = 0; s < 4; s++) begin
        if (j < beats - 1 || s < last_keys) begin
          key += pick(1, beats > 400 ? 3 : 15);
          beat.data[16 * s +: 16] = {1'b1, 15'(key)};
        end
      end
      if (error == 1 && j == beats / 2)
        beat.data[15:0] = {1'b1, 15'(0)};
      if (error == 2 && j == beats - 1)
        beat.data[15] = 1'b0;
      if (error == 2 && j < beats - 1 && last_keys == 0)
        beat.data[15] = 1'b0;
      beat.last = j == beats - 1;
      beat.brick = brick;
      beat.index = j;
      send_queue.push_back(beat);
    end
    // An error beat that lands on an empty last beat or on the first key of the brick may leave it good.
    brick_key_bad.push_back(bad_keys(brick));
  endfunction

  function automatic bit bad_keys(input int brick);
    int previous;
    bit known;
    bit bad;
    previous = -1;
    known = 0;
    bad = brick_beats[brick] > 512;
    foreach (send_queue[i]) begin
      if (send_queue[i].brick == brick) begin
        logic [63:0] data;
        data = send_queue[i].data;
        for (int s = 0; s < 4; s++) begin
          if (data[16 * s + 15]) begin
            if (s > 0 && !data[16 * s - 1])
              bad = 1;
            if (known && int'(data[16 * s +: 15]) <= previous)
              bad = 1;
            previous = data[16 * s +: 15];
            known = 1;
          end else if (!send_queue[i].last)
            bad = 1;
        end
      end
    end
    return bad;
  endfunction

  // A core reset restarts the tags at 0, so the source drops the cut brick and the bricks behind it, and brick
  // numbers move on to the next multiple of four.
  function automatic void restart_bricks();
    send_queue.delete();
    while (brick_beats.size() % 4 != 0) begin
      void'(new_brick(0));
      brick_key_bad.push_back(0);
    end
    next_brick = brick_beats.size();
    offer_next = next_brick;
  endfunction

  // SEQUENCE STEPS
  task automatic wait_idle();
    int guard;
    guard = 0;
    if (builder_policy == 0)
      builder_policy = 1;
    while (!(send_queue.size() == 0 && places.size() == 0 && descriptors_used == 0 && reading < 0 && handed.size() == 0 &&
             !key_valid)) begin
      @(posedge clock);
      guard++;
      if (guard > 20000) begin
        fail("the ring did not drain");
        break;
      end
    end
    repeat (3) @(posedge clock);
  endtask

  int named_failures = 0;

  function automatic void named_result(input string name, input int start);
    $display("%s %s", name, string'(failures == start ? "PASS" : "FAIL"));
    if (failures != start)
      named_failures++;
  endfunction

  task automatic move_ring_to(input int address);
    while (ring_next != address) begin
      int gap;
      gap = (address - ring_next + 1024) % 1024;
      queue_brick(gap > 300 ? 300 : gap, 0);
      wait_idle();
    end
  endtask

  // NAMED TESTS
  task automatic four_descriptors();
    int start;
    int accepted_before;
    int first_release;
    start = failures;
    wait_idle();
    builder_policy = 0;
    valid_percent = 100;
    accepted_before = accepted_beats;
    for (int i = 0; i < 5; i++)
      queue_brick(1, 0);
    repeat (40) @(posedge clock);
    if (accepted_beats - accepted_before != 4)
      fail($sformatf("four descriptors: %0d bricks taken with the builder held, expected 4", accepted_beats - accepted_before));
    if (key_ready !== 1'b0)
      fail("four descriptors: key_ready high at the boundary before the fifth brick");
    first_release = release_count;
    builder_policy = 2;
    while (send_queue.size() > 0) begin
      @(posedge clock);
      if (send_queue.size() == 0 && release_count == first_release)
        fail("four descriptors: fifth brick taken before a release");
    end
    wait_idle();
    named_result("four descriptors, fifth brick waits at the boundary:", start);
  endtask

  task automatic ring_fills_inside();
    int start;
    int first;
    start = failures;
    wait_idle();
    builder_policy = 0;
    valid_percent = 100;
    first = brick_beats.size();
    queue_brick(200, 0);
    queue_brick(150, 0);
    queue_brick(170, 0);
    queue_brick(512, 0);
    repeat (1200) @(posedge clock);
    if (taken != 1024)
      fail($sformatf("ring fill: %0d words taken with the builder held, expected 1024", taken));
    if (key_ready !== 1'b0 || at_boundary)
      fail($sformatf("ring fill: key_ready %0b, boundary %0b, expected low inside the fourth brick", key_ready, at_boundary));
    if (send_queue.size() != 512 - (1024 - 520))
      fail($sformatf("ring fill: %0d beats left to send, expected %0d", send_queue.size(), 512 - (1024 - 520)));
    builder_policy = 1;
    valid_percent = 80;
    wait_idle();
    for (int n = first; n < first + 4; n++)
      if (!brick_released[n])
        fail($sformatf("ring fill: brick %0d never released", n));
    named_result("2,048-key brick behind three others fills the ring inside the brick:", start);
  endtask

  task automatic over_long(input int beats, input int held_cycles);
    int start;
    int first;
    start = failures;
    wait_idle();
    first = brick_beats.size();
    builder_policy = held_cycles > 0 ? 0 : 2;
    queue_brick(beats, 0);
    queue_brick(pick(1, 12), 0);
    repeat (held_cycles) @(posedge clock);
    builder_policy = 2;
    wait_idle();
    if (!brick_bad[first])
      fail($sformatf("over-long: brick of %0d beats not marked bad", beats));
    if (brick_base[first + 1] != (brick_base[first] + 512) % 1024)
      fail($sformatf("over-long: next brick at ring word %0d, expected %0d", brick_base[first + 1], (brick_base[first] + 512) % 1024));
    named_result($sformatf("over-long brick of %0d beats%s:", beats, string'(held_cycles > 0 ? ", builder held" : "")), start);
  endtask

  task automatic pair_across(input int base);
    int start;
    start = failures;
    wait_idle();
    move_ring_to(base);
    builder_policy = 0;
    queue_brick(8, 0);
    repeat (30) @(posedge clock);
    builder_policy = 2;
    wait_idle();
    named_result($sformatf("pair reads of a brick at ring word %0d:", base), start);
  endtask

  // NAMED TEST Z13
  // Bricks of 20, 8, 1 and 512 words from ring word 1,000 take bases 1,000, 1,020, 4 and 5, and a fifth brick
  // waits at its boundary for the first one's release.
  task automatic four_in_flight();
    int start;
    int first;
    int bases[4] = '{1000, 1020, 4, 5};
    start = failures;
    wait_idle();
    move_ring_to(1000);
    builder_policy = 0;
    valid_percent = 100;
    first = brick_beats.size();
    queue_brick(20, 0);
    queue_brick(8, 0);
    queue_brick(1, 0);
    queue_brick(512, 0);
    queue_brick(3, 0);
    repeat (700) @(posedge clock);
    for (int n = 0; n < 4; n++)
      if (brick_base[first + n] != bases[n])
        fail($sformatf("Z13: brick %0d at ring word %0d, expected %0d", n, brick_base[first + n], bases[n]));
    if (send_queue.size() != 3 || !at_boundary || key_ready !== 1'b0)
      fail($sformatf("Z13: %0d beats left, boundary %0b, key_ready %0b, expected the fifth brick waiting", send_queue.size(),
                     at_boundary, key_ready));
    builder_policy = 2;
    wait_idle();
    named_result("Z13, four bricks in flight across the wrap:", start);
  endtask

  // NAMED TEST Z19
  // The discarded last place of a 513-beat brick must leave with word 511 in a cycle whose read lets only that
  // word pass (d = 3). The builder meets this only at some lags behind the port, so it starts after a sweep of
  // delays, with single reads, which keep the lag, and with pairs, which catch up a word a cycle.
  task automatic discard_behind_read();
    int start;
    int single_before;
    int pair_before;
    start = failures;
    single_before = discard_behind[1];
    pair_before = discard_behind[2];
    for (int pair = 0; pair < 2; pair++)
      for (int hold = 0; hold < 12; hold++) begin
        wait_idle();
        builder_policy = 0;
        valid_percent = 100;
        brick_ready_percent = 100;
        queue_brick(513, 0);
        repeat (pair ? 500 + hold : hold) @(negedge clock);
        builder_policy = pair ? 2 : 3;
        wait_idle();
      end
    brick_ready_percent = 80;
    valid_percent = 80;
    if (discard_behind[1] == single_before || discard_behind[2] == pair_before)
      fail($sformatf("Z19: a discarded last place behind word 511 met %0d times with single reads and %0d with pairs",
                     discard_behind[1] - single_before, discard_behind[2] - pair_before));
    named_result("Z19, discarded last place behind a read that lets one word pass:", start);
  endtask

  // NAMED TEST Z17
  // A core reset of 4 or 6 edges, asserted 0 to 2 cycles after beat 300, 510, 511, 512, 513 or 700 of an 800-beat
  // brick is taken, behind a full ring with the builder held or with the builder reading. The configuration
  // returns at the release or 3 cycles later, and the next brick's first beat is on offer through the reset, so
  // it must be taken in the first cycle with key_ready high. For beats past the 512th the ring is filled to one
  // word short, because release 1.4 takes such a beat only into a free word.
  int reset_cases = 0;

  task automatic reset_case(input int beat, input int delay, input int edges, input bit full, input int config_delay);
    int    start;
    int    long_brick;
    int    filler;
    int    guard;
    int    restart;
    int    release_cycle;
    string name;
    start = failures;
    name = $sformatf("beat %0d taken, reset after a delay of %0d for %0d edges, %s, configuration delay %0d", beat, delay, edges,
                     string'(full ? "ring full, builder held" : "builder reading"), config_delay);
    wait_idle();
    builder_policy = full ? 0 : 2;
    valid_percent = 100;
    brick_ready_percent = 100;

    // Fill and cut
    filler = !full ? 0 : beat <= 512 ? 1024 - beat : 511;
    while (filler > 0) begin
      queue_brick(filler > 512 ? 512 : filler, 0);
      filler -= filler > 512 ? 512 : filler;
    end
    long_brick = brick_beats.size();
    queue_brick(800, 0);
    guard = 0;
    while (!(taken_brick == long_brick && taken_index == beat - 1) && guard < 4000) begin
      @(negedge clock);
      guard++;
    end
    if (guard >= 4000)
      fail($sformatf("Z17: beat %0d of the long brick not taken (last taken brick %0d beat %0d)", beat, taken_brick - long_brick,
                     taken_index + 1));
    if (full && taken < (beat <= 512 ? 1024 : 1023))
      fail($sformatf("Z17: %0d words taken at beat %0d, expected a full ring", taken, beat));
    repeat (delay) @(negedge clock);

    // Reset
    reset = 1'b1;
    if (config_delay > 0)
      config_valid = 1'b0;
    for (int e = 0; e < edges; e++) begin
      @(negedge clock);
      if (key_ready !== 1'b0)
        fail($sformatf("Z17: key_ready high after reset edge %0d", e + 1));
      if (e == 0) begin
        restart_bricks();
        restart = next_brick;
        queue_brick(2, 0);
        queue_brick(512, 0);
        queue_brick(pick(1, 12), 0);
        builder_policy = 2;
      end
    end
    reset = 1'b0;
    release_cycle = cycle;
    repeat (config_delay) @(negedge clock);
    config_valid = 1'b1;

    // First access
    // key_ready is a register, so the beat is taken at the second edge after the configuration returns.
    guard = 0;
    while (!(taken_brick == restart && taken_index == 0) && guard < 20) begin
      @(negedge clock);
      guard++;
    end
    if (taken_brick != restart || taken_index != 0 || taken_cycle != release_cycle + config_delay + 2)
      fail($sformatf("Z17: first beat after the reset taken %0d cycles after the release, expected %0d", taken_cycle - release_cycle,
                     config_delay + 2));

    // Bricks after the reset
    wait_idle();
    for (int n = 0; n < 3; n++) begin
      if (brick_base[restart + n] != (n == 0 ? 0 : n == 1 ? 2 : 514))
        fail($sformatf("Z17: brick %0d after the reset at ring word %0d, expected %0d", n, brick_base[restart + n],
                       n == 0 ? 0 : n == 1 ? 2 : 514));
      if (!brick_released[restart + n] || brick_bad[restart + n])
        fail($sformatf("Z17: brick %0d after the reset released %0b, bad %0b", n, brick_released[restart + n], brick_bad[restart + n]));
    end
    reset_cases++;
    if (failures != start)
      $display("Z17 FAIL: %s", name);
  endtask

  task automatic reset_in_over_long();
    int start;
    int beats[6] = '{300, 510, 511, 512, 513, 700};
    start = failures;
    // The sweep stops at the first failing case, because the model no longer follows the design after it.
    foreach (beats[b])
      for (int delay = 0; delay <= 2; delay++)
        for (int edges = 4; edges <= 6; edges += 2)
          for (int full = 0; full < 2; full++)
            for (int config_delay = 0; config_delay <= 3; config_delay += 3)
              if (failures == start)
                reset_case(beats[b], delay, edges, full, config_delay);
    valid_percent = 80;
    brick_ready_percent = 80;
    named_result($sformatf("Z17, core reset inside an over-long brick, %0d cases:", reset_cases), start);
  endtask

  // SEQUENCE
  initial begin
    int bricks = 800;
    void'($value$plusargs("bricks=%d", bricks));

    repeat (4) @(negedge clock);
    reset = 1'b0;
    // key_ready stays low until the configuration arrives.
    repeat (6) @(negedge clock);
    if (key_ready !== 1'b0)
      fail("key_ready high before the configuration arrived");
    config_valid = 1'b1;

    four_descriptors();
    ring_fills_inside();
    over_long(600, 0);
    over_long(513, 0);
    pair_across(1021);
    pair_across(1023);
    pair_across(511);
    four_in_flight();
    discard_behind_read();
    reset_in_over_long();

    // Random traffic
    for (int i = 0; i < bricks; i++) begin
      int size_kind;
      int beats;
      size_kind = pick(0, 99);
      beats = size_kind < 45 ? 1 : size_kind < 65 ? pick(2, 12) : size_kind < 77 ? pick(13, 200) : size_kind < 80 ? 512 : pick(513, 600);
      if (pick(0, 99) < 10) begin
        wait_idle();
        config_mode = 2'(pick(0, 3));
        @(negedge clock);
      end
      queue_brick(beats, pick(0, 99) < 8 ? pick(1, 2) : 0);
      if (pick(0, 99) < 20) begin
        builder_policy = pick(0, 4);
        valid_percent = pick(40, 100);
        brick_ready_percent = pick(30, 100);
      end
      if (builder_policy == 0 && pick(0, 99) < 30)
        builder_policy = 2;
      if (pick(0, 99) < 3) begin
        @(negedge clock);
        config_enable = 1'b0;
        repeat (pick(1, 20)) @(negedge clock);
        config_enable = 1'b1;
      end
      // A held builder lets the ring fill, so it resumes before the source waits for room.
      while (send_queue.size() > 600) begin
        if (builder_policy == 0)
          builder_policy = 2;
        @(posedge clock);
      end
    end
    builder_policy = 1;
    wait_idle();
    config_mode = 2'd0;

    // COVERAGE
    $display("FIGURE ring_beats_accepted %0d", accepted_beats);
    $display("FIGURE ring_bricks %0d", next_brick);
    $display("FIGURE ring_wraps %0d", (accepted_places) / 1024);
    $display("FIGURE ring_queue_worst %0d", queue_worst);
    $display("FIGURE ring_pairs_across_wrap %0d across_rows %0d", pair_wrap, pair_row);
    $display("FIGURE ring_bricks_straddling %0d", straddling);
    $display("FIGURE ring_ready_low_inside_brick %0d", ready_low_inside);
    $display("FIGURE ring_key_ready_mismatches %0d", ready_mismatches);
    for (int kind = 0; kind < 3; kind++)
      $display("FIGURE ring_key_ready_mismatches_%0d %0d (%s)", kind, ready_kinds[kind], ready_kind_text[kind]);
    for (int kind = 0; kind < 3; kind++)
      $display("FIGURE ring_alignment_%s d0 %0d d1 %0d d2 %0d d3 %0d", string'(kind == 0 ? "none" : kind == 1 ? "one" : "pair"),
               alignment[kind][0], alignment[kind][1], alignment[kind][2], alignment[kind][3]);
    for (int kind = 1; kind < 3; kind++)
      for (int d = 0; d < 4; d++)
        if (alignment[kind][d] == 0)
          fail($sformatf("alignment d = %0d never met a %s", d, string'(kind == 1 ? "single read" : "pair read")));
    $display("FIGURE ring_discard_behind_one %0d pair %0d", discard_behind[1], discard_behind[2]);
    if (alignment[0][0] + alignment[0][1] + alignment[0][2] + alignment[0][3] == 0)
      fail("no cycle with a queued place and no read");
    if (discard_behind[1] == 0 || discard_behind[2] == 0)
      fail("a discarded last place never waited behind a word that a single or a pair read lets pass alone");
    if (pair_wrap == 0 || pair_row == 0)
      fail("pair reads across the wrap or across rows never met");
    if (straddling == 0)
      fail("no brick straddled ring word 1,023");
    if (ready_low_inside == 0)
      fail("key_ready never fell inside a brick for a full ring");
    if (failures == 0)
      $display("ring_tb: PASS");
    else
      $display("ring_tb: FAIL (%0d mismatches, %0d of key_ready, %0d of Z3, %0d of the write order, %0d named tests)", failures,
               ready_mismatches, z3_failures, order_failures, named_failures);
    $finish;
  end

  initial begin
    #(3_000_000);
    $display("ring_tb: FAIL (watchdog)");
    $finish;
  end

endmodule

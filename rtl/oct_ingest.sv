// Key stream ingest, brick checks, write queue and the key ring of four buffers.
module oct_ingest (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,

  // KEY STREAM
  input  logic        key_valid,
  output logic        key_ready,
  input  logic        key_last,
  input  logic [63:0] key_data,

  // CONFIGURATION
  input  logic        config_valid,
  input  logic [1:0]  config_mode,
  input  logic        config_enable,

  // BRICK HANDOFF
  output logic        brick_valid,
  input  logic        brick_ready,
  output logic [1:0]  brick_slot,
  output logic [1:0]  brick_mode,
  output logic [1:0]  brick_tag,

  // DESCRIPTOR PROGRESS
  output logic [39:0] descriptor_count_next,
  output logic [3:0]  descriptor_complete,
  output logic [3:0]  descriptor_finishing,
  output logic [3:0]  descriptor_bad,

  // BUFFER READ PORT
  input  logic        buffer_read,
  input  logic        buffer_pair,
  input  logic [1:0]  buffer_slot,
  input  logic [8:0]  buffer_address,
  output logic [63:0] buffer_data,
  output logic [63:0] buffer_data_next,
  input  logic        buffer_release,
  input  logic [1:0]  buffer_release_slot
);

  // PORT ACCEPTANCE
  logic accept;
  logic at_boundary;
  logic at_boundary_next;
  logic start_brick;

  assign accept = key_valid & key_ready;
  assign start_brick = accept & at_boundary;
  assign at_boundary_next = accept ? key_last : at_boundary;

  // PIN REGISTERS
  // The pin register is also the write stage. It loads only while key_ready is high, so a beat that is still
  // unwritten when the port stops stays in it.
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic [63:0] beat_data;
  logic        beat_clock;

  oct_clock_gate u_beat_gate (
    .clock       (clock),
    .reset       (reset),
    .enable      (key_ready),
    .scan_en     (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= accept;
      beat_first <= start_brick;
    end
  end

  always_ff @(posedge beat_clock) begin
    beat_last <= key_last;
    beat_data <= key_data;
  end

  // BEAT INDEX
  logic [9:0] beat_count;
  logic [9:0] beat_index;
  logic       beat_store;

  assign beat_index = beat_first ? 10'd0 : beat_count;
  assign beat_store = beat_valid & ~beat_index[9];

  always_ff @(posedge clock) begin
    if (reset)
      beat_count <= '0;
    else if (beat_valid && !beat_index[9])
      beat_count <= beat_index + 10'd1;
  end

  // KEY CHECKS
  logic [3:0]  slot_valid;
  logic [14:0] slot_key [4];
  logic [14:0] previous_key;
  logic        previous_valid;
  logic        previous_known;
  logic        packing_error;
  logic        order_error;
  logic        length_error;
  logic        mode_error;
  logic        beat_error;
  logic        brick_error;
  logic [1:0]  brick_mode_held;
  logic [1:0]  beat_mode;
  logic [1:0]  next_tag;
  logic [1:0]  brick_tag_held;
  logic [1:0]  beat_tag;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_valid[i] = beat_data[16 * i + 15];
      slot_key[i] = beat_data[16 * i +: 15];
    end
  end

  assign previous_known = previous_valid & ~beat_first;
  assign packing_error = (slot_valid[1] & ~slot_valid[0]) | (slot_valid[2] & ~slot_valid[1]) | (slot_valid[3] & ~slot_valid[2]) | (~beat_last & ~(&slot_valid));
  assign order_error = (slot_valid[0] & previous_known & (slot_key[0] <= previous_key)) | (slot_valid[1] & (slot_key[1] <= slot_key[0])) | (slot_valid[2] & (slot_key[2] <= slot_key[1])) | (slot_valid[3] & (slot_key[3] <= slot_key[2]));
  assign length_error = beat_index[9];
  assign beat_mode = beat_first ? config_mode : brick_mode_held;
  assign mode_error = beat_first & (&config_mode);
  assign beat_error = packing_error | order_error | length_error | mode_error | (brick_error & ~beat_first);
  assign beat_tag = beat_first ? next_tag : brick_tag_held;

  always_ff @(posedge clock) begin
    if (reset) begin
      previous_valid <= 1'b0;
      brick_error <= 1'b0;
      brick_mode_held <= 2'd0;
      next_tag <= 2'd0;
      brick_tag_held <= 2'd0;
    end else if (beat_valid) begin
      previous_valid <= previous_known | slot_valid[0];
      brick_error <= beat_error;
      brick_mode_held <= beat_mode;
      brick_tag_held <= beat_tag;
      if (beat_first)
        next_tag <= next_tag + 2'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (beat_valid) begin
      if (slot_valid[3])
        previous_key <= slot_key[3];
      else if (slot_valid[2])
        previous_key <= slot_key[2];
      else if (slot_valid[1])
        previous_key <= slot_key[1];
      else if (slot_valid[0])
        previous_key <= slot_key[0];
    end
  end

  // WRITE STAGE PLACE
  // A beat past the 512th takes no ring word. It keeps a place only when it is its brick's last beat, so that
  // the descriptor completes behind every written word of the brick.
  logic       stage_valid;
  logic [9:0] stage_address;
  logic       stage_discard;
  logic       stage_place;
  logic [9:0] stage_address_now;
  logic       stage_discard_now;
  logic [9:0] ring_assign;

  assign stage_place = beat_valid ? (~beat_index[9] | beat_last) : stage_valid;
  assign stage_address_now = beat_valid ? ring_assign : stage_address;
  assign stage_discard_now = beat_valid ? beat_index[9] : stage_discard;

  // QUEUE ORDER
  logic [1:0]       entry_valid;
  logic [1:0][63:0] entry_word;
  logic [1:0][9:0]  entry_address;
  logic [1:0]       entry_last;
  logic [1:0]       entry_discard;

  logic        oldest_valid;
  logic [63:0] oldest_word;
  logic [9:0]  oldest_address;
  logic        oldest_last;
  logic        oldest_discard;
  logic        second_valid;
  logic [63:0] second_word;
  logic [9:0]  second_address;
  logic        second_last;
  logic        second_discard;

  assign oldest_valid = entry_valid[0] | stage_place;
  assign oldest_word = entry_valid[0] ? entry_word[0] : beat_data;
  assign oldest_address = entry_valid[0] ? entry_address[0] : stage_address_now;
  assign oldest_last = entry_valid[0] ? entry_last[0] : beat_last;
  assign oldest_discard = entry_valid[0] ? entry_discard[0] : stage_discard_now;

  assign second_valid = entry_valid[1] | (entry_valid[0] & stage_place);
  assign second_word = entry_valid[1] ? entry_word[1] : beat_data;
  assign second_address = entry_valid[1] ? entry_address[1] : stage_address_now;
  assign second_last = entry_valid[1] ? entry_last[1] : beat_last;
  assign second_discard = entry_valid[1] ? entry_discard[1] : stage_discard_now;

  // READ ADDRESS
  // The second word of a pair is one row further on when it wraps into a lower buffer.
  logic [9:0] descriptor_base [4];
  logic [9:0] read_ring;
  logic [1:0] read_low;
  logic [3:0] read_uses;
  logic [7:0] read_row [4];

  assign read_ring = descriptor_base[buffer_slot] + {1'b0, buffer_address};
  assign read_low = descriptor_base[buffer_slot][1:0] + buffer_address[1:0];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_uses[m] = buffer_read & ((read_low == m[1:0]) | (buffer_pair & (read_low + 2'd1 == m[1:0])));
      read_row[m] = read_ring[9:2] + {7'd0, m[1:0] < read_ring[1:0]};
    end
  end

  // WRITE ARBITRATION
  // Reads always win. A place is written only with every older place, into a buffer that no read uses.
  logic       write_first;
  logic       write_second;
  logic       first_stores;
  logic       second_stores;
  logic [1:0] first_descriptor;
  logic [1:0] second_descriptor;
  logic [1:0] write_descriptor;

  assign write_first = oldest_valid & (oldest_discard | ~read_uses[oldest_address[1:0]]);
  assign write_second = write_first & second_valid & (second_discard | ~read_uses[second_address[1:0]]);
  assign first_stores = write_first & ~oldest_discard;
  assign second_stores = write_second & ~second_discard;
  assign first_descriptor = write_descriptor;
  assign second_descriptor = write_descriptor + {1'b0, oldest_last};

  // QUEUE MOVES
  // A loading stage moves its unwritten beat into the entries, which have room because key_ready was high.
  logic [1:0]  places_left;
  logic [1:0]  entry_valid_next;
  logic [1:0]  entry_load;
  logic        entry_from_stage;
  logic        stage_valid_next;

  assign places_left = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]} + {1'b0, stage_place} - {1'b0, write_first} - {1'b0, write_second};

  always_comb begin
    entry_load = 2'b00;
    entry_from_stage = 1'b0;
    if (key_ready) begin
      entry_valid_next[0] = places_left != 2'd0;
      entry_valid_next[1] = places_left == 2'd2;
      stage_valid_next = 1'b0;
    end else begin
      entry_valid_next[0] = entry_valid[1] ? ~write_second : (entry_valid[0] & ~write_first);
      entry_valid_next[1] = entry_valid[1] & ~write_first;
      stage_valid_next = stage_place & ~((~entry_valid[0] & write_first) | (~entry_valid[1] & write_second));
    end

    // Entry refill
    if (write_first) begin
      entry_load[0] = entry_valid_next[0];
      entry_from_stage = ~(entry_valid[1] & ~write_second);
    end else if (!entry_valid[0]) begin
      entry_load[0] = entry_valid_next[0];
      entry_from_stage = 1'b1;
    end
    if (write_first || !entry_valid[1]) begin
      entry_load[1] = entry_valid_next[1];
    end
  end

  logic [1:0] entry_clock;

  for (genvar e = 0; e < 2; e++) begin : g_entry_gate
    oct_clock_gate u_entry_gate (
      .clock       (clock),
      .reset       (reset),
      .enable      (entry_load[e]),
      .scan_en     (scan_en),
      .gated_clock (entry_clock[e])
    );
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      entry_valid <= 2'b00;
      stage_valid <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      stage_valid <= stage_valid_next;
    end
  end

  // Held stage fields
  always_ff @(posedge clock) begin
    if (reset) begin
      stage_address <= '0;
      stage_discard <= 1'b0;
    end else if (beat_valid) begin
      stage_address <= ring_assign;
      stage_discard <= beat_index[9];
    end
  end

  always_ff @(posedge entry_clock[0]) begin
    if (reset) begin
      entry_address[0] <= '0;
      entry_last[0] <= 1'b0;
      entry_discard[0] <= 1'b0;
    end else if (entry_from_stage) begin
      entry_address[0] <= stage_address_now;
      entry_last[0] <= beat_last;
      entry_discard[0] <= stage_discard_now;
    end else begin
      entry_address[0] <= entry_address[1];
      entry_last[0] <= entry_last[1];
      entry_discard[0] <= entry_discard[1];
    end
  end

  always_ff @(posedge entry_clock[0]) begin
    entry_word[0] <= entry_from_stage ? beat_data : entry_word[1];
  end

  always_ff @(posedge entry_clock[1]) begin
    if (reset) begin
      entry_address[1] <= '0;
      entry_last[1] <= 1'b0;
      entry_discard[1] <= 1'b0;
    end else begin
      entry_address[1] <= stage_address_now;
      entry_last[1] <= beat_last;
      entry_discard[1] <= stage_discard_now;
    end
  end

  always_ff @(posedge entry_clock[1]) begin
    entry_word[1] <= beat_data;
  end

  // DESCRIPTORS
  // Every accepted brick takes the next descriptor, so the descriptor index is the brick's tag.
  logic [9:0] descriptor_count [4];
  logic [1:0] descriptor_mode [4];
  logic [1:0] descriptor_added [4];
  logic [3:0] descriptor_release;
  logic [2:0] descriptors_used;
  logic [1:0] offer_index;
  logic       hand_off;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      descriptor_added[d] = {1'b0, first_stores & (first_descriptor == d[1:0])} + {1'b0, second_stores & (second_descriptor == d[1:0])};
      descriptor_finishing[d] = (write_first & oldest_last & (first_descriptor == d[1:0])) | (write_second & second_last & (second_descriptor == d[1:0]));
      descriptor_release[d] = buffer_release & (buffer_release_slot == d[1:0]);
      descriptor_count_next[10 * d +: 10] = descriptor_count[d] + {8'd0, descriptor_added[d]};
    end
  end

  // The offer needs the mode in the cycle of the first write, which may be the first beat's own check.
  assign brick_valid = (descriptor_count[offer_index] != 10'd0) | (descriptor_added[offer_index] != 2'd0);
  assign brick_slot = offer_index;
  assign brick_tag = offer_index;
  assign brick_mode = (beat_valid & beat_first & (beat_tag == offer_index)) ? beat_mode : descriptor_mode[offer_index];
  assign hand_off = brick_valid & brick_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int d = 0; d < 4; d++) begin
        descriptor_base[d] <= '0;
        descriptor_count[d] <= '0;
        descriptor_mode[d] <= 2'd0;
      end
      descriptor_complete <= 4'b0000;
      descriptor_bad <= 4'b0000;
      write_descriptor <= 2'd0;
      offer_index <= 2'd0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (beat_valid && beat_first && beat_tag == d[1:0]) begin
          descriptor_base[d] <= ring_assign;
          descriptor_mode[d] <= beat_mode;
        end
        if (beat_valid && beat_last && beat_tag == d[1:0])
          descriptor_bad[d] <= beat_error;
        if (descriptor_release[d]) begin
          descriptor_count[d] <= '0;
          descriptor_complete[d] <= 1'b0;
        end else begin
          descriptor_count[d] <= descriptor_count_next[10 * d +: 10];
          if (descriptor_finishing[d])
            descriptor_complete[d] <= 1'b1;
        end
      end
      write_descriptor <= write_descriptor + {1'b0, write_first & oldest_last} + {1'b0, write_second & second_last};
      if (hand_off)
        offer_index <= offer_index + 2'd1;
    end
  end

  // RING SPACE
  // A word is freed as the builder reads it, and the release frees the unread rest of a dropped brick.
  logic [9:0] ring_free;
  logic       ring_full;
  logic       ring_closed;
  logic [9:0] ring_free_next;
  logic [9:0] ring_assign_next;
  logic [9:0] ring_space;
  logic       space_one;
  logic       space_two;
  logic       space_three;
  logic [2:0] descriptors_kept;

  always_comb begin
    if (buffer_release)
      ring_free_next = descriptor_base[buffer_release_slot] + descriptor_count[buffer_release_slot];
    else if (buffer_read)
      ring_free_next = read_ring + {8'd0, buffer_pair, ~buffer_pair};
    else
      ring_free_next = ring_free;
  end

  // The port's room counts the words freed in this cycle, so a full ring opens in the cycle after a read.
  assign ring_assign_next = ring_assign + {9'd0, beat_store};
  assign ring_space = ring_free_next - ring_assign;
  assign ring_closed = ring_full & (ring_free_next == ring_free);
  assign space_one = ~ring_closed;
  assign space_two = ~ring_closed & (ring_space != 10'd1);
  assign space_three = ~ring_closed & (ring_space != 10'd1) & (ring_space != 10'd2);
  assign descriptors_kept = descriptors_used - {2'd0, buffer_release};

  always_ff @(posedge clock) begin
    if (reset) begin
      ring_assign <= '0;
      ring_free <= '0;
      ring_full <= 1'b0;
      descriptors_used <= 3'd0;
    end else begin
      ring_assign <= ring_assign_next;
      ring_free <= ring_free_next;
      if (beat_store)
        ring_full <= ring_assign_next == ring_free_next;
      else if (buffer_release || buffer_read)
        ring_full <= 1'b0;
      descriptors_used <= descriptors_kept + {2'd0, start_brick};
    end
  end

  // KEY READY
  // Both outcomes of this cycle's transfer are decided ahead, and the transfer selects. Every accepted beat counts
  // as one word and one place until its check.
  logic ready_idle;
  logic ready_accept;
  logic room_idle;
  logic room_accept;
  logic config_open;

  assign config_open = config_valid & config_enable;
  assign room_idle = (places_left != 2'd3) & (beat_store ? space_two : space_one);
  assign room_accept = (places_left[1] == 1'b0) & (beat_store ? space_three : space_two);
  assign ready_idle = room_idle & (~at_boundary | (config_open & (descriptors_kept != 3'd4)));
  assign ready_accept = room_accept & (~key_last | (config_open & (descriptors_kept + {2'd0, at_boundary} != 3'd4)));

  always_ff @(posedge clock) begin
    if (reset) begin
      key_ready <= 1'b0;
      at_boundary <= 1'b1;
    end else begin
      key_ready <= accept ? ready_accept : ready_idle;
      at_boundary <= at_boundary_next;
    end
  end

  // BUFFER MACROS
  // A write leaves a macro's read output as it is, so the word that the builder has not yet taken stays there
  // while other words are written into its buffer.
  logic [3:0]  buffer_write;
  logic [3:0]  buffer_enable;
  logic [3:0]  first_targets;
  logic [7:0]  buffer_row [4];
  logic [63:0] buffer_write_data [4];
  logic [63:0] buffer_out [4];
  logic [3:0]  read_pick;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      first_targets[m] = oldest_address[1:0] == m[1:0];
      buffer_write[m] = (first_stores & first_targets[m]) | (second_stores & (second_address[1:0] == m[1:0]));
      buffer_enable[m] = buffer_write[m] | read_uses[m];
      buffer_row[m] = read_uses[m] ? read_row[m] : (first_targets[m] ? oldest_address[9:2] : second_address[9:2]);
      buffer_write_data[m] = first_targets[m] ? oldest_word : second_word;
    end
  end

  // The builder's pass starts at the buffer outputs, so the word select is one-hot to keep it two gates deep.
  always_ff @(posedge clock) begin
    if (reset)
      read_pick <= 4'b0000;
    else if (buffer_read)
      read_pick <= 4'b0001 << read_low;
  end

  always_comb begin
    buffer_data = '0;
    buffer_data_next = '0;
    for (int m = 0; m < 4; m++) begin
      buffer_data = buffer_data | (buffer_out[m] & {64{read_pick[m]}});
      buffer_data_next = buffer_data_next | (buffer_out[(m + 1) % 4] & {64{read_pick[m]}});
    end
  end

  oct_sram_256x64 u_buffer_0 (
    .clock        (clock),
    .reset        (reset),
    .scan_en      (scan_en),
    .enable       (buffer_enable[0]),
    .write_enable (buffer_write[0]),
    .address      (buffer_row[0]),
    .write_data   (buffer_write_data[0]),
    .read_data    (buffer_out[0])
  );

  oct_sram_256x64 u_buffer_1 (
    .clock        (clock),
    .reset        (reset),
    .scan_en      (scan_en),
    .enable       (buffer_enable[1]),
    .write_enable (buffer_write[1]),
    .address      (buffer_row[1]),
    .write_data   (buffer_write_data[1]),
    .read_data    (buffer_out[1])
  );

  oct_sram_256x64 u_buffer_2 (
    .clock        (clock),
    .reset        (reset),
    .scan_en      (scan_en),
    .enable       (buffer_enable[2]),
    .write_enable (buffer_write[2]),
    .address      (buffer_row[2]),
    .write_data   (buffer_write_data[2]),
    .read_data    (buffer_out[2])
  );

  oct_sram_256x64 u_buffer_3 (
    .clock        (clock),
    .reset        (reset),
    .scan_en      (scan_en),
    .enable       (buffer_enable[3]),
    .write_enable (buffer_write[3]),
    .address      (buffer_row[3]),
    .write_data   (buffer_write_data[3]),
    .read_data    (buffer_out[3])
  );

  // RING ASSERTIONS
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(buffer_read && {1'b0, buffer_address} + {9'd0, buffer_pair} >= descriptor_count[buffer_slot])) else $error("builder read a key word that is not written");
      assert (!(key_ready && entry_valid[1] && stage_place)) else $error("write stage loads with three places queued");
      assert (!(beat_valid && !entry_valid[0] && beat_tag != write_descriptor)) else $error("write queue descriptor differs from the beat's tag");
      assert ((buffer_write & read_uses) == 4'b0000) else $error("key buffer read and written in one cycle");
      assert (!(beat_store && ring_full)) else $error("key ring word assigned while the ring is full");
      assert (!(buffer_read && read_ring != ring_free)) else $error("builder read a ring word other than the oldest one not freed");
      assert (!(buffer_release && !descriptor_complete[buffer_release_slot])) else $error("brick released before its last beat left the write queue");
    end
  end

endmodule

// Key stream ingest, brick checks and the two-brick key buffer.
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
  output logic        brick_slot,
  output logic [1:0]  brick_mode,
  output logic [1:0]  brick_tag,

  // SLOT PROGRESS
  output logic [19:0] slot_stored,
  output logic [1:0]  slot_complete,
  output logic [1:0]  slot_bad,
  output logic [1:0]  slot_writing,
  output logic [1:0]  slot_finishing,

  // BUFFER READ PORT
  input  logic        buffer_read,
  input  logic        buffer_pair,
  input  logic        buffer_slot,
  input  logic [8:0]  buffer_address,
  output logic [63:0] buffer_data,
  output logic [63:0] buffer_data_next,
  output logic        buffer_refused,
  input  logic        buffer_release,
  input  logic        buffer_release_slot
);

  // PORT ACCEPTANCE
  logic       accept;
  logic       at_boundary;
  logic       at_boundary_next;
  logic       fill_slot;
  logic       fill_slot_next;
  logic [1:0] slot_busy;
  logic [1:0] slot_busy_next;
  logic       start_brick;
  logic       end_brick;

  assign accept = key_valid & key_ready;
  assign start_brick = accept & at_boundary;
  assign end_brick = accept & key_last;
  assign at_boundary_next = accept ? key_last : at_boundary;
  assign fill_slot_next = fill_slot ^ end_brick;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_busy_next[s] = slot_busy[s];
      if (start_brick && fill_slot == s[0])
        slot_busy_next[s] = 1'b1;
      if (buffer_release && buffer_release_slot == s[0])
        slot_busy_next[s] = 1'b0;
    end
  end

  // key_ready is registered, so it is decided from this cycle's transfer: it drops after a brick's last beat
  // when the next slot is still busy or the configuration holds new bricks back.
  always_ff @(posedge clock) begin
    if (reset) begin
      key_ready <= 1'b0;
      at_boundary <= 1'b1;
      fill_slot <= 1'b0;
      slot_busy <= 2'b00;
    end else begin
      key_ready <= ~at_boundary_next | (~slot_busy_next[fill_slot_next] & config_valid & config_enable);
      at_boundary <= at_boundary_next;
      fill_slot <= fill_slot_next;
      slot_busy <= slot_busy_next;
    end
  end

  // PIN REGISTERS
  logic        beat_valid;
  logic        beat_first;
  logic        beat_slot;
  logic        beat_last;
  logic [63:0] beat_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_slot <= 1'b0;
    end else begin
      beat_valid <= accept;
      beat_first <= start_brick;
      beat_slot <= fill_slot;
    end
  end

  always_ff @(posedge clock) begin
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

  // BRICK DESCRIPTORS
  // A brick is offered to the builder in the cycle its first word is written. The builder then follows the
  // slot's word count and the words written in this cycle, so the build runs one word behind the key port.
  logic [1:0] slot_open;
  logic [1:0] slot_first;
  logic [1:0] slot_mode [2];
  logic [1:0] slot_tag [2];
  logic       hand_slot;
  logic       hand_off;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_first[s] = beat_valid & beat_first & (beat_slot == s[0]);
      slot_writing[s] = beat_store & (beat_slot == s[0]);
      slot_finishing[s] = beat_valid & beat_last & (beat_slot == s[0]);
    end
  end

  assign brick_valid = slot_open[hand_slot] | slot_first[hand_slot];
  assign brick_slot = hand_slot;
  assign brick_mode = slot_open[hand_slot] ? slot_mode[hand_slot] : beat_mode;
  assign brick_tag = slot_open[hand_slot] ? slot_tag[hand_slot] : beat_tag;
  assign hand_off = brick_valid & brick_ready;

  // The builder's release empties the slot's progress, so a new brick starts from zero words.
  always_ff @(posedge clock) begin
    if (reset) begin
      slot_open <= 2'b00;
      slot_stored <= '0;
      slot_complete <= 2'b00;
      slot_bad <= 2'b00;
      hand_slot <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        slot_open[s] <= (slot_open[s] | slot_first[s]) & ~(hand_off & (hand_slot == s[0]));
        if (buffer_release && buffer_release_slot == s[0]) begin
          slot_stored[10 * s +: 10] <= '0;
          slot_complete[s] <= 1'b0;
        end else begin
          if (slot_writing[s])
            slot_stored[10 * s +: 10] <= beat_index + 10'd1;
          if (slot_finishing[s])
            slot_complete[s] <= 1'b1;
        end
        if (slot_finishing[s])
          slot_bad[s] <= beat_error;
      end
      if (hand_off)
        hand_slot <= ~hand_slot;
    end
  end

  always_ff @(posedge clock) begin
    for (int s = 0; s < 2; s++) begin
      if (slot_first[s]) begin
        slot_mode[s] <= beat_mode;
        slot_tag[s] <= beat_tag;
      end
    end
  end

  // BUFFER MACROS
  // Slot s keeps its even words in buffer 2s and its odd words in buffer 2s+1, so the builder reading one word
  // behind the port never meets a write. When it falls an even distance behind, the write wins that macro and the
  // read is refused for one cycle, which makes the distance odd again. A pair read takes the word at the address
  // from one macro and the word after it from the other.
  logic [3:0]  buffer_write;
  logic [3:0]  buffer_enable;
  logic [3:0]  buffer_reading;
  logic [7:0]  buffer_word [4];
  logic [7:0]  read_word [2];
  logic [63:0] buffer_out [4];
  logic [1:0]  read_select;

  // The odd word at address a and the even word after it share a[8:1] and a[8:1] + 1.
  assign read_word[0] = buffer_address[8:1] + {7'd0, buffer_address[0]};
  assign read_word[1] = buffer_address[8:1];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      buffer_write[m] = beat_store & (beat_slot == m[1]) & (beat_index[0] == m[0]);
      buffer_reading[m] = buffer_read & (buffer_slot == m[1]) & (buffer_pair | (buffer_address[0] == m[0]));
      buffer_enable[m] = buffer_write[m] | buffer_reading[m];
      buffer_word[m] = buffer_write[m] ? beat_index[8:1] : read_word[m % 2];
    end
  end

  assign buffer_refused = |(buffer_reading & buffer_write);

  always_ff @(posedge clock) begin
    if (reset)
      read_select <= 2'd0;
    else if (buffer_read && !buffer_refused)
      read_select <= {buffer_slot, buffer_address[0]};
  end

  assign buffer_data = buffer_out[read_select];
  assign buffer_data_next = buffer_out[read_select ^ 2'd1];

  oct_sram_256x64 u_buffer_0 (
    .clock        (clock),
    .reset        (reset),
    .scan_en      (scan_en),
    .enable       (buffer_enable[0]),
    .write_enable (buffer_write[0]),
    .address      (buffer_word[0]),
    .write_data   (beat_data),
    .read_data    (buffer_out[0])
  );

  oct_sram_256x64 u_buffer_1 (
    .clock        (clock),
    .reset        (reset),
    .scan_en      (scan_en),
    .enable       (buffer_enable[1]),
    .write_enable (buffer_write[1]),
    .address      (buffer_word[1]),
    .write_data   (beat_data),
    .read_data    (buffer_out[1])
  );

  oct_sram_256x64 u_buffer_2 (
    .clock        (clock),
    .reset        (reset),
    .scan_en      (scan_en),
    .enable       (buffer_enable[2]),
    .write_enable (buffer_write[2]),
    .address      (buffer_word[2]),
    .write_data   (beat_data),
    .read_data    (buffer_out[2])
  );

  oct_sram_256x64 u_buffer_3 (
    .clock        (clock),
    .reset        (reset),
    .scan_en      (scan_en),
    .enable       (buffer_enable[3]),
    .write_enable (buffer_write[3]),
    .address      (buffer_word[3]),
    .write_data   (beat_data),
    .read_data    (buffer_out[3])
  );

endmodule

// Occupancy builder: key words to masked bank writes, group and coarse occupancy flops.
module oct_builder (
  input  logic          clock,
  input  logic          reset,

  // BRICK HANDOFF
  input  logic          brick_valid,
  output logic          brick_ready,
  input  logic [1:0]    brick_slot,
  input  logic [1:0]    brick_mode,
  input  logic [1:0]    brick_tag,

  // DESCRIPTOR PROGRESS
  input  logic [39:0]   descriptor_count_next,
  input  logic [3:0]    descriptor_complete,
  input  logic [3:0]    descriptor_finishing,
  input  logic [3:0]    descriptor_bad,

  // KEY BUFFER READ PORT
  output logic          buffer_read,
  output logic          buffer_pair,
  output logic [1:0]    buffer_slot,
  output logic [8:0]    buffer_address,
  input  logic [63:0]   buffer_data,
  input  logic [63:0]   buffer_data_next,
  output logic          buffer_release,
  output logic [1:0]    buffer_release_slot,

  // BANK WRITE PORTS
  output logic [7:0]    bank_write_enable,
  output logic [55:0]   bank_write_address,
  output logic [511:0]  bank_write_data,
  output logic [511:0]  bank_write_mask,

  // OCCUPANCY
  output logic [1023:0] group_occupied,
  output logic [127:0]  coarse_occupied,
  input  logic          window_slot,
  output logic [511:0]  window_occupied,

  // BUILT BRICK HANDOFF
  output logic          built_valid,
  input  logic          built_ready,
  output logic          built_slot,
  output logic [1:0]    built_mode,
  output logic [1:0]    built_tag,
  output logic          built_bad,
  output logic          built_token,
  output logic          built_store,

  // SMALL-BRICK STORE
  output logic          store_write,
  output logic [59:0]   store_write_key,
  output logic [3:0]    store_write_valid,
  input  logic          store_full,
  input  logic          store_release,

  // WALK PROGRESS
  input  logic          walk_read,
  input  logic          walk_read_slot,
  input  logic [8:0]    walk_read_window,
  input  logic          slot_release,
  input  logic          slot_release_slot
);

  // Window and coarse group coordinates are Morton coded, bit 3i = x[i], 3i+1 = y[i], 3i+2 = z[i].
  function automatic int morton_axis(input int code, input int axis, input int bits);
    morton_axis = 0;
    for (int i = 0; i < bits; i++)
      morton_axis = morton_axis | (((code >> (3 * i + axis)) & 1) << i);
  endfunction

  function automatic int morton_code(input int x, input int y, input int z, input int bits);
    morton_code = 0;
    for (int i = 0; i < bits; i++)
      morton_code = morton_code | (((x >> i) & 1) << (3 * i)) | (((y >> i) & 1) << (3 * i + 1)) | (((z >> i) & 1) << (3 * i + 2));
  endfunction

  // NEXT BRICK REGISTER
  logic       next_loaded;
  logic [1:0] next_slot;
  logic [1:0] next_mode;
  logic [1:0] next_tag;

  // READ SEQUENCER
  logic       can_issue;
  logic       read_active;
  logic [9:0] read_address;
  logic [9:0] read_following;
  logic [1:0] read_slot;
  logic [1:0] read_mode;
  logic [1:0] read_tag;
  logic [9:0] read_count;
  logic       read_complete;
  logic       read_complete_next;
  logic       read_bad;
  logic       read_available;
  logic       read_last;
  logic       pair_available;
  logic       pair_last;
  logic       read_drop;
  logic       start_valid;
  logic [1:0] start_slot;
  logic [1:0] start_mode;
  logic [1:0] start_tag;
  logic       start_last;
  logic       start_drop;
  logic       start_ready;
  logic       start_brick;

  // Commands issued in one cycle are answered by the key buffer in the next.
  logic       command_valid;
  logic       command_first;
  logic       command_last;
  logic       command_pair;
  logic       command_bad;
  logic [1:0] command_mode;
  logic [1:0] command_tag;

  assign brick_ready = ~next_loaded;

  // A brick goes straight to the sequencer when it is idle, else it waits in the next brick register.
  assign start_valid = next_loaded | brick_valid;
  assign start_slot = next_loaded ? next_slot : brick_slot;
  assign start_mode = next_loaded ? next_mode : brick_mode;
  assign start_tag = next_loaded ? next_tag : brick_tag;
  assign start_last = (descriptor_complete[start_slot] | descriptor_finishing[start_slot]) & (descriptor_count_next[10 * start_slot +: 10] == 10'd1);
  assign start_drop = descriptor_complete[start_slot] & descriptor_bad[start_slot];
  assign start_ready = ~read_active & start_valid;
  assign start_brick = can_issue & start_ready;

  // The brick may still be filling. A word can be read from the cycle after it is written, so the read is
  // issued from the word count after this cycle's writes. A brick found bad at its end sends only its closing
  // marker, and one found bad with its last read already issued is marked bad as the word arrives.
  assign read_count = descriptor_count_next[10 * read_slot +: 10];
  assign read_complete = descriptor_complete[read_slot];
  assign read_complete_next = read_complete | descriptor_finishing[read_slot];
  assign read_bad = descriptor_bad[read_slot];
  assign read_drop = read_active & read_complete & read_bad;
  assign read_available = read_active & ~read_drop & (read_address < read_count);
  assign read_last = read_complete_next & (read_following == read_count);

  // Two consecutive words always lie in two key buffers and reads are never refused, so a pair is read
  // whenever both words are written. A pair is the last read when its second word is the brick's last.
  assign pair_available = read_available & (read_following < read_count);
  assign pair_last = read_complete_next & (read_following + 10'd1 == read_count);

  always_ff @(posedge clock) begin
    if (reset)
      next_loaded <= 1'b0;
    else if (start_brick)
      next_loaded <= 1'b0;
    else if (brick_valid)
      next_loaded <= 1'b1;
  end

  always_ff @(posedge clock) begin
    if (brick_valid && brick_ready) begin
      next_slot <= brick_slot;
      next_mode <= brick_mode;
      next_tag <= brick_tag;
    end
  end

  // ISSUE CHOICE
  // The pass check arrives late from the buffer output, so the next sequencer state is chosen from registers and
  // word counts first, and the pass result only enables it. It gates only the sequencer and the command's valid
  // and release bits, and the command's address and flags load without it, because they are read only with a
  // valid command.
  logic       issue_command;
  logic       issue_read;
  logic       issue_release;
  logic       issue_start;
  logic       issue_active;
  logic [9:0] issue_address;
  logic [9:0] issue_following;

  always_comb begin
    issue_command = 1'b0;
    issue_read = 1'b0;
    issue_release = 1'b0;
    issue_start = 1'b0;
    issue_active = read_active;
    issue_address = read_address;
    issue_following = read_following;
    if (pair_available) begin
      issue_command = 1'b1;
      issue_read = 1'b1;
      issue_release = pair_last;
      issue_active = ~pair_last;
      issue_address = read_following + 10'd1;
      issue_following = read_following + 10'd2;
    end else if (read_available) begin
      issue_command = 1'b1;
      issue_read = 1'b1;
      issue_release = read_last;
      issue_active = ~read_last;
      issue_address = read_following;
      issue_following = read_following + 10'd1;
    end else if (read_drop) begin
      issue_command = 1'b1;
      issue_release = 1'b1;
      issue_active = 1'b0;
    end else if (start_ready) begin
      issue_command = 1'b1;
      issue_read = ~start_drop;
      issue_release = start_last | start_drop;
      issue_start = 1'b1;
      issue_active = ~(start_last | start_drop);
      issue_address = 10'd1;
      issue_following = 10'd2;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      command_valid <= 1'b0;
      buffer_read <= 1'b0;
      buffer_release <= 1'b0;
    end else begin
      command_valid <= can_issue & issue_command;
      buffer_read <= can_issue & issue_read;
      buffer_release <= can_issue & issue_release;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      read_active <= 1'b0;
      read_address <= '0;
      read_following <= 10'd1;
    end else if (can_issue) begin
      read_active <= issue_active;
      read_address <= issue_address;
      read_following <= issue_following;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      read_slot <= 2'd0;
      read_mode <= 2'd0;
      read_tag <= 2'd0;
    end else if (can_issue && issue_start) begin
      read_slot <= start_slot;
      read_mode <= start_mode;
      read_tag <= start_tag;
    end
  end

  // COMMAND ADDRESS AND FLAGS
  always_ff @(posedge clock) begin
    if (reset) begin
      command_first <= 1'b0;
      command_last <= 1'b0;
      command_pair <= 1'b0;
      command_bad <= 1'b0;
      command_mode <= 2'd0;
      command_tag <= 2'd0;
      buffer_pair <= 1'b0;
      buffer_slot <= 2'd0;
      buffer_address <= '0;
      buffer_release_slot <= 2'd0;
    end else begin
      if (read_available) begin
        command_first <= 1'b0;
        command_last <= pair_available ? pair_last : read_last;
        command_pair <= pair_available;
        command_bad <= 1'b0;
        command_mode <= read_mode;
        command_tag <= read_tag;
        buffer_pair <= pair_available;
        buffer_slot <= read_slot;
        buffer_address <= read_address[8:0];
        buffer_release_slot <= read_slot;
      end else if (read_drop) begin
        command_first <= 1'b0;
        command_last <= 1'b1;
        command_pair <= 1'b0;
        command_bad <= 1'b1;
        command_mode <= read_mode;
        command_tag <= read_tag;
        buffer_pair <= 1'b0;
        buffer_slot <= read_slot;
        buffer_release_slot <= read_slot;
      end else if (start_ready) begin
        command_first <= 1'b1;
        command_last <= start_last | start_drop;
        command_pair <= 1'b0;
        command_bad <= start_drop;
        command_mode <= start_mode;
        command_tag <= start_tag;
        buffer_pair <= 1'b0;
        buffer_slot <= start_slot;
        buffer_address <= '0;
        buffer_release_slot <= start_slot;
      end
    end
  end

  // KEY WORD SOURCE
  // The word read last sits at the buffer output until it is taken. A word that needs more than one pass moves
  // to the hold register, and no read is issued until its final pass, so the buffer output is never overwritten
  // before it is used.
  logic        fresh_valid;
  logic        fresh_data;
  logic        fresh_first;
  logic        fresh_last;
  logic        fresh_pair;
  logic        fresh_bad;
  logic [1:0]  fresh_mode;
  logic [1:0]  fresh_tag;
  logic        hold_valid;
  logic [14:0] hold_key [8];
  logic [7:0]  hold_pending;
  logic [7:0]  hold_first;
  logic        hold_last;
  logic        hold_bad;
  logic        hold_single;  // the held word is its brick's first and last
  logic [1:0]  hold_mode;
  logic [1:0]  hold_tag;

  logic [14:0] buffer_key [8];
  logic [7:0]  buffer_present;
  logic [7:0]  fresh_first_flag;
  logic [8:0]  last_group;
  logic        group_known;
  logic        group_known_here;
  logic [8:0]  fresh_last_group;

  logic        source_valid;
  logic [14:0] source_key [8];
  logic [7:0]  source_pending;
  logic [7:0]  source_first;
  logic        source_last;
  logic        source_bad;
  logic [1:0]  source_mode;
  logic [1:0]  source_tag;
  logic        take_fresh;

  // The last word of a bad brick is not written, so a one-word bad brick never takes a bank slot.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      buffer_key[k] = buffer_data[16 * k +: 15];
      buffer_present[k] = buffer_data[16 * k + 15] & fresh_data & ~fresh_bad;
      buffer_key[k + 4] = buffer_data_next[16 * k +: 15];
      buffer_present[k + 4] = buffer_data_next[16 * k + 15] & fresh_pair & fresh_data & ~fresh_bad;
    end
  end

  // FIRST KEY OF EACH GROUP
  // Keys ascend, so a group's keys are contiguous in the brick and its first write is the one holding the key
  // that follows a different group.
  assign group_known_here = group_known & ~fresh_first;

  always_comb begin
    fresh_first_flag[0] = ~group_known_here | (buffer_key[0][14:6] != last_group);
    for (int k = 1; k < 8; k++)
      fresh_first_flag[k] = buffer_key[k][14:6] != buffer_key[k - 1][14:6];
    fresh_last_group = last_group;
    for (int k = 0; k < 8; k++) begin
      if (buffer_present[k])
        fresh_last_group = buffer_key[k][14:6];
    end
  end

  assign take_fresh = fresh_valid & ~hold_valid;
  assign source_valid = hold_valid | fresh_valid;
  assign source_last = hold_valid ? hold_last : fresh_last;
  assign source_bad = hold_valid ? hold_bad : fresh_bad;
  assign source_mode = hold_valid ? hold_mode : fresh_mode;
  assign source_tag = hold_valid ? hold_tag : fresh_tag;
  assign source_pending = hold_valid ? hold_pending : (buffer_present & {8{fresh_valid}});
  assign source_first = hold_valid ? hold_first : fresh_first_flag;

  always_comb begin
    for (int k = 0; k < 8; k++)
      source_key[k] = hold_valid ? hold_key[k] : buffer_key[k];
  end

  // PASS SELECTION
  // Keys of one bank in one group merge into one write. A key whose bank already has an earlier key of another
  // group in this pass waits for the next pass.
  logic [7:0]  pass_conflict;
  logic        pass_claim;
  logic        pass_blocked;
  logic        pass_stall;
  logic [7:0]  pass_select;
  logic [7:0]  pass_write;
  logic [7:0]  pass_remaining;
  logic        pass_final;
  logic [7:0]  pass_enable;
  logic [5:0]  pass_address [8];
  logic [7:0]  pass_pick [8];
  logic [7:0]  pass_full;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pass_conflict[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        if (source_pending[j] && source_key[j][8:6] == source_key[k][8:6] && source_key[j][14:9] != source_key[k][14:9])
          pass_conflict[k] = 1'b1;
      end
    end
  end

  // BANK SLOT CLAIM
  // A brick takes a bank slot with its first write, so a brick that writes nothing (empty, or dropped before
  // its first word) never waits for one and leaves as a token. The slot's previous brick may still be walked.
  logic       bank_fill;
  logic       bank_owned;
  logic       bank_owned_slot;
  logic       bank_slot;
  logic       claim;
  logic       clear_pending;
  logic       clear_slot;

  assign bank_slot = bank_owned ? bank_owned_slot : bank_fill;

  // WALK POSITION
  // Every window of the slot's previous brick below the position has read the banks. A window reads no group
  // below its own code, so group g may be written once the position is above g. 512 means that no brick of the
  // slot is left to walk.
  logic [9:0] walk_position [2];
  logic [9:0] walk_limit;
  logic [7:0] pass_ahead;
  logic       pass_hazard;
  logic       pass_owner;
  logic       pass_closing;

  assign walk_limit = walk_position[bank_slot];

  // BUILT BRICK QUEUE STATE
  logic       waiting_valid;
  logic [7:0] waiting_brick;
  logic [7:0] new_brick;
  logic       built_pop;

  // GROUP REACH OF THE WALKED BRICK
  // The windows of a coarse group c read groups 2c to 2c+2 on each axis, so once the walker has taken a brick,
  // a group outside the box of its coarse groups is never read by it and may be written at once. A dropped
  // brick leaves stray group bits that only the next brick's clears remove, so its slot gets no box.
  logic [1:0] walk_taken;
  logic [7:0] reach_box [2][3];
  logic [3:0] taken_axis [3];
  logic [7:0] taken_box [3];
  logic [7:0] key_outside;
  logic       deferred_valid;
  logic       deferred_slot;
  logic [8:0] deferred_from;
  logic       release_clearing;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      taken_axis[a] = '0;
      for (int c = 0; c < 64; c++) begin
        automatic logic [5:0] coarse_code = 6'(c);
        if (coarse_occupied[64 * built_slot + c])
          taken_axis[a][{coarse_code[3 + a], coarse_code[a]}] = 1'b1;
      end
      for (int x = 0; x < 8; x++)
        taken_box[a][x] = (|(taken_axis[a] & ((4'd2 << (x / 2)) - 4'd1))) &
                          (|(taken_axis[a] & ~((4'd1 << (x <= 2 ? 0 : (x - 1) / 2)) - 4'd1)));
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      key_outside[k] = walk_taken[bank_slot] &
                       ~(reach_box[bank_slot][0][{source_key[k][12], source_key[k][9], source_key[k][6]}] &
                         reach_box[bank_slot][1][{source_key[k][13], source_key[k][10], source_key[k][7]}] &
                         reach_box[bank_slot][2][{source_key[k][14], source_key[k][11], source_key[k][8]}]);
      pass_ahead[k] = source_pending[k] & ~key_outside[k] &
                      (({1'b0, source_key[k][14:6]} >= walk_limit) | deferred_valid);
    end
  end

  // STORE DECISION
  // A good one-beat brick that has written no bank goes to the store when it is free or released at this edge.
  // The decision comes from registers alone, so it only masks the bank enables, the claim and the pass result.
  // Only the store write and the hand-off entry's store and token bits take slot 0's valid bit of the word,
  // because an empty brick in the store would never be released.
  logic source_single;
  logic store_path;
  logic store_take;
  logic write_hold;
  logic bank_final;

  assign source_single = hold_valid ? hold_single : fresh_first & fresh_last;
  assign store_path = source_valid & source_single & ~source_bad & ~bank_owned & (~store_full | store_release);
  assign store_take = store_path & source_pending[0];

  // A word waits as a refused pass while it would write a group that the walk still reads, while it would
  // finish a brick before the walk of the slot's previous brick has ended and its deferred clears are done, or
  // while two built bricks wait for the walker. Every pass waits in the cycle of a deferred clear.
  assign pass_claim = ~bank_owned & (|source_pending);
  assign pass_owner = bank_owned | pass_claim;
  assign pass_hazard = |pass_ahead;
  assign pass_closing = source_valid & source_last & ~source_bad & pass_owner & (~walk_limit[9] | deferred_valid);
  assign pass_blocked = source_valid & source_last & waiting_valid;
  assign release_clearing = deferred_valid & walk_position[deferred_slot][9];
  assign pass_stall = pass_hazard | pass_closing | pass_blocked | release_clearing;
  assign write_hold = pass_stall | store_path;
  assign claim = pass_claim & ~write_hold;

  // The stall gates only the bank enables and the pass result, so it stays off the key to write data path. A
  // store pass writes no bank and waits only for a free hand-off entry.
  assign pass_select = source_pending & ~pass_conflict;
  assign pass_write = pass_select & {8{~write_hold}};
  assign pass_remaining = source_pending & ~pass_write;
  assign bank_final = ~|(source_pending & pass_conflict) & ~pass_stall;
  assign pass_final = store_path ? ~pass_blocked : bank_final;
  assign can_issue = pass_final;

  // Keys ascend, so the highest group of the word is that of its last pending key. A later pass of the word
  // writes lower groups, so the brick's highest group only rises.
  logic [8:0]  pass_high;

  always_comb begin
    pass_high = '0;
    for (int k = 0; k < 8; k++) begin
      if (source_pending[k])
        pass_high = source_key[k][14:6];
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      pass_enable[b] = 1'b0;
      pass_address[b] = '0;
      pass_full[b] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        pass_pick[b][k] = pass_select[k] && source_key[k][8:6] == b[2:0];
        if (pass_pick[b][k]) begin
          pass_enable[b] = ~write_hold;
          pass_address[b] = pass_address[b] | source_key[k][14:9];
          pass_full[b] = pass_full[b] | source_first[k];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      fresh_valid <= 1'b0;
      fresh_data <= 1'b0;
      fresh_first <= 1'b0;
      fresh_last <= 1'b0;
      fresh_pair <= 1'b0;
      fresh_bad <= 1'b0;
      fresh_mode <= 2'd0;
      fresh_tag <= 2'd0;
      hold_valid <= 1'b0;
      hold_pending <= 8'd0;
      last_group <= '0;
      group_known <= 1'b0;
    end else begin
      if (command_valid) begin
        fresh_valid <= 1'b1;
        fresh_data <= buffer_read;
        fresh_first <= command_first;
        fresh_last <= command_last;
        fresh_pair <= command_pair;
        fresh_bad <= command_bad | (command_last & descriptor_bad[buffer_slot]);
        fresh_mode <= command_mode;
        fresh_tag <= command_tag;
      end else if (take_fresh) begin
        fresh_valid <= 1'b0;
      end
      hold_valid <= source_valid & ~pass_final;
      hold_pending <= pass_remaining;
      if (take_fresh) begin
        last_group <= fresh_last_group;
        group_known <= group_known_here | (|buffer_present);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (take_fresh) begin
      for (int k = 0; k < 8; k++)
        hold_key[k] <= buffer_key[k];
      hold_first <= fresh_first_flag;
      hold_last <= fresh_last;
      hold_bad <= fresh_bad;
      hold_mode <= fresh_mode;
      hold_tag <= fresh_tag;
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      hold_single <= 1'b0;
    else if (take_fresh)
      hold_single <= fresh_first & fresh_last;
  end

  // BANK WRITE REGISTERS
  // The registers hold each bank's picked keys and the keys' voxel bits, and the write word is decoded after
  // them, so the key to register path ends at the pick.
  logic [7:0]  write_enable;
  logic [5:0]  write_address [8];
  logic [7:0]  write_pick [8];
  logic [5:0]  write_voxel [8];
  logic [63:0] write_data [8];
  logic [7:0]  write_full;
  logic        write_slot;
  logic        built_set;
  logic        built_drop;

  assign built_set = source_valid & pass_final & source_last;
  assign built_drop = built_set & source_bad & bank_owned;

  // GROUP CLEAR RANGE
  // A slot's group bits are not cleared at the claim, because the walk of its previous brick still reads them.
  // Each pass clears the groups after the brick's highest one so far up to the word's highest group, and the
  // last pass clears up to group 511. A pass with keys outside the box clears only below the walk position.
  // The rest of its range holds no stray bit outside the box, and the part inside is cleared, from the lowest
  // group left, once the walk has released the slot and before the brick's last pass.
  logic       build_started;
  logic [8:0] build_high;
  logic       pass_clears;
  logic       pass_last_clear;
  logic       pass_crossing;
  logic [9:0] range_from;
  logic       clear_enable;
  logic       clear_inside;
  logic       clear_slot_range;
  logic [9:0] clear_from;
  logic [8:0] clear_to;

  // A store pass owns no slot, so the last clear is taken from the bank result and skips the store select.
  assign pass_last_clear = source_valid & source_last & bank_final & ~source_bad & (bank_owned | claim);
  assign pass_clears = (|pass_write) | pass_last_clear;
  assign range_from = build_started ? {1'b0, build_high} + 10'd1 : 10'd0;
  assign pass_crossing = ~pass_last_clear & ({1'b0, pass_high} >= walk_limit);

  always_ff @(posedge clock) begin
    if (reset) begin
      build_started <= 1'b0;
      build_high <= '0;
      clear_enable <= 1'b0;
      clear_inside <= 1'b0;
      clear_slot_range <= 1'b0;
      clear_from <= '0;
      clear_to <= '0;
      deferred_valid <= 1'b0;
      deferred_slot <= 1'b0;
      deferred_from <= '0;
    end else begin
      if (release_clearing) begin
        clear_enable <= 1'b1;
        clear_inside <= 1'b1;
        clear_slot_range <= deferred_slot;
        clear_from <= {1'b0, deferred_from};
        clear_to <= 9'd511;
        deferred_valid <= 1'b0;
      end else begin
        clear_enable <= pass_clears & ~(pass_crossing & (walk_limit <= range_from));
        clear_inside <= 1'b0;
        clear_slot_range <= bank_slot;
        clear_from <= range_from;
        clear_to <= pass_last_clear ? 9'd511 : pass_crossing ? walk_limit[8:0] - 9'd1 : pass_high;
        if (pass_clears && pass_crossing && !deferred_valid) begin
          deferred_valid <= 1'b1;
          deferred_slot <= bank_slot;
          deferred_from <= walk_limit > range_from ? walk_limit[8:0] : range_from[8:0];
        end
      end
      if (built_set)
        build_started <= 1'b0;
      else if (|pass_write)
        build_started <= 1'b1;
      if ((|pass_write) && (!build_started || pass_high > build_high))
        build_high <= pass_high;
    end
  end

  // WALK POSITIONS
  // A slot's position drops to 0 when a brick is finished in it, which waits for the position to reach 512.
  always_ff @(posedge clock) begin
    for (int s = 0; s < 2; s++) begin
      if (reset)
        walk_taken[s] <= 1'b0;
      else if ((pass_last_clear && bank_slot == s[0]) || (built_drop && bank_owned_slot == s[0]))
        walk_taken[s] <= 1'b0;
      else if (built_pop && !built_token && !built_store && built_slot == s[0])
        walk_taken[s] <= 1'b1;
      if (built_pop && !built_token && !built_store && built_slot == s[0])
        reach_box[s] <= taken_box;
    end
  end

  always_ff @(posedge clock) begin
    for (int s = 0; s < 2; s++) begin
      if (reset)
        walk_position[s] <= 10'd512;
      else if (pass_last_clear && bank_slot == s[0])
        walk_position[s] <= 10'd0;
      else if (slot_release && slot_release_slot == s[0])
        walk_position[s] <= 10'd512;
      else if (walk_read && walk_read_slot == s[0])
        walk_position[s] <= {1'b0, walk_read_window} + 10'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      bank_fill <= 1'b0;
      bank_owned <= 1'b0;
      bank_owned_slot <= 1'b0;
      clear_pending <= 1'b0;
      clear_slot <= 1'b0;
    end else begin
      // A brick found bad after its first write leaves as a token, so it hands its slot back to the next brick.
      if (built_drop)
        bank_fill <= bank_owned_slot;
      else if (claim)
        bank_fill <= ~bank_fill;
      if (claim)
        bank_owned_slot <= bank_fill;
      bank_owned <= (bank_owned | claim) & ~built_set;
      clear_pending <= claim;
      clear_slot <= bank_fill;
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      write_enable <= '0;
    else
      write_enable <= pass_enable;
  end

  always_ff @(posedge clock) begin
    for (int b = 0; b < 8; b++) begin
      write_address[b] <= pass_address[b];
      write_pick[b] <= pass_pick[b];
      write_voxel[b] <= source_key[b][5:0];
    end
    write_full <= pass_full;
    write_slot <= bank_slot;
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_data[b] = '0;
      for (int k = 0; k < 8; k++)
        if (write_pick[b][k])
          write_data[b] = write_data[b] | (64'd1 << write_voxel[k]);
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_write_enable[b] = write_enable[b];
      bank_write_address[7 * b +: 7] = {write_slot, write_address[b]};
      bank_write_data[64 * b +: 64] = write_data[b];
      bank_write_mask[64 * b +: 64] = write_full[b] ? {64{1'b1}} : write_data[b];
    end
  end

  // GROUP AND COARSE OCCUPANCY
  // Group flops are set in the cycle the bank is written. Bank b holds the groups of coordinate parity b, and
  // its address is the group coordinate halved. A coarse bit covers window codes 8c to 8c+7, so a group reaches
  // coarse coordinate m on an odd axis and m-1 and m on an even one.
  logic [511:0] group_set;
  logic [63:0]  coarse_set;
  logic [3:0]   reach_x [8];
  logic [3:0]   reach_y [8];
  logic [3:0]   reach_z [8];

  always_comb begin
    group_set = '0;
    for (int b = 0; b < 8; b++) begin
      group_set[{write_address[b], b[2:0]}] = write_enable[b];
      reach_x[b] = 4'd1 << {write_address[b][3], write_address[b][0]};
      reach_y[b] = 4'd1 << {write_address[b][4], write_address[b][1]};
      reach_z[b] = 4'd1 << {write_address[b][5], write_address[b][2]};
      if (!b[0])
        reach_x[b] = reach_x[b] | (reach_x[b] >> 1);
      if (!b[1])
        reach_y[b] = reach_y[b] | (reach_y[b] >> 1);
      if (!b[2])
        reach_z[b] = reach_z[b] | (reach_z[b] >> 1);
    end
  end

  for (genvar c = 0; c < 64; c++) begin : g_coarse
    localparam int CX = morton_axis(c, 0, 2);
    localparam int CY = morton_axis(c, 1, 2);
    localparam int CZ = morton_axis(c, 2, 2);

    logic [7:0] bank_hit;

    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign bank_hit[b] = write_enable[b] & reach_x[b][CX] & reach_y[b][CY] & reach_z[b][CZ];
    end

    assign coarse_set[c] = |bank_hit;
  end

  // The walker scans a brick in the cycle of its last bank writes, so it is given the coarse bits that this cycle
  // loads rather than the flops. A claimed slot's coarse bits are cleared at the edge of its first write, which
  // sets its bits on top, because the walker has copied those of the slot's previous brick by then. The bits of
  // a dropped brick stay until the slot is claimed again, because the walker takes that brick as a token.
  logic [127:0] coarse_flops;
  logic [127:0] coarse_kept;
  logic [127:0] coarse_next;
  logic [1:0]   slot_cleared;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_cleared[s] = clear_pending & (clear_slot == s[0]);
      coarse_kept[64 * s +: 64] = slot_cleared[s] ? 64'd0 : coarse_flops[64 * s +: 64];
      if (write_slot == s[0])
        coarse_next[64 * s +: 64] = coarse_kept[64 * s +: 64] | coarse_set;
      else
        coarse_next[64 * s +: 64] = coarse_kept[64 * s +: 64];
    end
  end

  assign coarse_occupied = coarse_next;

  logic [511:0] clear_mask;

  always_comb begin
    for (int g = 0; g < 512; g++) begin
      automatic logic [8:0] code = 9'(g);
      clear_mask[g] = clear_enable & (10'(g) >= clear_from) & (9'(g) <= clear_to) &
                      (~clear_inside | (reach_box[clear_slot_range][0][{code[6], code[3], code[0]}] &
                                        reach_box[clear_slot_range][1][{code[7], code[4], code[1]}] &
                                        reach_box[clear_slot_range][2][{code[8], code[5], code[2]}]));
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      group_occupied <= '0;
      coarse_flops <= '0;
    end else begin
      coarse_flops <= coarse_next;
      for (int s = 0; s < 2; s++)
        group_occupied[512 * s +: 512] <= group_occupied[512 * s +: 512] & ~(clear_mask & {512{clear_slot_range == s[0]}}) |
                                          (group_set & {512{write_slot == s[0]}});
    end
  end

  // WINDOW OCCUPANCY
  // Window w reads groups w to w+1 on each axis. Codes with a coordinate of 7 are left clear.
  logic [511:0] window_groups;

  assign window_groups = group_occupied[512 * window_slot +: 512];

  for (genvar w = 0; w < 512; w++) begin : g_window
    localparam int WX = morton_axis(w, 0, 3);
    localparam int WY = morton_axis(w, 1, 3);
    localparam int WZ = morton_axis(w, 2, 3);

    if (WX < 7 && WY < 7 && WZ < 7) begin : g_used
      logic [7:0] corner;

      for (genvar d = 0; d < 8; d++) begin : g_corner
        assign corner[d] = window_groups[morton_code(WX + d % 2, WY + d / 2 % 2, WZ + d / 4, 3)];
      end

      assign window_occupied[w] = |corner;
    end else begin : g_unused
      assign window_occupied[w] = 1'b0;
    end
  end

  // BUILT BRICK QUEUE
  // The brick is offered as its last bank writes are loaded into the write registers. The walker looks up its
  // first group a cycle after taking it, when the group flops hold every write. A second built brick waits
  // behind the first, so a brick finished during a long walk does not hold the builder.

  assign new_brick = {bank_slot, store_take, ~store_take & (~(bank_owned | claim) | source_bad), source_mode, source_tag, source_bad};
  assign built_pop = built_valid & built_ready;

  // STORE WRITE
  // A store pass takes every key of its word at once.
  assign store_write = store_take & ~pass_blocked;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      store_write_key[15 * k +: 15] = source_key[k];
      store_write_valid[k] = source_pending[k];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      built_valid <= 1'b0;
      waiting_valid <= 1'b0;
      {built_slot, built_store, built_token, built_mode, built_tag, built_bad} <= '0;
      waiting_brick <= '0;
    end else begin
      if (!built_valid || built_pop) begin
        built_valid <= waiting_valid | built_set;
        if (waiting_valid)
          {built_slot, built_store, built_token, built_mode, built_tag, built_bad} <= waiting_brick;
        else if (built_set)
          {built_slot, built_store, built_token, built_mode, built_tag, built_bad} <= new_brick;
      end
      if (built_set && built_valid && (waiting_valid || !built_pop)) begin
        waiting_valid <= 1'b1;
        waiting_brick <= new_brick;
      end else if (built_pop || !built_valid) begin
        waiting_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset)
      assert (!(built_set && waiting_valid && !built_pop)) else $error("builder finished a brick while two wait for the walker");
  end

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(store_write && (source_bad || !source_single || source_pending[3:0] == 4'd0))) else $error("bad, empty or long brick written into the store");
      assert (!(store_path && (|pass_enable || claim))) else $error("store pass enabled a bank write or claimed a slot");
    end
  end

endmodule

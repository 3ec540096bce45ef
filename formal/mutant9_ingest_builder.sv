// Key ingest and occupancy builder wired as in the top, with every other input left free.
module mutant9_ingest_builder (
  input  logic          clock,
  input  logic          reset,
`ifdef SCAN_EN_FREE
  input  logic          scan_en,
`endif

  // KEY STREAM
  input  logic          key_valid,
  output logic          key_ready,
  input  logic          key_last,
  input  logic [63:0]   key_data,

  // CONFIGURATION
  input  logic          config_valid,
  input  logic [1:0]    config_mode,
  input  logic          config_enable,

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

  // WALK PROGRESS
  input  logic          walk_read,
  input  logic          walk_read_slot,
  input  logic [8:0]    walk_read_window,
  input  logic          slot_release,
  input  logic          slot_release_slot,

  // WORDS WHERE THE BUILDER CAN TAKE THEM
  output logic [63:0]   buffer_one_used,
  output logic [47:0]   write_voxel_used,
  output logic [119:0]  hold_key_used,
  output logic [7:0]    hold_first_used,
  output logic [31:0]   buffer_word
);

  // Functional mode holds scan_en low
`ifndef SCAN_EN_FREE
  logic        scan_en;

  assign scan_en = 1'b0;
`endif

  logic        brick_valid;
  logic        brick_ready;
  logic        brick_slot;
  logic [1:0]  brick_mode;
  logic [1:0]  brick_tag;
  logic [19:0] slot_stored;
  logic [1:0]  slot_complete;
  logic [1:0]  slot_bad;
  logic [1:0]  slot_writing;
  logic [1:0]  slot_finishing;
  logic        buffer_read;
  logic        buffer_pair;
  logic        buffer_slot;
  logic [8:0]  buffer_address;
  logic [63:0] buffer_data;
  logic [63:0] buffer_data_next;
  logic        buffer_refused;
  logic        buffer_release;
  logic        buffer_release_slot;

  oct_ingest u_ingest (.*);

  oct_builder u_builder (.*);

  // STALE WORDS
  // These registers may hold a word that differs between the two designs after a core reset, because the
  // mutated buffer reads while the reset holds its clock gate open. Each is output only where the builder can
  // still take it. Sequencer states that no reset leads to (pair flags that disagree, a read without a
  // command) count as taking buffer 1's word, so that the comparison carries from one cycle to the next.
  logic buffer_one_read;

  assign buffer_one_read = (u_builder.fresh_data & ((u_ingest.read_select == 2'd1) | ((u_ingest.read_select == 2'd0) & u_builder.fresh_pair))) |
                           (u_builder.command_pair != u_builder.buffer_pair) | (u_builder.buffer_read & ~u_builder.command_valid);

`ifdef COMPARE_READ_PORT
  assign buffer_one_used = u_ingest.buffer_out[1];
`else
  assign buffer_one_used = buffer_one_read ? u_ingest.buffer_out[1] : 64'd0;
`endif

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic picked;
      picked = 1'b0;
      for (int b = 0; b < 8; b++)
        picked = picked | u_builder.write_pick[b][k];
      write_voxel_used[6 * k +: 6] = picked ? u_builder.write_voxel[k] : 6'd0;
      hold_key_used[15 * k +: 15] = u_builder.hold_pending[k] ? u_builder.hold_key[k] : 15'd0;
      hold_first_used[k] = u_builder.hold_pending[k] & u_builder.hold_first[k];
    end
  end

  // Buffer addresses, so that both designs are seen to address the shared words alike
  always_comb begin
    for (int m = 0; m < 4; m++)
      buffer_word[8 * m +: 8] = u_ingest.buffer_word[m];
  end

endmodule

// Rebun-OCT top: output-site generator for one lidar brick at a time.
module rebun_oct #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         key_valid,
  output logic         key_ready,
  input  logic         key_last,
  input  logic [63:0]  key_data,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [191:0] rec_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_si,
  output logic         ring_so,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;
  logic reset;
  logic ring_reset;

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

  // CONFIGURATION RING
  logic [1:0]  ring_config_mode;
  logic        ring_config_enable;
  logic [15:0] ring_status_bricks;
  logic [12:0] ring_status_errors;
  logic        config_valid;
  logic [1:0]  config_mode;
  logic        config_enable;
  logic [15:0] status_bricks;
  logic [12:0] status_errors;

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

  // INGEST
  logic        ingest_key_ready;
  logic        brick_valid;
  logic        brick_ready;
  logic [1:0]  brick_slot;
  logic [1:0]  brick_mode;
  logic [1:0]  brick_tag;
  logic [39:0] descriptor_count_next;
  logic [3:0]  descriptor_complete;
  logic [3:0]  descriptor_finishing;
  logic [3:0]  descriptor_bad;
  logic        buffer_read;
  logic        buffer_pair;
  logic [1:0]  buffer_slot;
  logic [8:0]  buffer_address;
  logic [63:0] buffer_data;
  logic [63:0] buffer_data_next;
  logic        buffer_release;
  logic [1:0]  buffer_release_slot;

  // Neither stream transfers while the core reset synchronizer holds the core in reset.
  assign key_ready = ingest_key_ready & core_reset_n;

  oct_ingest u_ingest (
    .clock               (core_clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .key_valid           (key_valid),
    .key_ready           (ingest_key_ready),
    .key_last            (key_last),
    .key_data            (key_data),
    .config_valid        (config_valid),
    .config_mode         (config_mode),
    .config_enable       (config_enable),
    .brick_valid         (brick_valid),
    .brick_ready         (brick_ready),
    .brick_slot          (brick_slot),
    .brick_mode          (brick_mode),
    .brick_tag           (brick_tag),
    .descriptor_count_next (descriptor_count_next),
    .descriptor_complete  (descriptor_complete),
    .descriptor_finishing (descriptor_finishing),
    .descriptor_bad       (descriptor_bad),
    .buffer_read         (buffer_read),
    .buffer_pair         (buffer_pair),
    .buffer_slot         (buffer_slot),
    .buffer_address      (buffer_address),
    .buffer_data         (buffer_data),
    .buffer_data_next    (buffer_data_next),
    .buffer_release      (buffer_release),
    .buffer_release_slot (buffer_release_slot)
  );

  // BUILDER
  logic [7:0]    bank_write_enable;
  logic [55:0]   bank_write_address;
  logic [511:0]  bank_write_data;
  logic [511:0]  bank_write_mask;
  logic [1023:0] group_occupied;
  logic [127:0]  coarse_occupied;
  logic          window_slot;
  logic [511:0]  window_occupied;
  logic          built_valid;
  logic          built_ready;
  logic          built_slot;
  logic [1:0]    built_mode;
  logic [1:0]    built_tag;
  logic          built_bad;
  logic          built_token;
  logic          built_store;
  logic          store_write;
  logic [59:0]   store_write_key;
  logic [3:0]    store_write_valid;
  logic          store_full;
  logic          store_release;
  logic          walk_read;
  logic          walk_read_slot;
  logic [8:0]    walk_read_window;
  logic          slot_release;
  logic          slot_release_slot;

  oct_builder u_builder (
    .clock               (core_clk),
    .reset               (reset),
    .brick_valid         (brick_valid),
    .brick_ready         (brick_ready),
    .brick_slot          (brick_slot),
    .brick_mode          (brick_mode),
    .brick_tag           (brick_tag),
    .descriptor_count_next (descriptor_count_next),
    .descriptor_complete  (descriptor_complete),
    .descriptor_finishing (descriptor_finishing),
    .descriptor_bad       (descriptor_bad),
    .buffer_read         (buffer_read),
    .buffer_pair         (buffer_pair),
    .buffer_slot         (buffer_slot),
    .buffer_address      (buffer_address),
    .buffer_data         (buffer_data),
    .buffer_data_next    (buffer_data_next),
    .buffer_release      (buffer_release),
    .buffer_release_slot (buffer_release_slot),
    .bank_write_enable   (bank_write_enable),
    .bank_write_address  (bank_write_address),
    .bank_write_data     (bank_write_data),
    .bank_write_mask     (bank_write_mask),
    .group_occupied      (group_occupied),
    .coarse_occupied     (coarse_occupied),
    .window_slot         (window_slot),
    .window_occupied     (window_occupied),
    .built_valid         (built_valid),
    .built_ready         (built_ready),
    .built_slot          (built_slot),
    .built_mode          (built_mode),
    .built_tag           (built_tag),
    .built_bad           (built_bad),
    .built_token         (built_token),
    .built_store         (built_store),
    .store_write         (store_write),
    .store_write_key     (store_write_key),
    .store_write_valid   (store_write_valid),
    .store_full          (store_full),
    .store_release       (store_release),
    .walk_read           (walk_read),
    .walk_read_slot      (walk_read_slot),
    .walk_read_window    (walk_read_window),
    .slot_release        (slot_release),
    .slot_release_slot   (slot_release_slot)
  );

  // SMALL-BRICK STORE
  logic [59:0] store_key;
  logic [3:0]  store_valid;
  logic [63:0] store_coarse;
  logic [63:0] fetch_select;
  logic [7:0]  store_byte;

  oct_store u_store (
    .clock         (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .store_write   (store_write),
    .write_key     (store_write_key),
    .write_valid   (store_write_valid),
    .store_release (store_release),
    .store_full    (store_full),
    .store_key     (store_key),
    .store_valid   (store_valid),
    .store_coarse  (store_coarse),
    .fetch_select  (fetch_select),
    .store_byte    (store_byte)
  );

  // OCCUPANCY BANKS
  logic [7:0]   bank_read_enable;
  logic [55:0]  bank_read_address;
  logic [511:0] bank_read_data;

  oct_sram_128x64 u_bank_0 (
    .clock         (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[6:0]),
    .read_data     (bank_read_data[63:0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[6:0]),
    .write_data    (bank_write_data[63:0]),
    .write_mask    (bank_write_mask[63:0])
  );

  oct_sram_128x64 u_bank_1 (
    .clock         (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[13:7]),
    .read_data     (bank_read_data[127:64]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[13:7]),
    .write_data    (bank_write_data[127:64]),
    .write_mask    (bank_write_mask[127:64])
  );

  oct_sram_128x64 u_bank_2 (
    .clock         (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[20:14]),
    .read_data     (bank_read_data[191:128]),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address[20:14]),
    .write_data    (bank_write_data[191:128]),
    .write_mask    (bank_write_mask[191:128])
  );

  oct_sram_128x64 u_bank_3 (
    .clock         (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[27:21]),
    .read_data     (bank_read_data[255:192]),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address[27:21]),
    .write_data    (bank_write_data[255:192]),
    .write_mask    (bank_write_mask[255:192])
  );

  oct_sram_128x64 u_bank_4 (
    .clock         (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[4]),
    .read_address  (bank_read_address[34:28]),
    .read_data     (bank_read_data[319:256]),
    .write_enable  (bank_write_enable[4]),
    .write_address (bank_write_address[34:28]),
    .write_data    (bank_write_data[319:256]),
    .write_mask    (bank_write_mask[319:256])
  );

  oct_sram_128x64 u_bank_5 (
    .clock         (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[5]),
    .read_address  (bank_read_address[41:35]),
    .read_data     (bank_read_data[383:320]),
    .write_enable  (bank_write_enable[5]),
    .write_address (bank_write_address[41:35]),
    .write_data    (bank_write_data[383:320]),
    .write_mask    (bank_write_mask[383:320])
  );

  oct_sram_128x64 u_bank_6 (
    .clock         (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[6]),
    .read_address  (bank_read_address[48:42]),
    .read_data     (bank_read_data[447:384]),
    .write_enable  (bank_write_enable[6]),
    .write_address (bank_write_address[48:42]),
    .write_data    (bank_write_data[447:384]),
    .write_mask    (bank_write_mask[447:384])
  );

  oct_sram_128x64 u_bank_7 (
    .clock         (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[7]),
    .read_address  (bank_read_address[55:49]),
    .read_data     (bank_read_data[511:448]),
    .write_enable  (bank_write_enable[7]),
    .write_address (bank_write_address[55:49]),
    .write_data    (bank_write_data[511:448]),
    .write_mask    (bank_write_mask[511:448])
  );

  // WALKER
  logic       pipe_advance;
  logic       issue_valid;
  logic       issue_window_valid;
  logic       issue_close;
  logic [8:0] issue_window;
  logic       issue_slot;
  logic       issue_store;
  logic [1:0] issue_mode;
  logic [1:0] issue_tag;
  logic       issue_bad;
  logic       issue_half;

  oct_walker #(
    .LANES (LANES)
  ) u_walker (
    .clock              (core_clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .built_valid        (built_valid),
    .built_ready        (built_ready),
    .built_slot         (built_slot),
    .built_mode         (built_mode),
    .built_tag          (built_tag),
    .built_bad          (built_bad),
    .built_token        (built_token),
    .built_store        (built_store),
    .store_coarse       (store_coarse),
    .fetch_select       (fetch_select),
    .store_byte         (store_byte),
    .coarse_occupied    (coarse_occupied),
    .window_slot        (window_slot),
    .window_occupied    (window_occupied),
    .pipe_advance       (pipe_advance),
    .issue_valid        (issue_valid),
    .issue_window_valid (issue_window_valid),
    .issue_close        (issue_close),
    .issue_window       (issue_window),
    .issue_slot         (issue_slot),
    .issue_store        (issue_store),
    .issue_mode         (issue_mode),
    .issue_tag          (issue_tag),
    .issue_bad          (issue_bad),
    .issue_half         (issue_half)
  );

  // WINDOW ASSEMBLY
  logic                window_valid;
  logic                window_has_window;
  logic                window_close;
  logic [8:0]          window_code;
  logic [1:0]          window_mode;
  logic [1:0]          window_tag;
  logic                window_bad;
  logic                window_half;
  logic [215:0]        window_block;
  logic                lane_enable;
  logic [LANES*64-1:0] lane_neighborhood;
  logic                window_idle;

  oct_window #(
    .LANES (LANES)
  ) u_window (
    .clock              (core_clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .pipe_advance       (pipe_advance),
    .issue_valid        (issue_valid),
    .issue_window_valid (issue_window_valid),
    .issue_close        (issue_close),
    .issue_window       (issue_window),
    .issue_slot         (issue_slot),
    .issue_store        (issue_store),
    .issue_mode         (issue_mode),
    .issue_tag          (issue_tag),
    .issue_bad          (issue_bad),
    .issue_half         (issue_half),
    .group_occupied     (group_occupied),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .walk_read          (walk_read),
    .walk_read_slot     (walk_read_slot),
    .walk_read_window   (walk_read_window),
    .slot_release       (slot_release),
    .slot_release_slot  (slot_release_slot),
    .store_key          (store_key),
    .store_valid        (store_valid),
    .store_release      (store_release),
    .window_valid       (window_valid),
    .window_has_window  (window_has_window),
    .window_close       (window_close),
    .window_code        (window_code),
    .window_mode        (window_mode),
    .window_tag         (window_tag),
    .window_bad         (window_bad),
    .window_half        (window_half),
    .window_block       (window_block),
    .lane_enable        (lane_enable),
    .lane_neighborhood  (lane_neighborhood),
    .idle               (window_idle)
  );

  // PARENT LANES
  logic [LANES*8-1:0]  lane_candidate_valid;
  logic [LANES*24-1:0] lane_candidate_rank;
  logic [LANES*4-1:0]  lane_candidate_count;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    oct_lane u_lane (
      .clock           (core_clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .advance         (pipe_advance),
      .lane_enable     (lane_enable),
      .mode            (window_mode),
      .neighborhood    (lane_neighborhood[64 * l +: 64]),
      .candidate_valid (lane_candidate_valid[8 * l +: 8]),
      .candidate_rank  (lane_candidate_rank[24 * l +: 24]),
      .candidate_count (lane_candidate_count[4 * l +: 4])
    );
  end

  // COMPACTOR
  logic [9:0]   free_space;
  logic [2:0]   record_count;
  logic [191:0] record_data;
  logic         entry_loaded;
  logic         entry_empty;
  logic         compactor_idle;

  oct_compactor #(
    .LANES (LANES)
  ) u_compactor (
    .clock                (core_clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .window_valid         (window_valid),
    .window_has_window    (window_has_window),
    .window_close         (window_close),
    .window_code          (window_code),
    .window_mode          (window_mode),
    .window_tag           (window_tag),
    .window_bad           (window_bad),
    .window_half          (window_half),
    .window_block         (window_block),
    .lane_candidate_valid (lane_candidate_valid),
    .lane_candidate_rank  (lane_candidate_rank),
    .lane_candidate_count (lane_candidate_count),
    .pipe_advance         (pipe_advance),
    .free_space           (free_space),
    .record_count         (record_count),
    .record_data          (record_data),
    .status_bricks        (status_bricks),
    .status_errors        (status_errors),
    .entry_loaded         (entry_loaded),
    .entry_empty          (entry_empty),
    .idle                 (compactor_idle)
  );

  // RECORD QUEUE
  logic outq_rec_valid;
  logic outq_idle;

  assign rec_valid = outq_rec_valid & core_reset_n;

  oct_outq u_outq (
    .clock        (core_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .record_count (record_count),
    .record_data  (record_data),
    .free_space   (free_space),
    .rec_valid    (outq_rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .idle         (outq_idle)
  );

  // SCAN
  // The chains are stitched in the layout, so the RTL leaves scan_in open and drives scan_out low.
  assign scan_out = '0;

  // LATENCY BOUND
  // A window issued into an empty back end with rec_ready high must show its first record at the pins by the
  // fourteenth cycle after issue. An occupied window can still yield no record, and then the bound belongs to a
  // later window, so the first queue entry after the issue disarms the check when it is empty. A drop of rec_ready
  // also disarms it, because the bound assumes no back-pressure.
  logic       latency_start;
  logic       latency_armed;
  logic       latency_entry_seen;
  logic       latency_empty_window;
  logic [3:0] latency_cycles;

  assign latency_start = issue_valid & pipe_advance & ~issue_half & window_idle & compactor_idle & outq_idle & rec_ready;
  assign latency_empty_window = ~latency_entry_seen & entry_loaded & entry_empty;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      latency_armed <= 1'b0;
      latency_entry_seen <= 1'b0;
      latency_cycles <= 4'd0;
    end else if (latency_armed) begin
      latency_armed <= ~rec_valid & rec_ready & ~latency_empty_window & (latency_cycles != 4'd14);
      latency_entry_seen <= latency_entry_seen | entry_loaded;
      latency_cycles <= latency_cycles + 4'd1;
    end else if (latency_start) begin
      latency_armed <= 1'b1;
      latency_entry_seen <= 1'b0;
      latency_cycles <= 4'd1;
    end
  end

  // BANK PORT ORDER
  // The builder writes a group only after the walk has read it, so no bank word is read and written at one edge.
  always_ff @(posedge core_clk) begin
    if (!reset) begin
      for (int b = 0; b < 8; b++)
        assert (!(bank_read_enable[b] && bank_write_enable[b] && bank_read_address[7 * b +: 7] == bank_write_address[7 * b +: 7])) else $error("bank %0d word read and written at one edge", b);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset)
      assert (!(latency_armed && latency_cycles == 4'd14 && !rec_valid && !latency_empty_window)) else $error("first record later than 14 cycles after an idle window issue");
  end

endmodule

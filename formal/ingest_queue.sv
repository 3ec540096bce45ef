module ingest_queue_check (
  input logic        clock,
  input logic        reset,
  input logic        key_valid,
  input logic        key_last,
  input logic [63:0] key_data,
  input logic        config_valid,
  input logic [1:0]  config_mode,
  input logic        config_enable,
  input logic        brick_ready,
  input logic        buffer_read,
  input logic        buffer_pair,
  input logic [1:0]  buffer_slot,
  input logic [8:0]  buffer_address,
  input logic        buffer_release,
  input logic [1:0]  buffer_release_slot
);

  // DESIGN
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

  // FIRST CYCLE IN RESET
  logic started = 1'b0;

  always @(posedge clock)
    if (reset)
      started <= 1'b1;

  always @*
    if (!started)
      assume (reset);

  // BUILDER READ RULES
  // The builder reads the oldest brick that it has not released, one word or a pair from the oldest word not
  // yet freed, and only words already written. It releases that brick once its last beat has left the queue,
  // either with the read of its last word or alone for a dropped brick, which jumps over the unread words.
  logic [1:0] oldest;

  always @(posedge clock) begin
    if (reset)
      oldest <= 2'd0;
    else if (buffer_release)
      oldest <= oldest + 2'd1;
  end

  always @* begin
    if (started && !reset) begin
      if (buffer_read) begin
        assume (buffer_slot == oldest);
        assume (dut.read_ring == dut.ring_free);
        assume ({1'b0, buffer_address} + {9'd0, buffer_pair} < dut.descriptor_count[buffer_slot]);
      end
      if (buffer_release) begin
        assume (buffer_release_slot == oldest);
        assume (descriptor_complete[buffer_release_slot]);
        if (buffer_read)
          assume ({1'b0, buffer_address} + {9'd0, buffer_pair} + 10'd1 == dut.descriptor_count[buffer_slot]);
      end
    end
  end

  // QUEUE BOUND
  // Entry 1 is read only while its valid bit is set, so a bit that never rises means that no value loaded into
  // it is ever used.
  logic [1:0] queued;

  assign queued = {1'b0, dut.entry_valid[0]} + {1'b0, dut.entry_valid[1]} + {1'b0, dut.stage_place};

  always @* begin
    if (started) begin
      assert (!dut.entry_valid[1]);
      assert (queued <= 2'd2);
    end
  end

  // A place still queued from the last cycle was held there by a read of its buffer, and that read has moved
  // on, so the oldest such place now lies two or three buffers past the oldest unread word. This step of the
  // argument is asserted as well, so that the proof can use it.
  logic       oldest_held;
  logic [1:0] oldest_distance;

  assign oldest_held = dut.entry_valid[0] | (dut.stage_valid & ~dut.beat_valid);
  assign oldest_distance = dut.oldest_address[1:0] - dut.ring_free[1:0];

  always @* begin
    if (started && !reset && oldest_held) begin
      assert (!dut.oldest_discard);
      assert (oldest_distance == 2'd2 || oldest_distance == 2'd3);
    end
  end

  // REACHED STATES
  // The proof holds only if the queue works at all, so the cover run must reach each of these.
  always @* begin
    if (started && !reset) begin
      cover (key_valid && key_ready);
      cover (dut.oldest_valid && !dut.write_first);
      cover (dut.entry_valid[0] && dut.stage_place);
      cover (dut.write_first && dut.write_second);
      cover (buffer_read && buffer_pair);
      cover (buffer_release && dut.descriptor_bad[buffer_release_slot]);
    end
  end

endmodule

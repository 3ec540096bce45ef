// Toggle handshakes carrying the configuration to the core and the status back to the ring.
module oct_config_cdc (
  // CORE SIDE
  input  logic        clock,
  input  logic        reset,
  output logic        config_valid,
  output logic [1:0]  config_mode,
  output logic        config_enable,
  input  logic [15:0] status_bricks,
  input  logic [12:0] status_errors,

  // RING SIDE
  input  logic        ring_clock,
  input  logic        ring_reset,
  input  logic [1:0]  ring_config_mode,
  input  logic        ring_config_enable,
  output logic [15:0] ring_status_bricks,
  output logic [12:0] ring_status_errors
);

  // RING SIDE CONFIGURATION SENDER
  logic       config_request;
  logic [2:0] config_word;
  logic       config_pending;
  logic       config_acknowledge;
  logic       config_acknowledge_seen;
  logic       config_pull;
  logic       config_pull_seen;
  logic       config_idle;
  logic       config_changed;
  logic       config_send;

  oct_sync u_config_acknowledge_sync (
    .clock    (ring_clock),
    .reset    (ring_reset),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_seen)
  );

  oct_sync u_config_pull_sync (
    .clock    (ring_clock),
    .reset    (ring_reset),
    .data_in  (config_pull),
    .data_out (config_pull_seen)
  );

  assign config_idle = config_acknowledge_seen == config_request;
  assign config_changed = config_word != {ring_config_enable, ring_config_mode};
  assign config_send = config_idle & (config_pending | config_pull_seen | config_changed);

  // The pending flag sends the reset configuration once after a ring reset.
  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      config_request <= 1'b0;
      config_word <= 3'b100;
      config_pending <= 1'b1;
    end else if (config_send) begin
      config_request <= ~config_request;
      config_word <= {ring_config_enable, ring_config_mode};
      config_pending <= 1'b0;
    end
  end

  // CORE SIDE CONFIGURATION RECEIVER
  logic config_request_seen;
  logic config_capture;

  // The request synchronizer runs through a core reset, and the acknowledge follows it while the core is in reset.
  // A request that was pending before the reset is then never taken for a new one, so the first word after the
  // reset is the one sent for the core's pull and never an older held word.
  oct_sync u_config_request_sync (
    .clock    (clock),
    .reset    (1'b0),
    .data_in  (config_request),
    .data_out (config_request_seen)
  );

  assign config_capture = config_request_seen != config_acknowledge;

  always_ff @(posedge clock) begin
    if (reset) begin
      config_acknowledge <= config_request_seen;
      config_valid <= 1'b0;
      config_pull <= 1'b1;
      config_mode <= 2'd0;
      config_enable <= 1'b0;
    end else if (config_capture) begin
      config_acknowledge <= ~config_acknowledge;
      config_valid <= 1'b1;
      config_pull <= 1'b0;
      config_mode <= config_word[1:0];
      config_enable <= config_word[2];
    end
  end

  // CORE SIDE STATUS SENDER
  logic        status_request;
  logic [28:0] status_word;
  logic        status_acknowledge;
  logic        status_acknowledge_seen;

  oct_sync u_status_acknowledge_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_seen)
  );

  // A new snapshot is taken each time the ring has acknowledged the previous one.
  always_ff @(posedge clock) begin
    if (reset) begin
      status_request <= 1'b0;
      status_word <= '0;
    end else if (status_acknowledge_seen == status_request) begin
      status_request <= ~status_request;
      status_word <= {status_errors, status_bricks};
    end
  end

  // RING SIDE STATUS RECEIVER
  logic status_request_seen;

  oct_sync u_status_request_sync (
    .clock    (ring_clock),
    .reset    (ring_reset),
    .data_in  (status_request),
    .data_out (status_request_seen)
  );

  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      status_acknowledge <= 1'b0;
      ring_status_bricks <= '0;
      ring_status_errors <= '0;
    end else if (status_request_seen != status_acknowledge) begin
      status_acknowledge <= ~status_acknowledge;
      ring_status_bricks <= status_word[15:0];
      ring_status_errors <= status_word[28:16];
    end
  end

endmodule

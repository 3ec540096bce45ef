`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_STEPS = 8192;
  localparam real PERIOD = 10.0;
  localparam int WALK_SPACING = 5;    // walking bits of neighbouring chains lie this far apart

  // TESTER SIDE
  logic clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire key_ready;
  wire rec_valid;
  wire [191:0] rec_data;
  wire ring_so;

  always #(PERIOD / 2.0) clock = ~clock;

  // Shift mode holds both resets inactive and runs both clocks from the tester.
  rebun_oct dut (
    .core_clk    (clock),
    .core_rst_n  (1'b1),
    .key_valid   (1'b0),
    .key_ready   (key_ready),
    .key_last    (1'b0),
    .key_data    (64'd0),
    .rec_valid   (rec_valid),
    .rec_ready   (1'b0),
    .rec_data    (rec_data),
    .ring_clk    (clock),
    .ring_rst_n  (1'b1),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .ring_si     (1'b0),
    .ring_so     (ring_so),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAIN TABLE
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  task automatic read_chains();
    string path;
    int file;
    int index;
    int chain_length;
    int chain_inverted;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL no +chains= table given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL cannot open %s", path);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      if ($fscanf(file, "%d %d %d", index, chain_length, chain_inverted) != 3 || index != k || chain_length < 1) begin
        $display("SCAN SHIFT FAIL line %0d of %s is not chain %0d", k + 1, path, k);
        $finish;
      end
      length[k] = chain_length;
      inverted[k] = chain_inverted[0];
      if (chain_length > longest)
        longest = chain_length;
    end
    $fclose(file);
  endtask

  // PATTERN
  // 0011 repeated while the chains fill, then a walking one and a walking zero, each at its
  // own place in every chain, so a chain that is too long, too short or crossed with another
  // shows a difference.
  int walk_span;

  function automatic bit pattern(input int chain, input int step);
    int offset;
    if (step < longest)
      return ((step + chain) % 4) >= 2;
    offset = step - longest;
    if (offset < walk_span)
      return offset == 3 + WALK_SPACING * chain;
    offset = offset - walk_span;
    if (offset < walk_span)
      return offset != 3 + WALK_SPACING * chain;
    return ((step + chain) % 4) >= 2;
  endfunction

  // FLUSH
  bit sent [CHAINS][MAX_STEPS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int steps;
  int total;
  bit expected;

  initial begin
    read_chains();
    walk_span = 3 + WALK_SPACING * CHAINS + 8;
    steps = 2 * longest + 2 * walk_span + 8;
    if (steps > MAX_STEPS) begin
      $display("SCAN SHIFT FAIL chains of %0d flops need %0d steps, over %0d", longest, steps, MAX_STEPS);
      $finish;
    end

    for (int step = 0; step < steps; step++) begin
      for (int k = 0; k < CHAINS; k++) begin
        sent[k][step] = pattern(k, step);
        scan_in[k] = sent[k][step];
      end
      @(posedge clock);
      #(PERIOD / 2.0);
      for (int k = 0; k < CHAINS; k++) begin
        if (step >= length[k] - 1) begin
          expected = sent[k][step - length[k] + 1] ^ inverted[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            if (mismatches[k] < 3)
              $display("chain %0d step %0d: scan_out %b, expected %b", k, step, scan_out[k], expected);
            mismatches[k]++;
          end
        end
      end
    end

    // RESULT
    total = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: length %0d, inverted %0d, %0d bits compared, %0d mismatches",
               k, length[k], inverted[k], compared[k], mismatches[k]);
      total += mismatches[k];
    end
    if (total == 0)
      $display("SCAN SHIFT PASS %0d steps", steps);
    else
      $display("SCAN SHIFT FAIL %0d mismatches", total);
    $finish;
  end

endmodule

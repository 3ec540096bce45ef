  // HELD WORD DELAY MODEL
  // Each bit of the held status word reaches the ring side's capture registers through its own transport delay,
  // set by the testbench. A fork per change keeps every edge, because Verilator holds the process on an
  // intra-assignment delay and would drop a change that comes while one is pending.
  logic [28:0] status_word_delayed;

  for (genvar b = 0; b < 29; b++) begin : g_status_delay
    initial begin
      status_word_delayed[b] = status_word[b];
      forever begin
        @(status_word[b]);
        fork
          automatic logic value = status_word[b];
          begin
            #(cdc_status_tb.status_delay_ns[b]);
            status_word_delayed[b] = value;
          end
        join_none
      end
    end
  end

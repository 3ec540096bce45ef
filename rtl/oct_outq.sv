// Four record FIFOs and the output stream register.
module oct_outq (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,

  // RECORDS
  input  logic [2:0]   record_count,
  input  logic [191:0] record_data,
  output logic [9:0]   free_space,

  // OUTPUT STREAM
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [191:0] rec_data,

  output logic         idle
);

  // WRITE SIDE
  // Record n of the stream goes to FIFO n mod 4, so slot s of a beat goes to FIFO write_base + s.
  logic [1:0]        write_base;
  logic [3:0][7:0]   write_pointer;
  logic [3:0]        write_enable;
  logic [3:0][63:0]  write_data;

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      logic [1:0] slot;
      slot = 2'(f) - write_base;
      write_enable[f] = {1'b0, slot} < record_count;
      write_data[f] = {16'd0, record_data[48 * slot +: 48]};
    end
  end

  // FIFO MACROS
  // Each macro's output register holds the FIFO's head record until the output register takes it.
  logic [3:0][7:0]   read_pointer;
  logic [3:0]        read_enable;
  logic [3:0][63:0]  head_data;

  oct_sram_128x64 u_fifo_0 (
    .clock         (clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_pointer[0][6:0]),
    .read_data     (head_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_pointer[0][6:0]),
    .write_data    (write_data[0]),
    .write_mask    ({64{1'b1}})
  );

  oct_sram_128x64 u_fifo_1 (
    .clock         (clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_pointer[1][6:0]),
    .read_data     (head_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_pointer[1][6:0]),
    .write_data    (write_data[1]),
    .write_mask    ({64{1'b1}})
  );

  oct_sram_128x64 u_fifo_2 (
    .clock         (clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (read_enable[2]),
    .read_address  (read_pointer[2][6:0]),
    .read_data     (head_data[2]),
    .write_enable  (write_enable[2]),
    .write_address (write_pointer[2][6:0]),
    .write_data    (write_data[2]),
    .write_mask    ({64{1'b1}})
  );

  oct_sram_128x64 u_fifo_3 (
    .clock         (clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (read_enable[3]),
    .read_address  (read_pointer[3][6:0]),
    .read_data     (head_data[3]),
    .write_enable  (write_enable[3]),
    .write_address (write_pointer[3][6:0]),
    .write_data    (write_data[3]),
    .write_mask    ({64{1'b1}})
  );

  // OUTPUT ORDER
  // The beat takes the valid heads in stream order from FIFO output_base, stopping at the first missing one.
  logic [1:0]        output_base;
  logic [3:0]        head_valid;
  logic [3:0]        head_ready;
  logic [3:0]        nonempty;
  logic [3:0]        available;
  logic [191:0]      offer_data;
  logic              offer;
  logic              accept;
  logic [3:0]        taken;
  logic [2:0]        taken_count;
  logic              skid_valid;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [1:0] fifo;
      fifo = output_base + 2'(s);
      head_ready[s] = head_valid[fifo];
    end
    available[0] = head_ready[0];
    available[1] = head_ready[0] & head_ready[1];
    available[2] = head_ready[0] & head_ready[1] & head_ready[2];
    available[3] = head_ready[0] & head_ready[1] & head_ready[2] & head_ready[3];
    for (int s = 0; s < 4; s++) begin
      logic [1:0] fifo;
      fifo = output_base + 2'(s);
      offer_data[48 * s +: 48] = available[s] ? head_data[fifo][47:0] : 48'd0;
    end
    taken_count = 3'(available[0]) + 3'(available[1]) + 3'(available[2]) + 3'(available[3]);
  end

  // The heads leave whenever the skid register is empty, into the output register or else into the skid
  // register. This keeps rec_ready away from the pointers, the read enables and the free count.
  assign offer = available[0];
  assign accept = offer & ~skid_valid;

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      logic [1:0] slot;
      slot = 2'(f) - output_base;
      taken[f] = accept & available[slot];
    end
  end

  // FIFO POINTERS
  // A head taken in this cycle is replaced at the same edge, so the FIFOs sustain four records a cycle. The
  // emptiness test uses registered pointers, so no entry is read in the cycle that writes it.
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      nonempty[f] = write_pointer[f] != read_pointer[f];
      read_enable[f] = (~head_valid[f] | taken[f]) & nonempty[f];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_base <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      head_valid <= '0;
      output_base <= '0;
      free_space <= 10'd512;
    end else begin
      write_base <= write_base + record_count[1:0];
      output_base <= output_base + (accept ? taken_count[1:0] : 2'd0);
      free_space <= free_space - 10'(record_count) + (accept ? 10'(taken_count) : 10'd0);
      for (int f = 0; f < 4; f++) begin
        write_pointer[f] <= write_pointer[f] + 8'(write_enable[f]);
        read_pointer[f] <= read_pointer[f] + 8'(read_enable[f]);
        head_valid[f] <= read_enable[f] | (head_valid[f] & ~taken[f]);
      end
    end
  end

  // OUTPUT AND SKID REGISTERS
  // rec_ready only decides whether the output register loads and whether an accepted beat waits in the skid
  // register instead. The skid register is full only while the output register holds a beat, and it goes out first.
  logic load;
  logic skid_load;
  logic output_clock;
  logic skid_clock;
  logic [191:0] skid_data;

  assign load = ~rec_valid | rec_ready;
  assign skid_load = accept & ~load;

  oct_clock_gate u_output_gate (
    .clock       (clock),
    .reset       (reset),
    .enable      (load & (offer | rec_valid)),
    .scan_en     (scan_en),
    .gated_clock (output_clock)
  );

  oct_clock_gate u_skid_gate (
    .clock       (clock),
    .reset       (reset),
    .enable      (skid_load),
    .scan_en     (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (skid_valid | accept) & ~load;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= offer_data;
  end

  // The output register drives the pins and holds while rec_ready is low. Unused slots are zero.
  always_ff @(posedge output_clock) begin
    if (reset) begin
      rec_valid <= 1'b0;
      rec_data <= '0;
    end else begin
      rec_valid <= skid_valid | offer;
      rec_data <= skid_valid ? skid_data : offer_data;
    end
  end

  assign idle = ~rec_valid & ~(|head_valid) & ~(|nonempty);

endmodule

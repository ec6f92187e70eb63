// ----------------------------------------------------------------------------
// rob.sv  Reorder buffer of one channel, one partition per PE
// ----------------------------------------------------------------------------

module rob (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [1:0]   write_pe,
  input  logic [127:0] write_beat,

  output logic [3:0]   head_valid,
  output logic [127:0] head_beat [4],
  input  logic [3:0]   head_pop,

  output logic [3:0]   release_beat,
  output logic [3:0]   partition_empty,
  output logic         idle
);

  // Checks start once the domain's reset has been low at three edges in a
  // row: after a random start one copy of the reset can be low at the first
  // edges alone, before the pin's reset has reached the other copies. The
  // flags are read only by the assertions, so synthesis leaves no register
  // for them.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] reset_edges = 2'd0;
  logic       checks_on   = 1'b0;
  always_ff @(posedge clk) begin
    reset_edges <= {reset_edges[0], !rst_n};
    if (!rst_n && reset_edges == 2'b11) checks_on <= 1'b1;
  end
  /* verilator lint_on PROCASSINIT */

  // ---- Partition state ----
  logic [5:0]   count         [4];
  logic [4:0]   write_pointer [4];
  logic [4:0]   read_pointer  [4];
  logic [3:0]   head_held;

  logic         read_pending;
  logic [1:0]   read_partition;
  logic [4:0]   read_slot;
  logic [1:0]   read_turn;

  logic [127:0] read_beat;
  logic [3:0]   bypass;
  logic [3:0]   store;
  logic [3:0]   load;

  // ---- Buffer macros ----
  logic         read_enable;
  logic [6:0]   read_address;

  sram_1r1w_128x64 u_sram_low (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_beat[63:0]),
    .write_enable  (write_valid),
    .write_address ({write_pe, write_pointer[write_pe]}),
    .write_data    (write_beat[63:0])
  );

  sram_1r1w_128x64 u_sram_high (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_beat[127:64]),
    .write_enable  (write_valid),
    .write_address ({write_pe, write_pointer[write_pe]}),
    .write_data    (write_beat[127:64])
  );

  // ---- Arrival and head load ----
  // Every arriving beat is written at its partition's tail. It only counts as
  // stored when it cannot go straight to an empty head, so the late pop only
  // steers registers and never the macro's write enable. All heads load from
  // one shared bus. A beat arriving at an empty partition takes the bus, and
  // the macro read of that cycle is dropped and read again; the bus select
  // leaves out the head state so that the late pop stays off it.
  logic         arrival_empty;
  logic [127:0] fill_beat;

  assign arrival_empty = write_valid && (count[write_pe] == 6'd0);
  assign fill_beat     = arrival_empty ? write_beat : read_beat;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      bypass[q] = arrival_empty && (write_pe == 2'(q)) && (!head_held[q] || head_pop[q]);
      store[q]  = write_valid && (write_pe == 2'(q)) && !bypass[q];
      load[q]   = read_pending && (read_partition == 2'(q)) && (read_slot == read_pointer[q]) &&
                  (!head_held[q] || head_pop[q]) && !arrival_empty;
    end
  end

  // The head flags are kept twice. head_valid runs to the return ports under
  // all four PEs; head_held stays here for the refill and arrival logic, so
  // that the long wire of the ports stays off the macros' read address.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 4'd0;
      head_held  <= 4'd0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (load[q] || bypass[q]) begin
          head_valid[q] <= 1'b1;
          head_held[q]  <= 1'b1;
        end else if (head_pop[q]) begin
          head_valid[q] <= 1'b0;
          head_held[q]  <= 1'b0;
        end
      end
    end
  end

  // The heads are held inverted: the library's flops have an inverted output
  // only, and the inverting fill mux then saves an inverter on every head bit.
  for (genvar q = 0; q < 4; q++) begin : g_head
    logic         head_clock;
    logic [127:0] beat_inverted;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[q] || bypass[q]),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    always_ff @(posedge head_clock) begin
      beat_inverted <= ~fill_beat;
    end

    assign head_beat[q] = ~beat_inverted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        count[q]         <= 6'd0;
        write_pointer[q] <= 5'd0;
        read_pointer[q]  <= 5'd0;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        count[q]         <= count[q] + {5'd0, store[q]} - {5'd0, load[q]};
        write_pointer[q] <= write_pointer[q] + {4'd0, store[q]};
        read_pointer[q]  <= read_pointer[q] + {4'd0, load[q]};
      end
    end
  end

  // ---- Head refill reads ----
  // A read is issued every cycle for some partition with stored beats, before
  // its head is known to pop. The data is taken only if the read pointer still
  // matches and the head is free; otherwise it is dropped and read again. A
  // read that follows a matching read of the same partition fetches the next
  // slot, so a partition streams one beat per cycle out of the macros.
  logic [3:0] ahead;
  logic [3:0] candidate;
  logic [3:0] refill;
  logic [3:0] choice;
  logic       chosen;
  logic [1:0] chosen_partition;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      ahead[q]     = read_pending && (read_partition == 2'(q)) && (read_slot == read_pointer[q]);
      candidate[q] = (count[q] > {5'd0, ahead[q]});
      refill[q]    = candidate[q] && !head_held[q];
    end
    choice = (refill != 4'd0) ? refill : candidate;

    chosen           = 1'b0;
    chosen_partition = read_turn;
    for (int i = 0; i < 4; i++) begin
      if (!chosen && choice[2'(read_turn + 2'(i))]) begin
        chosen           = 1'b1;
        chosen_partition = 2'(read_turn + 2'(i));
      end
    end
  end

  assign read_enable  = chosen;
  assign read_address = {chosen_partition,
                         read_pointer[chosen_partition] + {4'd0, ahead[chosen_partition]}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_turn    <= 2'd0;
    end else begin
      read_pending <= chosen;
      if (chosen) begin
        read_turn <= chosen_partition + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chosen) begin
      read_partition <= chosen_partition;
      read_slot      <= read_address[4:0];
    end
  end

  // ---- Space release ----
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_beat <= 4'd0;
    end else begin
      release_beat <= head_pop & head_held;
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      partition_empty[q] = !head_held[q] && (count[q] == 6'd0);
    end
  end

  assign idle = &partition_empty;

  // ---- Checks ----
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      for (int q = 0; q < 4; q++) begin
        assert (!(store[q] && count[q] == 6'd32));
        assert (!(head_pop[q] && !head_held[q]));
        assert (head_held[q] == head_valid[q]);
        assert (!(load[q] && count[q] == 6'd0));
      end
    end
  end

endmodule

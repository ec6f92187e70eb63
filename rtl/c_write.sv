// ----------------------------------------------------------------------------
// c_write.sv  C row packer, burst former and write sequencer
// ----------------------------------------------------------------------------

module c_write #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    job_start,

  input  logic [LANES-1:0]        out_valid,
  output logic [LANES-1:0]        out_ready,
  input  logic [LANES-1:0][1:0]   out_kind,
  input  logic [LANES-1:0][21:0]  out_index,
  input  logic [LANES-1:0][10:0]  out_size,
  input  logic [LANES-1:0]        out_overflow,
  input  logic [LANES-1:0][23:0]  out_column,
  input  logic [LANES-1:0][31:0]  out_value,

  input  logic                    aw_credit,
  input  logic                    w_credit,

  output logic                    aw_valid,
  output logic                    aw_kind,
  output logic [31:0]             aw_offset,
  output logic [1:0]              aw_len,
  output logic                    w_valid,
  output logic [127:0]            w_data,
  output logic [1:0]              w_half,
  output logic                    w_last,

  output logic                    row_written,
  output logic                    idle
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

  localparam int         LANE_BITS   = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int         RING_DEPTH  = 4;
  localparam int         QUEUE_DEPTH = 2;
  localparam logic [2:0] AW_SLOTS    = 3'd4;
  localparam logic [3:0] W_SLOTS     = 4'd8;

  localparam logic [1:0] TOKEN_START   = 2'd0;
  localparam logic [1:0] TOKEN_ELEMENT = 2'd1;
  localparam logic [1:0] TOKEN_END     = 2'd2;

  localparam logic [1:0] HALF_BOTH  = 2'b11;
  localparam logic [1:0] HALF_LOWER = 2'b01;
  localparam logic [1:0] HALF_UPPER = 2'b10;

  // ---- Packer state, per lane ----
  logic [21:0] row_index    [LANES];
  logic [31:0] row_base     [LANES];
  logic [10:0] row_count    [LANES];
  logic        hold_valid   [LANES];
  logic [55:0] hold_element [LANES];
  logic [31:0] burst_start  [LANES];
  logic [1:0]  burst_beats  [LANES];

  // ---- W beat ring, per lane ----
  // Bits 63 to 56 of each half are zero for both beat types: a C element
  // has zero there, and a table entry's length is below 2^11.
  logic [55:0] ring_low    [LANES][RING_DEPTH];
  logic [55:0] ring_high   [LANES][RING_DEPTH];
  logic [1:0]  ring_half   [LANES][RING_DEPTH];
  logic        ring_table  [LANES][RING_DEPTH];
  logic [1:0]  ring_write  [LANES];
  logic [1:0]  ring_read   [LANES];
  logic [2:0]  ring_count  [LANES];

  // ---- Burst queue, per lane ----
  logic        queue_table  [LANES][QUEUE_DEPTH];
  logic [31:0] queue_offset [LANES][QUEUE_DEPTH];
  logic [1:0]  queue_len    [LANES][QUEUE_DEPTH];
  logic        queue_write  [LANES];
  logic        queue_issue  [LANES];
  logic        queue_read   [LANES];
  logic [1:0]  queue_count  [LANES];
  logic [1:0]  queue_unsent [LANES];

  // ---- Packer control ----
  logic        beat_push     [LANES];
  logic [55:0] beat_low      [LANES];
  logic [55:0] beat_high     [LANES];
  logic [1:0]  beat_half     [LANES];
  logic        beat_table    [LANES];
  logic        burst_push    [LANES];
  logic        burst_table   [LANES];
  logic [31:0] burst_offset  [LANES];
  logic [1:0]  burst_len     [LANES];
  logic        burst_advance [LANES];
  logic [2:0]  advance_beats [LANES];
  logic        hold_load     [LANES];
  logic        hold_clear    [LANES];
  logic        count_element [LANES];
  logic        start_request [LANES];
  logic        start_grant   [LANES];
  logic [10:0] start_reserve [LANES];
  logic [31:0] allocator;
  logic [31:0] allocator_next;

  always_comb begin
    logic        ring_room;
    logic        queue_room;
    logic [7:0]  beat_position;
    logic        boundary;
    logic        granted;
    logic [31:0] entry_offset;

    granted        = 1'b0;
    allocator_next = allocator;

    for (int l = 0; l < LANES; l++) begin
      ring_room     = (ring_count[l] != 3'(RING_DEPTH));
      queue_room    = (queue_count[l] != 2'(QUEUE_DEPTH));
      beat_position = burst_start[l][7:0] + {6'd0, burst_beats[l]};
      boundary      = (beat_position == 8'hff);
      entry_offset  = (row_count[l] == 11'd0) ? 32'd0 : row_base[l];

      out_ready[l]     = 1'b0;
      beat_push[l]     = 1'b0;
      beat_low[l]      = hold_element[l];
      beat_high[l]     = {out_column[l], out_value[l]};
      beat_half[l]     = HALF_BOTH;
      beat_table[l]    = 1'b0;
      burst_push[l]    = 1'b0;
      burst_table[l]   = 1'b0;
      burst_offset[l]  = burst_start[l];
      burst_len[l]     = burst_beats[l];
      burst_advance[l] = 1'b0;
      advance_beats[l] = {1'b0, burst_beats[l]} + 3'd1;
      hold_load[l]     = 1'b0;
      hold_clear[l]    = 1'b0;
      count_element[l] = 1'b0;
      start_request[l] = out_valid[l] && (out_kind[l] == TOKEN_START);
      start_reserve[l] = out_overflow[l] ? 11'd0 : ((out_size[l] + 11'd1) >> 1);
      start_grant[l]   = 1'b0;

      // Start tokens take the shared allocator one lane per cycle.
      if (start_request[l] && !granted) begin
        granted          = 1'b1;
        start_grant[l]   = 1'b1;
        out_ready[l]     = 1'b1;
        allocator_next   = allocator + {21'd0, start_reserve[l]};
      end

      // Elements pair into beats, element 0 in the lower half.
      if (out_valid[l] && out_kind[l] == TOKEN_ELEMENT) begin
        if (!hold_valid[l]) begin
          out_ready[l]     = 1'b1;
          hold_load[l]     = 1'b1;
          count_element[l] = 1'b1;
        end else if (ring_room && queue_room) begin
          out_ready[l]     = 1'b1;
          hold_clear[l]    = 1'b1;
          count_element[l] = 1'b1;
          beat_push[l]     = 1'b1;
          burst_advance[l] = 1'b1;
          burst_push[l]    = (burst_beats[l] == 2'd3) || boundary;
        end
      end

      // A row end first flushes the odd element and the open burst, then
      // queues the row table entry.
      if (out_valid[l] && out_kind[l] == TOKEN_END) begin
        if (hold_valid[l]) begin
          if (ring_room && queue_room) begin
            hold_clear[l]    = 1'b1;
            beat_push[l]     = 1'b1;
            beat_high[l]     = 56'd0;
            beat_half[l]     = HALF_LOWER;
            burst_advance[l] = 1'b1;
            burst_push[l]    = 1'b1;
          end
        end else if (burst_beats[l] != 2'd0) begin
          if (queue_room) begin
            burst_push[l]    = 1'b1;
            burst_len[l]     = burst_beats[l] - 2'd1;
            advance_beats[l] = {1'b0, burst_beats[l]};
          end
        end else if (ring_room && queue_room) begin
          out_ready[l]    = 1'b1;
          beat_push[l]    = 1'b1;
          beat_low[l]     = {13'd0, row_count[l], entry_offset};
          beat_high[l]    = {13'd0, row_count[l], entry_offset};
          beat_half[l]    = row_index[l][0] ? HALF_UPPER : HALF_LOWER;
          beat_table[l]   = 1'b1;
          burst_push[l]   = 1'b1;
          burst_table[l]  = 1'b1;
          burst_offset[l] = {10'd0, row_index[l]};
          burst_len[l]    = 2'd0;
        end
      end
    end
  end

  // ---- Write sequencer ----
  // The AW of a queued burst goes out as soon as there is an AW slot, ahead
  // of its data, so that the memory holds the address when the beats arrive.
  // The W beats follow in AW order, each sent once a W slot is free, and the
  // sequencer stays on one burst until its last beat, so the bursts of the
  // two lanes never interleave. A W credit counts in the cycle it arrives.
  // The AW order queue holds an entry for each burst in the lanes' queues,
  // LANES * QUEUE_DEPTH at most. Its pointers wrap at a power of two, so its
  // depth is that bound rounded up to one (8 entries at three lanes).
  localparam int ORDER_BITS  = $clog2(LANES * QUEUE_DEPTH);
  localparam int ORDER_DEPTH = 1 << ORDER_BITS;

  logic                 sequencer_busy;
  logic [LANE_BITS-1:0] sequencer_lane;
  logic [2:0]           sequencer_left;
  logic [LANE_BITS-1:0] last_lane;
  logic [2:0]           aw_slots;
  logic [3:0]           w_slots;
  logic                 w_free;
  logic                 aw_send;
  logic [LANE_BITS-1:0] aw_lane;
  logic                 start_burst;
  logic [LANE_BITS-1:0] start_lane;
  logic [1:0]           start_len;
  logic                 beat_pop [LANES];
  logic [LANE_BITS-1:0] beat_lane;
  logic [2:0]           beat_left;

  // ---- AW order ----
  logic [LANE_BITS-1:0]  order_lane [ORDER_DEPTH];
  logic [ORDER_BITS-1:0] order_write;
  logic [ORDER_BITS-1:0] order_read;
  logic [ORDER_BITS:0]   order_count;

  assign w_free = (w_slots != 4'd0) || w_credit;

  // AW: the lanes take turns among those with a burst whose AW is not out.
  always_comb begin
    logic                 found;
    logic [LANE_BITS-1:0] candidate;
    found   = 1'b0;
    aw_lane = last_lane;
    for (int i = 1; i <= LANES; i++) begin
      candidate = (32'(last_lane) + i >= LANES) ? LANE_BITS'(32'(last_lane) + i - LANES)
                                                : LANE_BITS'(32'(last_lane) + i);
      if (!found && queue_unsent[candidate] != 2'd0) begin
        found   = 1'b1;
        aw_lane = candidate;
      end
    end
    aw_send = found && (aw_slots != 3'd0);
  end

  assign aw_valid  = aw_send;
  assign aw_kind   = queue_table[aw_lane][queue_issue[aw_lane]];
  assign aw_offset = queue_offset[aw_lane][queue_issue[aw_lane]];
  assign aw_len    = queue_len[aw_lane][queue_issue[aw_lane]];

  // W: the oldest burst whose AW is out.
  always_comb begin
    start_lane  = order_lane[order_read];
    start_len   = queue_len[start_lane][queue_read[start_lane]];
    start_burst = (order_count != '0) && !sequencer_busy && w_free;
  end

  always_comb begin
    logic [1:0] head;
    beat_lane = sequencer_busy ? sequencer_lane : start_lane;
    beat_left = sequencer_busy ? sequencer_left : {1'b0, start_len} + 3'd1;
    head      = ring_read[beat_lane];
    w_valid   = (sequencer_busy && w_free) || start_burst;
    w_data    = {8'd0, ring_high[beat_lane][head], 8'd0, ring_low[beat_lane][head]};
    w_half    = ring_half[beat_lane][head];
    w_last    = (beat_left == 3'd1);
    for (int l = 0; l < LANES; l++) begin
      beat_pop[l] = w_valid && (beat_lane == LANE_BITS'(l));
    end
    row_written = w_valid && ring_table[beat_lane][head];
  end

  always_ff @(posedge clk) begin
    if (aw_send) begin
      order_lane[order_write] <= aw_lane;
    end
  end

  // ---- Idle ----
  always_comb begin
    idle = !sequencer_busy;
    for (int l = 0; l < LANES; l++) begin
      if (ring_count[l] != 3'd0 || queue_count[l] != 2'd0 || hold_valid[l] || burst_beats[l] != 2'd0) begin
        idle = 1'b0;
      end
    end
  end

  // ---- Ring and queue entries ----
  // Every entry loads through its own clock gate.
  for (genvar l = 0; l < LANES; l++) begin : g_lane_buffer
    for (genvar e = 0; e < RING_DEPTH; e++) begin : g_ring
      logic        entry_clk;
      logic [55:0] low_q;
      logic [55:0] high_q;
      logic [1:0]  half_q;
      logic        table_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_push[l] && (ring_write[l] == 2'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        low_q   <= beat_low[l];
        high_q  <= beat_high[l];
        half_q  <= beat_half[l];
        table_q <= beat_table[l];
      end

      assign ring_low[l][e]   = low_q;
      assign ring_high[l][e]  = high_q;
      assign ring_half[l][e]  = half_q;
      assign ring_table[l][e] = table_q;
    end

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
      logic        entry_clk;
      logic        table_q;
      logic [31:0] offset_q;
      logic [1:0]  len_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (burst_push[l] && (queue_write[l] == 1'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        table_q  <= burst_table[l];
        offset_q <= burst_offset[l];
        len_q    <= burst_len[l];
      end

      assign queue_table[l][e]  = table_q;
      assign queue_offset[l][e] = offset_q;
      assign queue_len[l][e]    = len_q;
    end
  end

  // ---- State update ----
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (start_grant[l]) begin
        row_index[l] <= out_index[l];
        row_base[l]  <= allocator;
      end
      if (hold_load[l]) begin
        hold_element[l] <= {out_column[l], out_value[l]};
      end
      if (start_grant[l]) begin
        burst_start[l] <= allocator;
      end else if (burst_push[l] && !burst_table[l]) begin
        burst_start[l] <= burst_start[l] + {29'd0, advance_beats[l]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocator      <= '0;
      sequencer_busy <= 1'b0;
      sequencer_lane <= '0;
      sequencer_left <= '0;
      last_lane      <= '0;
      order_write    <= '0;
      order_read     <= '0;
      order_count    <= '0;
      aw_slots       <= AW_SLOTS;
      w_slots        <= W_SLOTS;
      for (int l = 0; l < LANES; l++) begin
        row_count[l]   <= '0;
        hold_valid[l]  <= 1'b0;
        burst_beats[l] <= '0;
        ring_write[l]  <= '0;
        ring_read[l]   <= '0;
        ring_count[l]  <= '0;
        queue_write[l]  <= 1'b0;
        queue_issue[l]  <= 1'b0;
        queue_read[l]   <= 1'b0;
        queue_count[l]  <= '0;
        queue_unsent[l] <= '0;
      end
    end else begin
      allocator <= job_start ? 32'd0 : allocator_next;

      for (int l = 0; l < LANES; l++) begin
        if (start_grant[l]) begin
          row_count[l] <= '0;
        end else if (count_element[l]) begin
          row_count[l] <= row_count[l] + 11'd1;
        end
        if (hold_load[l]) begin
          hold_valid[l] <= 1'b1;
        end else if (hold_clear[l]) begin
          hold_valid[l] <= 1'b0;
        end
        if (burst_push[l]) begin
          burst_beats[l] <= '0;
        end else if (burst_advance[l]) begin
          burst_beats[l] <= burst_beats[l] + 2'd1;
        end

        if (beat_push[l]) begin
          ring_write[l] <= ring_write[l] + 2'd1;
        end
        if (beat_pop[l]) begin
          ring_read[l] <= ring_read[l] + 2'd1;
        end
        ring_count[l] <= ring_count[l] + {2'd0, beat_push[l]} - {2'd0, beat_pop[l]};

        if (burst_push[l]) begin
          queue_write[l] <= !queue_write[l];
        end
        if (aw_send && aw_lane == LANE_BITS'(l)) begin
          queue_issue[l] <= !queue_issue[l];
        end
        if (start_burst && start_lane == LANE_BITS'(l)) begin
          queue_read[l] <= !queue_read[l];
        end
        queue_count[l]  <= queue_count[l] + {1'b0, burst_push[l]}
                           - {1'b0, start_burst && start_lane == LANE_BITS'(l)};
        queue_unsent[l] <= queue_unsent[l] + {1'b0, burst_push[l]}
                           - {1'b0, aw_send && aw_lane == LANE_BITS'(l)};
      end

      if (w_valid) begin
        sequencer_busy <= (beat_left != 3'd1);
        sequencer_lane <= beat_lane;
        sequencer_left <= beat_left - 3'd1;
      end
      if (aw_send) begin
        last_lane <= aw_lane;
      end
      if (aw_send) begin
        order_write <= order_write + 1'b1;
      end
      if (start_burst) begin
        order_read <= order_read + 1'b1;
      end
      order_count <= order_count + {{ORDER_BITS{1'b0}}, aw_send} - {{ORDER_BITS{1'b0}}, start_burst};

      aw_slots <= aw_slots + {2'd0, aw_credit} - {2'd0, aw_send};
      w_slots  <= w_slots + {3'd0, w_credit} - {3'd0, w_valid};
    end
  end

  // ---- Protocol checks ----
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) aw_slots <= AW_SLOTS);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) w_slots <= W_SLOTS);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(aw_credit && aw_slots == AW_SLOTS));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(w_credit && w_slots == W_SLOTS));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(aw_send && order_count == (ORDER_BITS+1)'(ORDER_DEPTH)));

endmodule

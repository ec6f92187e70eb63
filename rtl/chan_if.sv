// ----------------------------------------------------------------------------
// chan_if.sv  AXI4 manager of one memory channel
// ----------------------------------------------------------------------------

module chan_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // ---- AXI4 manager ----
  output logic [5:0]   awid,
  output logic [39:0]  awaddr,
  output logic [7:0]   awlen,
  output logic         awvalid,
  input  logic         awready,
  output logic [127:0] wdata,
  output logic [15:0]  wstrb,
  output logic         wlast,
  output logic         wvalid,
  input  logic         wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   bid,
  input  logic [1:0]   bresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         bvalid,
  output logic         bready,
  output logic [5:0]   arid,
  output logic [39:0]  araddr,
  output logic [7:0]   arlen,
  output logic         arvalid,
  input  logic         arready,
  input  logic [5:0]   rid,
  input  logic [127:0] rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         rlast,
  input  logic         rvalid,
  output logic         rready,

  input  logic         job_start,
  input  logic [39:12] c_table_base,
  input  logic [39:12] c_data_base,

  // ---- Read requests: row dispatch, A data, B table, B data ----
  input  logic [3:0]   read_valid,
  input  logic [5:0]   read_id      [4],
  input  logic [35:0]  read_address [4],
  input  logic [3:0]   read_length  [4],
  output logic [3:0]   read_grant,

  // ---- Response routing ----
  output logic         response_valid,
  output logic [5:0]   response_id,
  output logic         response_last,
  input  logic [1:0]   tag_pe,
  input  logic         tag_lane,
  input  logic [5:0]   tag_slot,
  input  logic         tag_half,

  output logic         table_valid,
  output logic [127:0] table_data,
  output logic         a_valid,
  output logic [127:0] a_data,
  output logic         rob_valid,
  output logic [1:0]   rob_pe,
  output logic [127:0] rob_beat,

  // ---- Writes, straight from the channel's PE pins ----
  input  logic         pe_aw_valid,
  input  logic         pe_aw_kind,
  input  logic [31:0]  pe_aw_offset,
  input  logic [1:0]   pe_aw_len,
  output logic         pe_aw_credit,
  input  logic         pe_w_valid,
  input  logic [127:0] pe_w_data,
  input  logic [1:0]   pe_w_half,
  input  logic         pe_w_last,
  output logic         pe_w_credit,

  output logic         idle,
  output logic         bus_error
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

  localparam logic [5:0] ID_ROW_TABLE = 6'd0;
  localparam logic [5:0] ID_A_DATA    = 6'd1;
  localparam logic [5:0] ID_B_TABLE   = 6'd2;

  // ---- Port input registers ----
  // Every AXI input goes straight into a register of its own, without reset
  // or enable. R and B are taken in every cycle, and a captured beat or
  // response counts only if the readies were high in that cycle.
  logic         arready_q;
  logic         awready_q;
  logic         wready_q;
  logic         r_seen;
  logic [5:0]   r_id;
  logic [127:0] r_data;
  logic         r_error;
  logic         r_last;
  logic         b_seen;
  logic         b_seen_error;

  always_ff @(posedge clk) begin
    arready_q    <= arready;
    awready_q    <= awready;
    wready_q     <= wready;
    r_seen       <= rvalid;
    r_id         <= rid;
    r_data       <= rdata;
    r_error      <= rresp[1];
    r_last       <= rlast;
    b_seen       <= bvalid;
    b_seen_error <= bresp[1];
  end

  // ---- Handshake outputs ----
  // The readies and the valid flags of the port stages are also cleared by
  // port_rst_n, which follows the reset pin, so that they drop at its first
  // edge while rst_n, a registered copy, arrives later. Readies rise in the
  // second cycle after reset and then stay high: every read has its space
  // reserved before the AR, and writes are only counted.
  logic awake;
  logic awake_q;
  logic r_valid;
  logic ar_valid;
  logic aw_valid;
  logic w_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      awake <= 1'b0;
    end else begin
      awake <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awake_q <= 1'b0;
    end else begin
      awake_q <= awake;
    end
  end

  assign rready  = awake;
  assign bready  = awake;
  assign r_valid = r_seen && awake_q;
  assign arvalid = ar_valid;
  assign awvalid = aw_valid;
  assign wvalid  = w_valid;

  // ---- Port stages ----
  // A stage learns of a handshake a cycle late, from the ready's input
  // register, so the port shows either the entry shown in the last cycle
  // (held) or the one after it (next), as that register selects. Both
  // candidates and their valids are registers. An entry is known taken, and
  // is freed, when the valid shown in the last cycle and the registered ready
  // are both high.

  // ---- AR arbitration ----
  localparam int AR_ENTRIES = 2;

  logic [1:0]  read_turn;
  logic        read_pick;
  logic [1:0]  read_source;
  logic [1:0]  ar_count;
  logic        ar_taken;

  always_comb begin
    read_pick   = 1'b0;
    read_source = read_turn;
    for (int i = 0; i < 4; i++) begin
      if (!read_pick && read_valid[2'(read_turn + 2'(i))]) begin
        read_pick   = 1'b1;
        read_source = 2'(read_turn + 2'(i));
      end
    end
    read_pick = read_pick && ((ar_count != 2'(AR_ENTRIES)) || ar_taken);
    for (int s = 0; s < 4; s++) begin
      read_grant[s] = read_pick && (read_source == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_turn <= 2'd0;
    end else if (read_pick) begin
      read_turn <= read_source + 2'd1;
    end
  end

  // ---- AR port stage ----
  logic [45:0] ar_entry [AR_ENTRIES];
  logic        ar_write;
  logic        ar_read;
  logic        ar_next;
  logic        ar_shown;
  logic        ar_held_valid;
  logic        ar_next_valid;
  logic [1:0]  ar_count_new;
  logic        ar_show;

  for (genvar e = 0; e < AR_ENTRIES; e++) begin : g_ar_entry
    logic        entry_clock;
    logic [45:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_pick && (ar_write == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {read_id[read_source], read_address[read_source], read_length[read_source]};
    end

    assign ar_entry[e] = entry;
  end

  assign ar_taken     = ar_shown && arready_q;
  assign ar_count_new = ar_count + {1'b0, read_pick} - {1'b0, ar_taken};
  assign ar_show      = arready_q ? ar_next : ar_read;
  assign ar_valid     = arready_q ? ar_next_valid : ar_held_valid;

  assign {arid, araddr[39:4], arlen[3:0]} = ar_entry[ar_show];
  assign araddr[3:0] = 4'd0;
  assign arlen[7:4]  = 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      ar_held_valid <= 1'b0;
      ar_next_valid <= 1'b0;
    end else begin
      ar_held_valid <= (ar_count_new != 2'd0);
      ar_next_valid <= ar_valid ? (ar_count_new == 2'd2) : (ar_count_new != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_write <= 1'b0;
      ar_read  <= 1'b0;
      ar_next  <= 1'b0;
      ar_count <= 2'd0;
      ar_shown <= 1'b0;
    end else begin
      ar_write <= ar_write ^ read_pick;
      ar_read  <= ar_read ^ ar_taken;
      ar_next  <= ar_read ^ ar_taken ^ ar_valid;
      ar_count <= ar_count_new;
      ar_shown <= ar_valid;
    end
  end

  // ---- Response routing ----
  assign response_valid = r_valid;
  assign response_id    = r_id;
  assign response_last  = r_last;

  assign table_valid = r_valid && (r_id == ID_ROW_TABLE);
  assign table_data  = r_data;
  assign a_valid     = r_valid && (r_id == ID_A_DATA);
  assign a_data      = r_data;
  assign rob_valid   = r_valid && (r_id >= ID_B_TABLE);
  assign rob_pe      = tag_pe;

  // A table entry keeps only its half of the beat; data beats carry the tag
  // in bits 127 to 120, which the format leaves zero.
  always_comb begin
    if (r_id == ID_B_TABLE) begin
      rob_beat = {1'b1, tag_lane, tag_slot, 56'd0, tag_half ? r_data[127:64] : r_data[63:0]};
    end else begin
      rob_beat = {1'b0, tag_lane, tag_slot, r_data[119:0]};
    end
  end

  // ---- Base addresses ----
  // The C bases come from the configuration registers at the far edge of the
  // die and are copied here, so that the wire takes a cycle of its own. They
  // change only at the capture of a job's configuration, four cycles or more
  // before its start, when no write of the channel is open. A write page is a
  // base plus the beat offset, added in two halves: the upper half of the
  // base is also kept plus one, a cycle after the copy, so that both upper
  // sums form at once and the carry of the lower half only selects one.
  localparam int SPLIT = 14;

  logic [27:0]     table_base;
  logic [27:0]     data_base;
  logic [27:SPLIT] table_base_carried;
  logic [27:SPLIT] data_base_carried;

  always_ff @(posedge clk) begin
    table_base         <= c_table_base;
    data_base          <= c_data_base;
    table_base_carried <= table_base[27:SPLIT] + 1'b1;
    data_base_carried  <= data_base[27:SPLIT] + 1'b1;
  end

  // ---- Write address stage ----
  // Two queue entries, written straight from the PE pins so that they are the
  // top's registers of the aw_ pins, feed two port entries. The base is
  // added as a request moves on, which keeps the addition off both the pin
  // and the port paths. A table entry goes to the aligned beat that holds
  // its half.
  localparam int AW_QUEUE   = 2;
  localparam int AW_ENTRIES = 2;
  localparam int W_SLOTS    = 8;

  logic [34:0] aw_queue [AW_QUEUE];
  logic        aw_queue_write;
  logic        aw_queue_read;
  logic [1:0]  aw_queue_count;
  logic        aw_move;
  logic        aw_kind;
  logic [31:0] aw_offset;
  logic [1:0]  aw_len;
  logic [31:0] aw_beat;

  logic [27:0]     aw_base;
  logic [27:SPLIT] aw_base_carried;
  logic [27:0]     aw_offset_page;
  logic [SPLIT:0]  aw_low;
  logic [27:SPLIT] aw_high;
  logic [27:SPLIT] aw_high_carried;
  logic [27:0]     aw_page;

  for (genvar e = 0; e < AW_QUEUE; e++) begin : g_aw_queue
    logic        entry_clock;
    logic [34:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pe_aw_valid && (aw_queue_write == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {pe_aw_kind, pe_aw_offset, pe_aw_len};
    end

    assign aw_queue[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_queue_write <= 1'b0;
      aw_queue_read  <= 1'b0;
      aw_queue_count <= 2'd0;
    end else begin
      aw_queue_write <= aw_queue_write ^ pe_aw_valid;
      aw_queue_read  <= aw_queue_read ^ aw_move;
      aw_queue_count <= aw_queue_count + {1'b0, pe_aw_valid} - {1'b0, aw_move};
    end
  end

  assign {aw_kind, aw_offset, aw_len} = aw_queue[aw_queue_read];
  assign aw_beat = aw_kind ? {1'b0, aw_offset[31:1]} : aw_offset;

  assign aw_base         = aw_kind ? table_base : data_base;
  assign aw_base_carried = aw_kind ? table_base_carried : data_base_carried;
  assign aw_offset_page  = {4'd0, aw_beat[31:8]};
  assign aw_low          = {1'b0, aw_base[SPLIT-1:0]} + {1'b0, aw_offset_page[SPLIT-1:0]};
  assign aw_high         = aw_base[27:SPLIT] + aw_offset_page[27:SPLIT];
  assign aw_high_carried = aw_base_carried + aw_offset_page[27:SPLIT];
  assign aw_page         = {aw_low[SPLIT] ? aw_high_carried : aw_high, aw_low[SPLIT-1:0]};

  // ---- AW port stage ----
  logic [38:0] aw_entry [AW_ENTRIES];
  logic        aw_write;
  logic        aw_read;
  logic        aw_next;
  logic [1:0]  aw_count;
  logic        aw_shown;
  logic        aw_held_valid;
  logic        aw_next_valid;
  logic        aw_taken;
  logic [1:0]  aw_count_new;
  logic        aw_show;

  for (genvar e = 0; e < AW_ENTRIES; e++) begin : g_aw_entry
    logic        entry_clock;
    logic [38:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (aw_move && (aw_write == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {aw_kind, aw_page, aw_beat[7:0], aw_len};
    end

    assign aw_entry[e] = entry;
  end

  assign aw_taken     = aw_shown && awready_q;
  assign aw_move      = (aw_queue_count != 2'd0) && ((aw_count != 2'(AW_ENTRIES)) || aw_taken);
  assign aw_count_new = aw_count + {1'b0, aw_move} - {1'b0, aw_taken};
  assign aw_show      = awready_q ? aw_next : aw_read;
  assign aw_valid     = awready_q ? aw_next_valid : aw_held_valid;

  assign {awid[0], awaddr[39:4], awlen[1:0]} = aw_entry[aw_show];
  assign awid[5:1]   = 5'd0;
  assign awaddr[3:0] = 4'd0;
  assign awlen[7:2]  = 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      aw_held_valid <= 1'b0;
      aw_next_valid <= 1'b0;
    end else begin
      aw_held_valid <= (aw_count_new != 2'd0);
      aw_next_valid <= aw_valid ? (aw_count_new == 2'd2) : (aw_count_new != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_write <= 1'b0;
      aw_read  <= 1'b0;
      aw_next  <= 1'b0;
      aw_count <= 2'd0;
      aw_shown <= 1'b0;
    end else begin
      aw_write <= aw_write ^ aw_move;
      aw_read  <= aw_read ^ aw_taken;
      aw_next  <= aw_read ^ aw_taken ^ aw_valid;
      aw_count <= aw_count_new;
      aw_shown <= aw_valid;
    end
  end

  // ---- Write data stage ----
  // Eight W slots of one beat each, written straight from the PE pins.
  logic [130:0] w_slot [W_SLOTS];
  logic [2:0]   w_write;
  logic [2:0]   w_read;
  logic [2:0]   w_next;
  logic [3:0]   w_count;
  logic         w_shown;
  logic         w_held_valid;
  logic         w_next_valid;
  logic         w_taken;
  logic [3:0]   w_count_new;
  logic [2:0]   w_show;
  logic [1:0]   w_half;
  logic         w_slot_last;

  for (genvar e = 0; e < W_SLOTS; e++) begin : g_w_slot
    logic         slot_clock;
    logic [130:0] slot;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pe_w_valid && (w_write == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot <= {pe_w_half, pe_w_last, pe_w_data};
    end

    assign w_slot[e] = slot;
  end

  assign w_taken     = w_shown && wready_q;
  assign w_count_new = w_count + {3'd0, pe_w_valid} - {3'd0, w_taken};
  assign w_show      = wready_q ? w_next : w_read;
  assign w_valid     = wready_q ? w_next_valid : w_held_valid;

  assign {w_half, w_slot_last, wdata} = w_slot[w_show];

  // The slots have no reset, so WLAST is held low while no beat is offered;
  // after reset it would else be unknown until the first write.
  assign wlast = w_valid && w_slot_last;
  assign wstrb = {{8{w_half[1]}}, {8{w_half[0]}}};

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      w_held_valid <= 1'b0;
      w_next_valid <= 1'b0;
    end else begin
      w_held_valid <= (w_count_new != 4'd0);
      w_next_valid <= w_valid ? (w_count_new >= 4'd2) : (w_count_new != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_write <= 3'd0;
      w_read  <= 3'd0;
      w_next  <= 3'd0;
      w_count <= 4'd0;
      w_shown <= 1'b0;
    end else begin
      w_write <= w_write + {2'd0, pe_w_valid};
      w_read  <= w_read + {2'd0, w_taken};
      w_next  <= w_read + {2'd0, w_taken} + {2'd0, w_valid};
      w_count <= w_count_new;
      w_shown <= w_valid;
    end
  end

  assign pe_aw_credit = aw_taken;
  assign pe_w_credit  = w_taken;

  // ---- Responses and outstanding counts ----
  logic       b_valid;
  logic       b_error;
  logic [9:0] writes_open;
  logic [7:0] reads_open;
  logic       read_done;

  assign b_valid   = b_seen && awake_q;
  assign b_error   = b_valid && b_seen_error;
  assign read_done = r_valid && r_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_open <= 10'd0;
      reads_open  <= 8'd0;
      bus_error   <= 1'b0;
      idle        <= 1'b1;
    end else begin
      writes_open <= writes_open + {9'd0, pe_aw_valid} - {9'd0, b_valid};
      reads_open  <= reads_open + {7'd0, ar_taken} - {7'd0, read_done};
      if (job_start) begin
        bus_error <= 1'b0;
      end else if ((r_valid && r_error) || b_error) begin
        bus_error <= 1'b1;
      end
      idle <= (writes_open == 10'd0) && (reads_open == 8'd0) && (ar_count == 2'd0) &&
              (aw_queue_count == 2'd0) && (aw_count == 2'd0) && (w_count == 4'd0) &&
              !pe_aw_valid && !pe_w_valid;
    end
  end

  // ---- Checks ----
  always_ff @(posedge clk) begin
    if (rst_n && awake && checks_on) begin
      assert (!rvalid || rready);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(pe_aw_valid && !aw_move && aw_queue_count == 2'(AW_QUEUE)));
      assert (!(pe_w_valid && !w_taken && w_count == 4'(W_SLOTS)));
      assert (!(b_valid && writes_open == 10'd0));
      assert (!(read_done && reads_open == 8'd0 && !ar_taken));
    end
  end

  // AXI: a valid, once shown, stays with its payload until the handshake
  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n || !checks_on)
                   arvalid && !arready |=> arvalid && $stable({arid, araddr, arlen}));
  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n || !checks_on)
                   awvalid && !awready |=> awvalid && $stable({awid, awaddr, awlen}));
  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n || !checks_on)
                   wvalid && !wready |=> wvalid && $stable({wdata, wstrb, wlast}));

endmodule

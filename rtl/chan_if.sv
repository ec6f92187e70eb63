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

  // ---- Handshake outputs ----
  // Every valid and ready is driven from registers that are also cleared by
  // port_rst_n, which follows the reset pin, so that they drop at its first
  // edge while rst_n, a registered copy, arrives later. Readies
  // rise in the second cycle after reset and then stay high: every read has
  // its space reserved before the AR, and writes are only counted.
  logic awake;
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

  assign rready  = awake;
  assign bready  = awake;
  assign arvalid = ar_valid;
  assign awvalid = aw_valid;
  assign wvalid  = w_valid;

  // ---- AR arbitration ----
  logic [1:0]  read_turn;
  logic        read_pick;
  logic [1:0]  read_source;
  logic        ar_skid_valid;
  logic [5:0]  ar_skid_id;
  logic [35:0] ar_skid_address;
  logic [3:0]  ar_skid_length;
  logic        ar_pop;

  always_comb begin
    read_pick   = 1'b0;
    read_source = read_turn;
    for (int i = 0; i < 4; i++) begin
      if (!read_pick && read_valid[2'(read_turn + 2'(i))]) begin
        read_pick   = 1'b1;
        read_source = 2'(read_turn + 2'(i));
      end
    end
    read_pick = read_pick && !ar_skid_valid;
    for (int s = 0; s < 4; s++) begin
      read_grant[s] = read_pick && (read_source == 2'(s));
    end
  end

  // ---- AR output stage ----
  // The output register feeds the port directly. A second register takes a
  // granted request while the port stalls, so arready never reaches the
  // arbiter.
  assign ar_pop = ar_valid && arready;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      ar_valid <= 1'b0;
    end else begin
      if (!ar_valid || ar_pop) begin
        ar_valid <= ar_skid_valid || read_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_turn     <= 2'd0;
      ar_skid_valid <= 1'b0;
    end else begin
      if (read_pick) begin
        read_turn <= read_source + 2'd1;
      end
      if (!ar_valid || ar_pop) begin
        ar_skid_valid <= 1'b0;
      end else if (read_pick) begin
        ar_skid_valid <= 1'b1;
      end
    end
  end

  logic ar_clock;
  logic ar_skid_clock;

  clock_gate u_ar_gate (
    .clk         (clk),
    .enable      ((!ar_valid || ar_pop) && (ar_skid_valid || read_pick)),
    .test_enable (scan_en),
    .gated_clk   (ar_clock)
  );

  clock_gate u_ar_skid_gate (
    .clk         (clk),
    .enable      (ar_valid && !ar_pop && read_pick),
    .test_enable (scan_en),
    .gated_clk   (ar_skid_clock)
  );

  always_ff @(posedge ar_clock) begin
    if (ar_skid_valid) begin
      arid         <= ar_skid_id;
      araddr[39:4] <= ar_skid_address;
      arlen[3:0]   <= ar_skid_length;
    end else begin
      arid         <= read_id[read_source];
      araddr[39:4] <= read_address[read_source];
      arlen[3:0]   <= read_length[read_source];
    end
  end

  assign araddr[3:0] = 4'd0;
  assign arlen[7:4]  = 4'd0;

  always_ff @(posedge ar_skid_clock) begin
    ar_skid_id      <= read_id[read_source];
    ar_skid_address <= read_address[read_source];
    ar_skid_length  <= read_length[read_source];
  end

  // ---- R input register ----
  logic         r_valid;
  logic [5:0]   r_id;
  logic [127:0] r_data;
  logic         r_error;
  logic         r_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= rvalid && rready;
    end
  end

  logic r_clock;

  clock_gate u_r_gate (
    .clk         (clk),
    .enable      (rvalid),
    .test_enable (scan_en),
    .gated_clk   (r_clock)
  );

  always_ff @(posedge r_clock) begin
    r_id    <= rid;
    r_data  <= rdata;
    r_error <= rresp[1];
    r_last  <= rlast;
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
  // Four AW slots: three queue entries, written straight from the PE pins so
  // that they are the top's registers of the aw_ pins, and the output
  // register, which takes the base addition off the pin path. A table entry
  // goes to the aligned beat that holds its half.
  localparam int AW_QUEUE = 3;
  localparam int W_SLOTS  = 4;

  logic [34:0] aw_queue [AW_QUEUE];
  logic [1:0]  aw_write;
  logic [1:0]  aw_read;
  logic [1:0]  aw_count;
  logic        aw_pop;
  logic        aw_load;
  logic        aw_kind;
  logic [31:0] aw_offset;
  logic [1:0]  aw_len;
  logic [31:0] aw_beat;
  logic        aw_clock;

  logic [27:0]     aw_base;
  logic [27:SPLIT] aw_base_carried;
  logic [27:0]     aw_offset_page;
  logic [SPLIT:0]  aw_low;
  logic [27:SPLIT] aw_high;
  logic [27:SPLIT] aw_high_carried;
  logic [27:0]     aw_page;

  for (genvar e = 0; e < AW_QUEUE; e++) begin : g_aw_entry
    logic        entry_clock;
    logic [34:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pe_aw_valid && (aw_write == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {pe_aw_kind, pe_aw_offset, pe_aw_len};
    end

    assign aw_queue[e] = entry;
  end

  assign aw_pop  = aw_valid && awready;
  assign aw_load = (!aw_valid || aw_pop) && (aw_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      aw_valid <= 1'b0;
    end else begin
      if (!aw_valid || aw_pop) begin
        aw_valid <= (aw_count != 2'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_write <= 2'd0;
      aw_read  <= 2'd0;
      aw_count <= 2'd0;
    end else begin
      if (aw_load) begin
        aw_read <= (aw_read == 2'(AW_QUEUE - 1)) ? 2'd0 : aw_read + 2'd1;
      end
      if (pe_aw_valid) begin
        aw_write <= (aw_write == 2'(AW_QUEUE - 1)) ? 2'd0 : aw_write + 2'd1;
      end
      aw_count <= aw_count + {1'b0, pe_aw_valid} - {1'b0, aw_load};
    end
  end

  assign {aw_kind, aw_offset, aw_len} = (aw_read == 2'd2) ? aw_queue[2] :
                                        (aw_read == 2'd1) ? aw_queue[1] : aw_queue[0];
  assign aw_beat = aw_kind ? {1'b0, aw_offset[31:1]} : aw_offset;

  assign aw_base         = aw_kind ? table_base : data_base;
  assign aw_base_carried = aw_kind ? table_base_carried : data_base_carried;
  assign aw_offset_page  = {4'd0, aw_beat[31:8]};
  assign aw_low          = {1'b0, aw_base[SPLIT-1:0]} + {1'b0, aw_offset_page[SPLIT-1:0]};
  assign aw_high         = aw_base[27:SPLIT] + aw_offset_page[27:SPLIT];
  assign aw_high_carried = aw_base_carried + aw_offset_page[27:SPLIT];
  assign aw_page         = {aw_low[SPLIT] ? aw_high_carried : aw_high, aw_low[SPLIT-1:0]};

  clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_load),
    .test_enable (scan_en),
    .gated_clk   (aw_clock)
  );

  always_ff @(posedge aw_clock) begin
    awid[0]      <= aw_kind;
    awaddr[39:4] <= {aw_page, aw_beat[7:0]};
    awlen[1:0]   <= aw_len;
  end

  assign awid[5:1]   = 5'd0;
  assign awaddr[3:0] = 4'd0;
  assign awlen[7:2]  = 6'd0;

  // ---- Write data stage ----
  // Four W slots, written straight from the PE pins. The port is driven
  // from the oldest slot.
  logic [130:0] w_slot [W_SLOTS];
  logic [1:0]   w_write;
  logic [1:0]   w_read;
  logic [2:0]   w_count;
  logic         w_pop;
  logic [1:0]   w_half;
  logic         w_slot_last;

  for (genvar e = 0; e < W_SLOTS; e++) begin : g_w_slot
    logic         slot_clock;
    logic [130:0] slot;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pe_w_valid && (w_write == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot <= {pe_w_half, pe_w_last, pe_w_data};
    end

    assign w_slot[e] = slot;
  end

  assign w_pop   = w_valid && wready;
  assign w_valid = (w_count != 3'd0);
  assign {w_half, w_slot_last, wdata} = w_slot[w_read];

  // The slots have no reset, so WLAST is held low while no beat is offered;
  // after reset it would else be unknown until the first write.
  assign wlast   = w_valid && w_slot_last;
  assign wstrb   = {{8{w_half[1]}}, {8{w_half[0]}}};

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      w_count <= 3'd0;
    end else begin
      w_count <= w_count + {2'd0, pe_w_valid} - {2'd0, w_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_write <= 2'd0;
      w_read  <= 2'd0;
    end else begin
      w_write <= w_write + {1'b0, pe_w_valid};
      w_read  <= w_read + {1'b0, w_pop};
    end
  end

  assign pe_aw_credit = aw_pop;
  assign pe_w_credit  = w_pop;

  // ---- Responses and outstanding counts ----
  logic       b_valid;
  logic       b_error;
  logic [9:0] writes_open;
  logic [7:0] reads_open;
  logic       read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_error <= 1'b0;
    end else begin
      b_valid <= bvalid && bready;
      b_error <= bvalid && bready && bresp[1];
    end
  end

  assign read_done = r_valid && r_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_open <= 10'd0;
      reads_open  <= 8'd0;
      bus_error   <= 1'b0;
      idle        <= 1'b1;
    end else begin
      writes_open <= writes_open + {9'd0, pe_aw_valid} - {9'd0, b_valid};
      reads_open  <= reads_open + {7'd0, ar_pop} - {7'd0, read_done};
      if (job_start) begin
        bus_error <= 1'b0;
      end else if ((r_valid && r_error) || b_error) begin
        bus_error <= 1'b1;
      end
      idle <= (writes_open == 10'd0) && (reads_open == 8'd0) && !ar_valid && !ar_skid_valid &&
              (aw_count == 2'd0) && !aw_valid && !w_valid && !pe_aw_valid && !pe_w_valid;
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
      assert (!(pe_aw_valid && !aw_load && aw_count == 2'(AW_QUEUE)));
      assert (!(pe_w_valid && !w_pop && w_count == 3'(W_SLOTS)));
      assert (!(b_valid && writes_open == 10'd0));
      assert (!(read_done && reads_open == 8'd0 && !ar_pop));
    end
  end

endmodule

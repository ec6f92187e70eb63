// ----------------------------------------------------------------------------
// b_fetch.sv  Read request issue and ID table of one channel
// ----------------------------------------------------------------------------

module b_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [39:12] a_data_base,
  input  logic [39:12] b_table_base,
  input  logic [39:12] b_data_base,

  input  logic         request_valid,
  input  logic [1:0]   request_pe,
  input  logic [1:0]   request_kind,
  input  logic [1:0]   request_lane,
  input  logic [4:0]   request_run,
  input  logic [31:0]  request_index,
  input  logic [10:0]  request_length,
  output logic [3:0]   request_ready,

  input  logic         credit_a,
  input  logic [3:0]   release_beat,

  output logic         a_read_valid,
  output logic [35:0]  a_read_address,
  output logic [3:0]   a_read_length,
  input  logic         a_read_grant,

  output logic         table_read_valid,
  output logic [35:0]  table_read_address,
  input  logic         table_read_grant,

  output logic         data_read_valid,
  output logic [5:0]   data_read_id,
  output logic [35:0]  data_read_address,
  output logic [3:0]   data_read_length,
  input  logic         data_read_grant,

  input  logic         response_valid,
  input  logic [5:0]   response_id,
  input  logic         response_last,
  output logic [1:0]   tag_pe,
  output logic [1:0]   tag_lane,
  output logic [4:0]   tag_slot,
  output logic         tag_half,

  output logic         idle
);

  localparam logic [1:0] KIND_A_DATA  = 2'd0;
  localparam logic [1:0] KIND_B_TABLE = 2'd1;
  localparam logic [1:0] KIND_B_DATA  = 2'd2;

  localparam logic [5:0] ID_TABLE   = 6'd2;
  localparam int         FIRST_ID   = 3;
  localparam logic [3:0] A_BUFFER   = 4'd8;
  localparam logic [5:0] PARTITION  = 6'd32;
  localparam int         PENDING    = 24;

  logic accept_a;
  logic accept_table;
  logic accept_data;

  // ---- Partition space ----
  logic [5:0] space [4];

  // ---- Address pages ----
  // A request keeps its beat offset as a 4 KB page and a beat in the page.
  // The page starts as the offset's upper bits and has the base added in the
  // cycle after acceptance, so no base addition lies on the AR path; a piece
  // that ends on a page boundary moves the page on by one.

  // ---- A data ----
  // Pieces of at most eight beats, the size of the PE's A buffer, issued
  // against its credits.
  logic        a_busy;
  logic        a_based;
  logic [27:0] a_page;
  logic [7:0]  a_beat;
  logic [10:0] a_remaining;
  logic [3:0]  a_credit;
  logic [4:0]  a_chunk;
  logic [3:0]  a_needed;
  logic [3:0]  a_room;
  logic [3:0]  a_piece;
  logic        a_final;

  // ceil(n / 3) as ((n + 2) * 43) >> 7, exact for n below 126.
  assign a_chunk  = (a_remaining > 11'd24) ? 5'd24 : a_remaining[4:0];
  assign a_needed = 4'(((11'(a_chunk) + 11'd2) * 11'd43) >> 7);
  assign a_room   = (a_beat[7:3] == 5'h1f) ? (4'd8 - {1'b0, a_beat[2:0]}) : 4'd8;
  assign a_piece  = (a_needed < a_room) ? a_needed : a_room;
  assign a_final  = (a_remaining <= 11'(a_piece * 4'd3));

  assign accept_a       = request_valid && (request_kind == KIND_A_DATA) && !a_busy;
  assign a_read_valid   = a_busy && a_based && (a_credit >= a_piece);
  assign a_read_address = {a_page, a_beat};
  assign a_read_length  = a_piece - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_busy   <= 1'b0;
      a_credit <= A_BUFFER;
    end else begin
      if (accept_a) begin
        a_busy <= (request_length != 11'd0);
      end else if (a_read_grant && a_final) begin
        a_busy <= 1'b0;
      end
      a_credit <= a_credit - (a_read_grant ? a_piece : 4'd0) + {3'd0, credit_a};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_based <= 1'b0;
    end else if (accept_a) begin
      a_based <= 1'b0;
    end else if (a_busy) begin
      a_based <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_a) begin
      a_page      <= {4'd0, request_index[31:8]};
      a_beat      <= request_index[7:0];
      a_remaining <= request_length;
    end else if (a_busy && !a_based) begin
      a_page      <= a_page + a_data_base;
    end else if (a_read_grant) begin
      a_page      <= a_page + {27'd0, 9'(9'(a_beat) + 9'(a_piece)) >= 9'd256};
      a_beat      <= a_beat + 8'(a_piece);
      a_remaining <= a_remaining - 11'(a_piece * 4'd3);
    end
  end

  // ---- B table entries ----
  // Two entries share a beat, so the read is of the aligned beat and the
  // entry's half is kept for the return.
  logic        table_busy;
  logic        table_based;
  logic [27:0] table_page;
  logic [7:0]  table_beat;
  logic        table_half;
  logic [1:0]  table_pe;
  logic [1:0]  table_lane;
  logic [4:0]  table_run;

  logic [9:0]  pending_entry [PENDING];
  logic [4:0]  pending_write;
  logic [4:0]  pending_read;
  logic [4:0]  pending_count;
  logic        pending_pop;

  assign accept_table       = request_valid && (request_kind == KIND_B_TABLE) && !table_busy;
  assign table_read_valid   = table_busy && table_based && (space[table_pe] != 6'd0) &&
                              (pending_count != 5'(PENDING));
  assign table_read_address = {table_page, table_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_busy  <= 1'b0;
      table_based <= 1'b0;
    end else begin
      if (accept_table) begin
        table_busy <= 1'b1;
      end else if (table_read_grant) begin
        table_busy <= 1'b0;
      end
      table_based <= table_busy && !accept_table && !table_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_table) begin
      table_pe   <= request_pe;
      table_lane <= request_lane;
      table_run  <= request_run;
      table_page <= {5'd0, request_index[31:9]};
      table_beat <= request_index[8:1];
      table_half <= request_index[0];
    end else if (table_busy && !table_based) begin
      table_page <= table_page + b_table_base;
    end
  end

  // Entries return in order on their one ID.
  for (genvar e = 0; e < PENDING; e++) begin : g_pending
    logic       entry_clock;
    logic [9:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (table_read_grant && (pending_write == 5'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {table_pe, table_lane, table_run, table_half};
    end

    assign pending_entry[e] = entry;
  end

  assign pending_pop = response_valid && (response_id == ID_TABLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write <= 5'd0;
      pending_read  <= 5'd0;
      pending_count <= 5'd0;
    end else begin
      if (table_read_grant) begin
        pending_write <= (pending_write == 5'(PENDING - 1)) ? 5'd0 : pending_write + 5'd1;
      end
      if (pending_pop) begin
        pending_read <= (pending_read == 5'(PENDING - 1)) ? 5'd0 : pending_read + 5'd1;
      end
      pending_count <= pending_count + {4'd0, table_read_grant} - {4'd0, pending_pop};
    end
  end

  // ---- B data ----
  // A row takes its ID when it is accepted and issues pieces of at most 16
  // beats, split at 4 KB. One piece of a row is in flight at a time, so the
  // ID table needs no piece counts.
  logic        data_busy;
  logic        data_based;
  logic        data_open;
  logic [5:0]  data_id;
  logic [1:0]  data_pe;
  logic [27:0] data_page;
  logic [7:0]  data_beat;
  logic [10:0] data_remaining;
  logic [5:0]  data_chunk;
  logic [4:0]  data_needed;
  logic [4:0]  data_room;
  logic [4:0]  data_piece;
  logic        data_final;

  logic [63:FIRST_ID] id_busy;
  logic [8:0]         id_entry [FIRST_ID:63];
  logic               id_free;
  logic [5:0]         free_id;
  logic               take_id;

  // Lowest free ID
  always_comb begin
    id_free = 1'b0;
    free_id = 6'd0;
    for (int i = 63; i >= FIRST_ID; i--) begin
      if (!id_busy[i]) begin
        id_free = 1'b1;
        free_id = 6'(i);
      end
    end
  end

  assign data_chunk  = (data_remaining > 11'd48) ? 6'd48 : data_remaining[5:0];
  assign data_needed = 5'(((12'(data_chunk) + 12'd2) * 12'd43) >> 7);
  assign data_room   = (data_beat[7:4] == 4'hf) ? (5'd16 - {1'b0, data_beat[3:0]}) : 5'd16;
  assign data_piece  = (data_needed < data_room) ? data_needed : data_room;
  assign data_final  = (data_remaining <= 11'(data_piece * 5'd3));

  assign accept_data       = request_valid && (request_kind == KIND_B_DATA) && !data_busy && id_free;
  assign take_id           = accept_data && (request_length != 11'd0);
  assign data_read_valid   = data_busy && data_based && !data_open && (space[data_pe] >= {1'b0, data_piece});
  assign data_read_id      = data_id;
  assign data_read_address = {data_page, data_beat};
  assign data_read_length  = 4'(data_piece - 5'd1);

  always_ff @(posedge clk) begin
    if (accept_data) begin
      data_id        <= free_id;
      data_pe        <= request_pe;
      data_page      <= {4'd0, request_index[31:8]};
      data_beat      <= request_index[7:0];
      data_remaining <= request_length;
    end else if (data_busy && !data_based) begin
      data_page      <= data_page + b_data_base;
    end else if (data_read_grant) begin
      data_page      <= data_page + {27'd0, 9'(9'(data_beat) + 9'(data_piece)) >= 9'd256};
      data_beat      <= data_beat + 8'(data_piece);
      data_remaining <= data_remaining - 11'(data_piece * 5'd3);
    end
  end

  // ---- ID table ----
  // An ID is free again after the last beat of its row: the last beat of a
  // piece when no piece of the row is left to issue.
  logic retire;
  logic retire_current;

  assign retire         = response_valid && response_last && (response_id >= 6'(FIRST_ID));
  assign retire_current = retire && data_busy && (response_id == data_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_busy  <= 1'b0;
      data_based <= 1'b0;
      data_open  <= 1'b0;
      id_busy    <= '0;
    end else begin
      if (accept_data) begin
        data_based <= 1'b0;
      end else if (data_busy) begin
        data_based <= 1'b1;
      end
      if (accept_data) begin
        data_busy <= take_id;
      end else if (data_read_grant && data_final) begin
        data_busy <= 1'b0;
      end
      if (accept_data) begin
        data_open <= 1'b0;
      end else if (data_read_grant) begin
        data_open <= 1'b1;
      end else if (retire_current) begin
        data_open <= 1'b0;
      end
      for (int i = FIRST_ID; i < 64; i++) begin
        if (take_id && (free_id == 6'(i))) begin
          id_busy[i] <= 1'b1;
        end else if (retire && !retire_current && (response_id == 6'(i))) begin
          id_busy[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = FIRST_ID; i < 64; i++) begin : g_id
    logic       entry_clock;
    logic [8:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (take_id && (free_id == 6'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {request_pe, request_lane, request_run};
    end

    assign id_entry[i] = entry;
  end

  // ---- Space accounting ----
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        space[q] <= PARTITION;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        space[q] <= space[q]
                    - ((table_read_grant && (table_pe == 2'(q))) ? 6'd1 : 6'd0)
                    - ((data_read_grant && (data_pe == 2'(q))) ? {1'b0, data_piece} : 6'd0)
                    + {5'd0, release_beat[q]};
      end
    end
  end

  // ---- Request acceptance ----
  // Kind 3 is not defined and is taken and dropped.
  assign request_ready = {1'b1, !data_busy && id_free, !table_busy, !a_busy};

  // ---- Response tags ----
  always_comb begin
    tag_pe   = 2'd0;
    tag_lane = 2'd0;
    tag_slot = 5'd0;
    tag_half = 1'b0;
    if (response_id == ID_TABLE) begin
      {tag_pe, tag_lane, tag_slot, tag_half} = pending_entry[pending_read];
    end else begin
      for (int i = FIRST_ID; i < 64; i++) begin
        if (response_id == 6'(i)) begin
          {tag_pe, tag_lane, tag_slot} = id_entry[i];
        end
      end
    end
  end

  assign idle = !a_busy && !table_busy && !data_busy && (id_busy == '0) && (pending_count == 5'd0);

  // ---- Checks ----
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pending_pop && pending_count == 5'd0));
      assert (!(retire && !retire_current && !id_busy[response_id]));
      assert (!(a_read_grant && !a_read_valid));
      assert (!(table_read_grant && !table_read_valid));
      assert (!(data_read_grant && !data_read_valid));
      assert (!(credit_a && a_credit == A_BUFFER));
      for (int q = 0; q < 4; q++) begin
        assert (!(release_beat[q] && space[q] == PARTITION));
      end
    end
  end

endmodule

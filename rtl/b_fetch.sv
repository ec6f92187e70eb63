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
  input  logic [5:0]   request_run,
  input  logic [31:0]  request_index,
  input  logic [10:0]  request_length,
  output logic [3:0]   request_ready [4],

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
  output logic         tag_lane,
  output logic [5:0]   tag_slot,
  output logic         tag_half,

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

  localparam logic [1:0] KIND_A_DATA  = 2'd0;
  localparam logic [1:0] KIND_B_TABLE = 2'd1;
  localparam logic [1:0] KIND_B_DATA  = 2'd2;

  localparam logic [5:0] ID_TABLE    = 6'd2;
  localparam int         FIRST_ID    = 3;
  localparam logic [5:0] DATA_IDS    = 6'd61;
  localparam logic [3:0] A_BUFFER    = 4'd12;
  localparam logic [5:0] PARTITION   = 6'd32;
  localparam int         PENDING     = 32;
  localparam int         TABLE_DEPTH = 2;
  localparam int         DATA_DEPTH  = 2;

  // ---- Request register ----
  // Every offered request is taken into this register at the channel end:
  // the readies below count it, so the crossbar never waits on the queues.
  // A PE has two lanes, so only the low lane bit is kept.
  logic        in_valid;
  logic [1:0]  in_kind;
  logic [1:0]  in_pe;
  logic        in_lane;
  logic [5:0]  in_run;
  logic [31:0] in_index;
  logic [10:0] in_length;
  logic        in_clock;
  logic        in_a;
  logic        in_table;
  logic        in_data;

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_kind   <= request_kind;
    in_pe     <= request_pe;
    in_lane   <= request_lane[0];
    in_run    <= request_run;
    in_index  <= request_index;
    in_length <= request_length;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= request_valid;
    end
  end

  // A B data request of zero length is dropped here, so it takes no ID.
  assign in_a     = in_valid && (in_kind == KIND_A_DATA);
  assign in_table = in_valid && (in_kind == KIND_B_TABLE);
  assign in_data  = in_valid && (in_kind == KIND_B_DATA) && (in_length != 11'd0);

  // ---- Next state of the queues ----
  logic       a_busy_next;
  logic [2:0] table_count_next;

  // ---- Base addresses ----
  // The bases come from the configuration registers at the far edge of the
  // die and are copied here, so that the wire takes a cycle of its own. They
  // change only at the capture of a job's configuration, four cycles or more
  // before its start. A start page is a base plus an offset from the request
  // register, added in two halves: the upper half of the base is also kept
  // plus one, a cycle after the copy, so that both upper sums form at once
  // and the carry of the lower half only selects one.
  localparam int BASES = 3;
  localparam int SPLIT = 14;

  logic [27:0] base_input  [BASES];
  logic [27:0] page_offset [BASES];
  logic [27:0] page_start  [BASES];

  assign base_input[0]  = a_data_base;
  assign base_input[1]  = b_table_base;
  assign base_input[2]  = b_data_base;
  assign page_offset[0] = {4'd0, in_index[31:8]};
  assign page_offset[1] = {5'd0, in_index[31:9]};
  assign page_offset[2] = {4'd0, in_index[31:8]};

  for (genvar b = 0; b < BASES; b++) begin : g_base
    logic [27:0]     base;
    logic [27:SPLIT] base_carried;
    logic [SPLIT:0]  low;
    logic [27:SPLIT] high;
    logic [27:SPLIT] high_carried;

    always_ff @(posedge clk) begin
      base         <= base_input[b];
      base_carried <= base[27:SPLIT] + 1'b1;
    end

    assign low           = {1'b0, base[SPLIT-1:0]} + {1'b0, page_offset[b][SPLIT-1:0]};
    assign high          = base[27:SPLIT] + page_offset[b][27:SPLIT];
    assign high_carried  = base_carried + page_offset[b][27:SPLIT];
    assign page_start[b] = {low[SPLIT] ? high_carried : high, low[SPLIT-1:0]};
  end

  // ---- Partition space ----
  logic [5:0] space [4];

  // ---- A data ----
  // Pieces of at most eight beats, issued against the credits of the PE's
  // 12-beat A buffer.
  logic        a_busy;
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

  assign a_read_valid   = a_busy && (a_credit >= a_piece);
  assign a_read_address = {a_page, a_beat};
  assign a_read_length  = a_piece - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_busy   <= 1'b0;
      a_credit <= A_BUFFER;
    end else begin
      a_busy   <= a_busy_next;
      a_credit <= a_credit - (a_read_grant ? a_piece : 4'd0) + {3'd0, credit_a};
    end
  end

  // A piece that ends on a 4 KB boundary moves the page on by one.
  always_ff @(posedge clk) begin
    if (in_a) begin
      a_page      <= page_start[0];
      a_beat      <= in_index[7:0];
      a_remaining <= in_length;
    end else if (a_read_grant) begin
      a_page      <= a_page + {27'd0, 9'(9'(a_beat) + 9'(a_piece)) >= 9'd256};
      a_beat      <= a_beat + 8'(a_piece);
      a_remaining <= a_remaining - 11'(a_piece * 4'd3);
    end
  end

  // ---- B table entries ----
  // Two entries share a beat, so the read is of the aligned beat and the
  // entry's half is kept for the return. Queue entry: PE, lane, run, half,
  // beat address.
  logic [45:0] table_entry [TABLE_DEPTH];
  logic [45:0] table_head;
  logic        table_write;
  logic        table_read;
  logic [2:0]  table_count;
  logic [1:0]  table_pe;
  logic [7:0]  table_tag;

  logic [9:0]  pending_entry [PENDING];
  logic [4:0]  pending_write;
  logic [4:0]  pending_read;
  logic [5:0]  pending_count;
  logic        pending_pop;

  for (genvar e = 0; e < TABLE_DEPTH; e++) begin : g_table
    logic        entry_clock;
    logic [45:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_table && (table_write == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {in_pe, in_lane, in_run, in_index[0], page_start[1], in_index[8:1]};
    end

    assign table_entry[e] = entry;
  end

  assign table_head         = table_entry[table_read];
  assign table_pe           = table_head[45:44];
  assign table_tag          = table_head[43:36];
  assign table_read_address = table_head[35:0];
  assign table_read_valid   = (table_count != 3'd0) && (space[table_pe] != 6'd0) &&
                              (pending_count != 6'(PENDING));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= 1'd0;
      table_read  <= 1'd0;
      table_count <= 3'd0;
    end else begin
      table_write <= table_write + in_table;
      table_read  <= table_read + table_read_grant;
      table_count <= table_count_next;
    end
  end

  // Entries return in order on their one ID. An entry is written in the
  // cycle after its grant, which comes late from the AR arbiter and so
  // stays off the clock gates' enables; its beat returns cycles later.
  logic       pending_load;
  logic [4:0] pending_slot;
  logic [9:0] pending_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_load <= 1'b0;
    end else begin
      pending_load <= table_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    pending_slot  <= pending_write;
    pending_value <= {table_pe, table_tag};
  end

  for (genvar e = 0; e < PENDING; e++) begin : g_pending
    logic       entry_clock;
    logic [9:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pending_load && (pending_slot == 5'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= pending_value;
    end

    assign pending_entry[e] = entry;
  end

  assign pending_pop = response_valid && (response_id == ID_TABLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write <= 5'd0;
      pending_read  <= 5'd0;
      pending_count <= 6'd0;
    end else begin
      pending_write <= pending_write + {4'd0, table_read_grant};
      pending_read  <= pending_read + {4'd0, pending_pop};
      pending_count <= pending_count + {5'd0, table_read_grant} - {5'd0, pending_pop};
    end
  end

  // ---- B data piece sizes ----
  // A piece is at most 16 beats and stops at the next 4 KB boundary. The
  // first piece of a row is sized in the request register and later ones in
  // the cycle after the previous piece, so no division lies on the AR path.
  logic [5:0] first_chunk;
  logic [4:0] first_needed;
  logic [4:0] first_room;
  logic [4:0] first_piece;
  logic       first_final;

  assign first_chunk  = (in_length > 11'd48) ? 6'd48 : in_length[5:0];
  assign first_needed = 5'(((12'(first_chunk) + 12'd2) * 12'd43) >> 7);
  assign first_room   = (in_index[7:4] == 4'hf) ? (5'd16 - {1'b0, in_index[3:0]}) : 5'd16;
  assign first_piece  = (first_needed < first_room) ? first_needed : first_room;
  assign first_final  = (in_length <= 11'd48) && (first_needed <= first_room);

  // ---- B data queues and issue stages ----
  // Each destination PE has a queue and an issue stage of its own, so a row
  // that waits for its PE's partition, or for its earlier piece, holds back
  // only the rows for that PE. A row takes its ID with the AR of its first
  // piece. One piece of a row is in flight at a time, so the ID table needs
  // no piece counts. Queue entry: lane, run, page, beat, length, first piece,
  // final flag.
  localparam int DATA_WORD = 60;

  logic [DATA_WORD-1:0] data_head      [4];
  logic [2:0]           data_count     [4];
  logic [2:0]           data_count_next[4];
  logic [3:0]           data_push;
  logic [3:0]           data_load;
  logic [3:0]           data_busy;
  logic [3:0]           data_open;
  logic [3:0]           stage_ready;
  logic [3:0]           stage_first;
  logic [3:0]           stage_lane;
  logic [5:0]           stage_run      [4];
  logic [5:0]           stage_id       [4];
  logic [35:0]          stage_address  [4];
  logic [4:0]           stage_piece    [4];
  logic [3:0]           retire_current;
  logic [1:0]           data_pick;
  logic                 retire;
  logic [5:0]           free_id;
  logic [63:FIRST_ID]   free_onehot;

  // An ID is free again after the last beat of its row: the last beat of a
  // piece when no piece of the row is left to issue.
  assign retire = response_valid && response_last && (response_id >= 6'(FIRST_ID));

  for (genvar q = 0; q < 4; q++) begin : g_data
    logic [DATA_WORD-1:0] entry [DATA_DEPTH];
    logic                 write;
    logic                 read;
    logic                 grant;
    logic                 first;
    logic                 lane;
    logic [5:0]           run;
    logic [5:0]           id;
    logic [27:0]          page;
    logic [7:0]           beat;
    logic [10:0]          remaining;
    logic [4:0]           piece;
    logic                 final_piece;
    logic [5:0]           next_chunk;
    logic [4:0]           next_needed;
    logic [4:0]           next_room;

    assign data_push[q] = in_data && (in_pe == 2'(q));
    assign grant        = data_read_grant && (data_pick == 2'(q));

    // Queue
    for (genvar e = 0; e < DATA_DEPTH; e++) begin : g_entry
      logic                 entry_clock;
      logic [DATA_WORD-1:0] word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (data_push[q] && (write == 1'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        word <= {in_lane, in_run, page_start[2], in_index[7:0], in_length, first_piece, first_final};
      end

      assign entry[e] = word;
    end

    assign data_head[q] = entry[read];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write         <= 1'd0;
        read          <= 1'd0;
        data_count[q] <= 3'd0;
      end else begin
        write         <= write + data_push[q];
        read          <= read + data_load[q];
        data_count[q] <= data_count_next[q];
      end
    end

    assign data_count_next[q] = data_count[q] + {2'd0, data_push[q]} - {2'd0, data_load[q]};

    // Issue stage
    // The stage loads the next row in the cycle its last piece is granted.
    assign next_chunk  = (remaining > 11'd48) ? 6'd48 : remaining[5:0];
    assign next_needed = 5'(((12'(next_chunk) + 12'd2) * 12'd43) >> 7);
    assign next_room   = (beat[7:4] == 4'hf) ? (5'd16 - {1'b0, beat[3:0]}) : 5'd16;

    assign data_load[q]      = (data_count[q] != 3'd0) && (!data_busy[q] || (grant && final_piece));
    assign stage_ready[q]    = data_busy[q] && !data_open[q] && (space[q] >= {1'b0, piece}) &&
                               (!first || (free_onehot != '0));
    assign retire_current[q] = retire && data_open[q] && (response_id == id);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_busy[q] <= 1'b0;
        data_open[q] <= 1'b0;
      end else begin
        if (data_load[q]) begin
          data_busy[q] <= 1'b1;
        end else if (grant && final_piece) begin
          data_busy[q] <= 1'b0;
        end
        if (grant && !final_piece) begin
          data_open[q] <= 1'b1;
        end else if (retire_current[q]) begin
          data_open[q] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (data_load[q]) begin
        first <= 1'b1;
      end else if (grant) begin
        first <= 1'b0;
      end
      if (grant && first) begin
        id <= free_id;
      end
    end

    always_ff @(posedge clk) begin
      if (data_load[q]) begin
        {lane, run, page, beat, remaining, piece, final_piece} <= data_head[q];
      end else if (grant) begin
        page      <= page + {27'd0, 9'(9'(beat) + 9'(piece)) >= 9'd256};
        beat      <= beat + 8'(piece);
        remaining <= remaining - 11'(piece * 5'd3);
      end else begin
        piece       <= (next_needed < next_room) ? next_needed : next_room;
        final_piece <= (remaining <= 11'd48) && (next_needed <= next_room);
      end
    end

    assign stage_first[q]   = first;
    assign stage_lane[q]    = lane;
    assign stage_run[q]     = run;
    assign stage_id[q]      = id;
    assign stage_address[q] = {page, beat};
    assign stage_piece[q]   = piece;
  end

  // ---- B data issue ----
  // The AR arbiter sees one stage at a time. The pick is a register, so the
  // AR path holds only a four-way select behind it. It stays on a stage that
  // is ready and not granted, and otherwise moves on to the next ready stage
  // round robin.
  logic       pick_stay;
  logic [1:0] pick_next;

  always_comb begin
    logic found;
    found     = 1'b0;
    pick_next = data_pick;
    for (int i = 1; i < 4; i++) begin
      if (!found && stage_ready[2'(data_pick + 2'(i))]) begin
        found     = 1'b1;
        pick_next = 2'(data_pick + 2'(i));
      end
    end
  end

  assign pick_stay = stage_ready[data_pick] && !data_read_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_pick <= 2'd0;
    end else if (!pick_stay) begin
      data_pick <= pick_next;
    end
  end

  assign data_read_valid   = stage_ready[data_pick];
  assign data_read_id      = stage_first[data_pick] ? free_id : stage_id[data_pick];
  assign data_read_address = stage_address[data_pick];
  assign data_read_length  = 4'(stage_piece[data_pick] - 5'd1);

  // ---- ID table ----
  // The lowest free ID is kept in a register, found a cycle ahead from the
  // registered busy flags both with and without the ID shown now, so the
  // late grant only selects between them. An ID retired in this cycle is
  // seen free a cycle later.
  logic [63:FIRST_ID] id_busy;
  logic [63:FIRST_ID] id_taken;
  logic [63:FIRST_ID] id_retired;
  logic [63:FIRST_ID] free_lowest;
  logic [63:FIRST_ID] free_after;
  logic [8:0]         id_entry [FIRST_ID:63];

  always_comb begin
    logic below;
    logic below_after;
    id_taken    = (data_read_grant && stage_first[data_pick]) ? free_onehot : '0;
    below       = 1'b0;
    below_after = 1'b0;
    for (int i = FIRST_ID; i < 64; i++) begin
      free_lowest[i] = !id_busy[i] && !below;
      free_after[i]  = !id_busy[i] && !free_onehot[i] && !below_after;
      below          = below || !id_busy[i];
      below_after    = below_after || (!id_busy[i] && !free_onehot[i]);
    end
    for (int i = FIRST_ID; i < 64; i++) begin
      id_retired[i] = retire && (retire_current == 4'd0) && (response_id == 6'(i));
    end
  end

  always_comb begin
    free_id = 6'd0;
    for (int i = FIRST_ID; i < 64; i++) begin
      free_id = free_id | (free_onehot[i] ? 6'(i) : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_busy     <= '0;
      free_onehot <= {{(63 - FIRST_ID){1'b0}}, 1'b1};
    end else begin
      id_busy     <= (id_busy | id_taken) & ~id_retired;
      free_onehot <= (id_taken != '0) ? free_after : free_lowest;
    end
  end

  // As the pending entries, an ID's entry is written in the cycle after
  // its grant.
  logic [63:FIRST_ID] id_load;
  logic [8:0]         id_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_load <= '0;
    end else begin
      id_load <= id_taken;
    end
  end

  always_ff @(posedge clk) begin
    id_value <= {data_pick, stage_lane[data_pick], stage_run[data_pick]};
  end

  for (genvar i = FIRST_ID; i < 64; i++) begin : g_id
    logic       entry_clock;
    logic [8:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (id_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= id_value;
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
                    - ((data_read_grant && (data_pick == 2'(q))) ? {1'b0, stage_piece[q]} : 6'd0)
                    + {5'd0, release_beat[q]};
      end
    end
  end

  // ---- Request acceptance ----
  // A request offered now lands in the queues two cycles on, so the readies
  // leave room for the one in the request register. B data readiness is
  // given for each PE's queue. Kind 3 is not defined and is taken and
  // dropped. The readies are registers, set from the next state of the
  // queues and the request taken in this cycle, because the crossbar's
  // arbiter reads them in the cycle that it fills the request register.
  logic       taken_a;
  logic       taken_table;
  logic [3:0] taken_data;
  logic       ready_a;
  logic       ready_table;
  logic [3:0] ready_data;

  assign taken_a          = request_valid && (request_kind == KIND_A_DATA);
  assign taken_table      = request_valid && (request_kind == KIND_B_TABLE);
  assign a_busy_next      = in_a ? (in_length != 11'd0) : (a_busy && !(a_read_grant && a_final));
  assign table_count_next = table_count + {2'd0, in_table} - {2'd0, table_read_grant};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      taken_data[q] = request_valid && (request_kind == KIND_B_DATA) && (request_pe == 2'(q));
    end
  end

  // The request taken now comes late from across the die, so it only
  // selects between readies formed from the queues' next state. A B data
  // request counts here even at zero length, which costs at most a cycle of
  // readiness and keeps the length compare off this path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_a     <= 1'b1;
      ready_table <= 1'b1;
      ready_data  <= 4'hf;
    end else begin
      ready_a     <= taken_a ? 1'b0 : !a_busy_next;
      ready_table <= taken_table ? (table_count_next < 3'(TABLE_DEPTH - 1)) : (table_count_next < 3'(TABLE_DEPTH));
      for (int q = 0; q < 4; q++) begin
        ready_data[q] <= taken_data[q] ? (data_count_next[q] < 3'(DATA_DEPTH - 1)) :
                                         (data_count_next[q] < 3'(DATA_DEPTH));
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      request_ready[q] = {1'b1, ready_data[q], ready_table, ready_a};
    end
  end

  // ---- Response tags ----
  always_comb begin
    tag_pe   = 2'd0;
    tag_lane = 1'b0;
    tag_slot = 6'd0;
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

  assign idle = !in_valid && !a_busy && (table_count == 3'd0) && (data_count[0] == 3'd0) &&
                (data_count[1] == 3'd0) && (data_count[2] == 3'd0) && (data_count[3] == 3'd0) &&
                (data_busy == 4'd0) && (id_busy == '0) && (pending_count == 6'd0);

  // ---- Checks ----
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(pending_pop && pending_count == 6'd0));
      assert (!(request_valid && request_lane[1]));
      assert (!(retire && (retire_current == 4'd0) && !id_busy[response_id]));
      assert ((retire_current & (retire_current - 4'd1)) == 4'd0);
      assert (!(in_a && a_busy));
      assert (!(in_table && table_count == 3'(TABLE_DEPTH)));
      assert (!(in_data && data_count[in_pe] == 3'(DATA_DEPTH)));
      assert (!(a_read_grant && !a_read_valid));
      assert (!(table_read_grant && !table_read_valid));
      assert (!(data_read_grant && !data_read_valid));
      assert (!(credit_a && a_credit == A_BUFFER));
      assert (ready_a == (!a_busy && !in_a));
      assert (ready_table == ((table_count + {2'd0, in_table}) < 3'(TABLE_DEPTH)));
      assert (!(data_read_grant && stage_first[data_pick] && id_busy[data_read_id]));
      for (int q = 0; q < 4; q++) begin
        assert (!(release_beat[q] && space[q] == PARTITION));
        assert (!ready_data[q] || ((data_count[q] + {2'd0, data_push[q]}) < 3'(DATA_DEPTH)));
        assert (!(data_load[q] && data_open[q]));
      end
    end
  end

endmodule

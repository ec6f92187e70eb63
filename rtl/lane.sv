// ----------------------------------------------------------------------------
// lane.sv  Multiply-merge lane of a PE
// ----------------------------------------------------------------------------

module lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         adm_valid,
  output logic         adm_ready,
  input  logic [21:0]  adm_index,
  input  logic [5:0]   adm_runs,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         adm_last,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   adm_slot,

  input  logic         run_valid,
  input  logic [5:0]   run_slot,
  input  logic [15:0]  run_value,
  input  logic [1:0]   run_channel,

  input  logic         lbeat_valid,
  output logic         lbeat_ready,
  input  logic         lbeat_desc,
  input  logic [5:0]   lbeat_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] lbeat_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         dreq_valid,
  input  logic         dreq_ready,
  output logic [1:0]   dreq_channel,
  output logic [31:0]  dreq_offset,
  output logic [10:0]  dreq_length,
  output logic [5:0]   dreq_slot,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [1:0]   out_kind,
  output logic [21:0]  out_index,
  output logic [10:0]  out_size,
  output logic         out_overflow,
  output logic [23:0]  out_column,
  output logic [31:0]  out_value,

  output logic         product_pulse,
  output logic         overflow_pulse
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

  localparam int          ROWS          = 9;
  localparam int          SLOTS         = 64;
  localparam int          PASS_DEPTH    = 4;
  localparam logic [1:0]  KIND_START    = 2'd0;
  localparam logic [1:0]  KIND_ELEMENT  = 2'd1;
  localparam logic [1:0]  KIND_END      = 2'd2;

  localparam logic [2:0]  RESERVE_IDLE  = 3'd0;
  localparam logic [2:0]  RESERVE_SCAN  = 3'd1;
  localparam logic [2:0]  RESERVE_ROOM  = 3'd2;
  localparam logic [2:0]  RESERVE_ISSUE = 3'd3;

  localparam logic [1:0]  SCHEDULE_IDLE = 2'd0;
  localparam logic [1:0]  SCHEDULE_LOAD = 2'd1;
  localparam logic [1:0]  SCHEDULE_NEXT = 2'd2;
  localparam logic [1:0]  SCHEDULE_WAIT = 2'd3;

  function automatic logic [3:0] next_row(input logic [3:0] row);
    next_row = (row == 4'(ROWS - 1)) ? 4'd0 : row + 4'd1;
  endfunction

  // ---- Row ring ----

  logic [21:0] row_index    [ROWS];
  logic [5:0]  row_runs     [ROWS];
  logic [10:0] row_size     [ROWS];
  logic        row_overflow [ROWS];
  logic        row_reserved [ROWS];

  logic [3:0]  admit_row;
  logic [3:0]  row_count;
  logic [6:0]  slot_used;
  logic [5:0]  slot_head;
  logic [5:0]  admit_slots;
  logic        admit;

  // admission
  always_comb begin
    admit_slots = (adm_runs > 6'd32) ? 6'd0 : adm_runs;
    adm_ready   = (row_count != 4'(ROWS)) && ({1'b0, slot_used} + {2'b0, admit_slots} <= 8'(SLOTS));
    adm_slot    = slot_head;
    admit       = adm_valid && adm_ready;
  end

  // ---- Run table ----

  // The word of a slot holds the B row offset until the data request is
  // issued, then the next queue position (bits 9:0) and the elements still
  // to arrive (bits 20:10).
  logic [15:0]      run_table_value   [SLOTS];
  logic [1:0]       run_table_channel [SLOTS];
  logic [10:0]      run_table_length  [SLOTS];
  logic [31:0]      run_table_word    [SLOTS];
  logic [SLOTS-1:0] run_table_desc;
  logic [SLOTS-1:0] run_table_done;

  // Each reader of the table has its own read port, selected by a register
  // or by the beat buffer's head alone: a 64-to-1 read behind a shared
  // select would be the longest path of the lane.
  logic [10:0] table_length;
  logic [10:0] schedule_length;
  logic [31:0] request_word;
  logic [1:0]  request_channel;
  logic [15:0] beat_value;

  logic [10:0] desc_length;
  logic        desc_take;
  logic        beat_fresh;

  always_comb begin
    desc_length = (lbeat_data[63:43] != 21'd0) ? 11'h7FF : lbeat_data[42:32];
  end

  // ---- Reservation ----

  logic [2:0]  reserve_state;
  logic [5:0]  reserve_first;
  logic [3:0]  reserve_row;
  logic [3:0]  reserve_pending;
  logic [5:0]  reserve_run;
  logic [10:0] reserve_sum;
  logic        reserve_over;
  logic [9:0]  reserve_position;
  logic [5:0]  reserve_slot;
  logic [5:0]  reserve_runs;
  logic [11:0] reserve_next_sum;
  logic        reserve_scan_end;
  logic        reserve_overflow;
  logic [10:0] reserve_need;
  logic [10:0] queue_alloc;
  logic [10:0] queue_free;
  logic [10:0] queue_used;
  logic        reserve_room;
  logic        reserve_done;
  logic        reserve_desc_take;
  logic        reserve_issue_step;
  logic        dreq_load;
  logic        issue_write_free;
  logic        issue_write_valid;
  logic [5:0]  issue_write_slot;
  logic [20:0] issue_write_word;
  logic [10:0] issue_length;

  always_comb begin
    reserve_runs       = row_runs[reserve_row];
    reserve_next_sum   = {1'b0, reserve_sum} + {1'b0, table_length};
    reserve_scan_end   = (reserve_run == reserve_runs) || (reserve_runs > 6'd32);
    reserve_overflow   = reserve_over || ((reserve_runs > 6'd8) && (reserve_sum > 11'd512));
    reserve_need       = (reserve_runs > 6'd8) ? {reserve_sum[9:0], 1'b0} : reserve_sum;
    queue_used         = queue_alloc - queue_free;
    reserve_room       = ({1'b0, queue_used} + {1'b0, reserve_need}) <= 12'd1024;
    reserve_desc_take  = (reserve_state == RESERVE_SCAN) && !reserve_scan_end && run_table_desc[reserve_slot];
    issue_length       = table_length;
    issue_write_free   = !issue_write_valid || !beat_fresh;
    dreq_load          = (reserve_state == RESERVE_ISSUE) && (reserve_run != reserve_runs) && issue_write_free &&
                         (issue_length != 11'd0) && (!dreq_valid || dreq_ready);
    reserve_issue_step = (reserve_state == RESERVE_ISSUE) && (reserve_run != reserve_runs) && issue_write_free &&
                         ((issue_length == 11'd0) || dreq_load);
    reserve_done       = ((reserve_state == RESERVE_ROOM) && reserve_overflow) ||
                         ((reserve_state == RESERVE_ISSUE) && (reserve_run == reserve_runs) && !issue_write_valid);
  end

  // state and row pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_state <= RESERVE_IDLE;
      reserve_row   <= 4'd0;
    end else begin
      case (reserve_state)
        RESERVE_IDLE: begin
          if (reserve_pending != 4'd0)
            reserve_state <= RESERVE_SCAN;
        end
        RESERVE_SCAN: begin
          if (reserve_scan_end)
            reserve_state <= RESERVE_ROOM;
        end
        RESERVE_ROOM: begin
          if (reserve_overflow)
            reserve_state <= RESERVE_IDLE;
          else if (reserve_room)
            reserve_state <= RESERVE_ISSUE;
        end
        default: begin
          if (reserve_done)
            reserve_state <= RESERVE_IDLE;
        end
      endcase
      if (reserve_done)
        reserve_row <= next_row(reserve_row);
    end
  end

  // scan sum and slot walk
  always_ff @(posedge clk) begin
    case (reserve_state)
      RESERVE_IDLE: begin
        reserve_run  <= 6'd0;
        reserve_slot <= reserve_first;
        reserve_sum  <= 11'd0;
        reserve_over <= (reserve_runs > 6'd32);
      end
      RESERVE_SCAN: begin
        if (reserve_desc_take) begin
          reserve_run  <= reserve_run + 6'd1;
          reserve_slot <= reserve_slot + 6'd1;
          if (reserve_next_sum > 12'd1024)
            reserve_over <= 1'b1;
          else
            reserve_sum <= reserve_next_sum[10:0];
        end
      end
      RESERVE_ROOM: begin
        reserve_run      <= 6'd0;
        reserve_slot     <= reserve_first;
        reserve_position <= queue_alloc[9:0];
      end
      default: begin
        if (reserve_issue_step) begin
          reserve_run      <= reserve_run + 6'd1;
          reserve_slot     <= reserve_slot + 6'd1;
          reserve_position <= reserve_position + issue_length[9:0];
        end
      end
    endcase
  end

  // ---- Data requests ----

  always_ff @(posedge clk) begin
    if (!rst_n)
      dreq_valid <= 1'b0;
    else if (dreq_load)
      dreq_valid <= 1'b1;
    else if (dreq_ready)
      dreq_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (dreq_load) begin
      dreq_channel <= request_channel;
      dreq_offset  <= request_word;
      dreq_length  <= issue_length;
      dreq_slot    <= reserve_slot;
    end
  end

  // ---- Insert: beat register ----

  logic         beat_valid;
  logic [5:0]   beat_slot;
  logic [119:0] beat_data;
  logic [15:0]  beat_a;
  logic [9:0]   beat_position;
  logic [1:0]   beat_count;
  logic [1:0]   beat_element;
  logic         beat_final;
  logic         insert_stall;
  logic         beat_issue;
  logic         beat_last_element;
  logic         beat_take;
  logic [10:0]  beat_remaining;
  logic [20:0]  beat_update;
  logic [20:0]  beat_word;
  logic [1:0]   beat_new_count;

  // The run's word is written back in the cycle after the beat is taken. The
  // next beat of the same run cannot be taken in that cycle: only a run's
  // last beat holds fewer than three elements.
  always_comb begin
    beat_issue        = beat_valid && !insert_stall;
    beat_last_element = (beat_element == beat_count - 2'd1);
    if (lbeat_desc)
      lbeat_ready = !beat_fresh && !issue_write_valid;
    else
      lbeat_ready = !beat_valid || (beat_issue && beat_last_element);
    beat_take         = lbeat_valid && !lbeat_desc && lbeat_ready;
    desc_take         = lbeat_valid && lbeat_desc && lbeat_ready;
    beat_update       = {beat_remaining - {9'd0, beat_count}, beat_position + {8'd0, beat_count}};
    beat_word         = run_table_word[lbeat_slot][20:0];
    beat_value        = run_table_value[lbeat_slot];
    request_word      = run_table_word[reserve_slot];
    request_channel   = run_table_channel[reserve_slot];
    beat_new_count    = (beat_word[20:10] > 11'd3) ? 2'd3 : beat_word[11:10];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_fresh <= 1'b0;
    else
      beat_fresh <= beat_take;
  end

  // protocol checks: a data beat belongs to a requested run with elements
  // still to come, never follows its run's previous beat by one cycle, and
  // never meets its run's request step still held
  always_ff @(posedge clk) begin
    if (rst_n && beat_take && checks_on) begin
      assert (beat_new_count != 2'd0);
      assert (!beat_fresh || (lbeat_slot != beat_slot));
      assert (!issue_write_valid || (lbeat_slot != issue_write_slot));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else if (beat_take)
      beat_valid <= (beat_new_count != 2'd0);
    else if (beat_issue && beat_last_element)
      beat_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      beat_slot     <= lbeat_slot;
      beat_data     <= lbeat_data[119:0];
      beat_a        <= beat_value;
      beat_position  <= beat_word[9:0];
      beat_remaining <= beat_word[20:10];
      beat_count     <= beat_new_count;
      beat_element   <= 2'd0;
      beat_final     <= (beat_word[20:10] <= 11'd3);
    end else if (beat_issue) begin
      beat_element  <= beat_element + 2'd1;
    end
  end

  // ---- Insert: multiply and queue write request ----

  // The product is packed after the multiplier register and goes straight to
  // the queue write port, so the multiply stage also waits for the grant.
  logic [39:0] element;
  logic [31:0] product;
  logic        write_valid;
  logic [23:0] write_column;
  logic [63:0] write_entry;
  logic [9:0]  write_position;
  logic [5:0]  write_slot;
  logic        write_last;
  logic        write_granted;

  always_comb begin
    case (beat_element)
      2'd0:    element = beat_data[39:0];
      2'd1:    element = beat_data[79:40];
      default: element = beat_data[119:80];
    endcase
  end

  bf16_mul u_mul (
    .clk     (clk),
    .enable  (!insert_stall),
    .a       (beat_a),
    .b       (element[15:0]),
    .product (product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else if (!insert_stall)
      write_valid <= beat_valid;
  end

  always_ff @(posedge clk) begin
    if (!insert_stall) begin
      write_column   <= element[39:16];
      write_position <= beat_position + {8'd0, beat_element};
      write_slot     <= beat_slot;
      write_last     <= beat_final && beat_last_element;
    end
  end

  always_comb begin
    write_entry  = {write_column, product, 8'd0};
    insert_stall = write_valid && !write_granted;
  end

  // ---- Run table writes ----

  // The word has one write port. A beat's write-back goes first, then a
  // held request step, then a table entry, which waits while a step is held.
  logic        word_write;
  logic [5:0]  word_slot;
  logic [31:0] word_data;

  always_comb begin
    word_write = beat_fresh || issue_write_valid || desc_take;
    if (beat_fresh) begin
      word_slot = beat_slot;
      word_data = {11'd0, beat_update};
    end else if (issue_write_valid) begin
      word_slot = issue_write_slot;
      word_data = {11'd0, issue_write_word};
    end else begin
      word_slot = lbeat_slot;
      word_data = lbeat_data[31:0];
    end
  end

  // held request step
  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_write_valid <= 1'b0;
    else if (reserve_issue_step)
      issue_write_valid <= 1'b1;
    else if (!beat_fresh)
      issue_write_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reserve_issue_step) begin
      issue_write_slot <= reserve_slot;
      issue_write_word <= {issue_length, reserve_position};
    end
  end

  // values, lengths and words
  always_ff @(posedge clk) begin
    if (run_valid) begin
      run_table_value[run_slot]   <= run_value;
      run_table_channel[run_slot] <= run_channel;
    end
    if (desc_take)
      run_table_length[lbeat_slot] <= desc_length;
    if (word_write)
      run_table_word[word_slot] <= word_data;
  end

  // entry and completion flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_table_desc <= '0;
      run_table_done <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (desc_take && (lbeat_slot == 6'(s))) begin
          run_table_desc[s] <= 1'b1;
          run_table_done[s] <= (desc_length == 11'd0);
        end else begin
          if (reserve_desc_take && (reserve_slot == 6'(s)))
            run_table_desc[s] <= 1'b0;
          if (write_granted && write_last && (write_slot == 6'(s)))
            run_table_done[s] <= 1'b1;
        end
      end
    end
  end

  // ---- Queues ----

  logic [3:0]       queue_write_valid;
  logic [3:0][7:0]  queue_write_address;
  logic [3:0][63:0] queue_write_data;
  logic [3:0]       queue_write_grant;
  logic [3:0]       queue_read_valid;
  logic [3:0]       queue_read_grant;
  logic [3:0][63:0] queue_read_data;

  logic        writeback_valid;
  logic [9:0]  writeback_position;
  logic [55:0] writeback_entry;
  logic        writeback_granted;

  logic [7:0]       leaf_read_request;
  logic [7:0][9:0]  leaf_read_position;
  logic [7:0]       leaf_read_grant;
  logic [7:0]       leaf_read_clear;
  logic [2:0]       read_leaf;
  logic [2:0]       read_leaf_any;
  logic             read_found_clear;
  logic             read_valid;
  logic [1:0]       read_macro;
  logic             read_granted;
  logic [1:0]       read_return_macro;
  logic [55:0]      read_return;

  // write-back before inserts
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (writeback_valid && (writeback_position[1:0] == 2'(m))) begin
        queue_write_valid[m]   = 1'b1;
        queue_write_address[m] = writeback_position[9:2];
        queue_write_data[m]    = {writeback_entry, 8'd0};
      end else begin
        queue_write_valid[m]   = write_valid && (write_position[1:0] == 2'(m));
        queue_write_address[m] = write_position[9:2];
        queue_write_data[m]    = write_entry;
      end
    end

    // one head read per cycle, preferably from a macro that no write takes
    read_leaf        = 3'd0;
    read_leaf_any    = 3'd0;
    read_found_clear = 1'b0;
    for (int j = 7; j >= 0; j--) begin
      leaf_read_clear[j] = leaf_read_request[j] && !queue_write_grant[leaf_read_position[j][1:0]];
      if (leaf_read_clear[j])
        read_leaf = 3'(j);
      if (leaf_read_request[j])
        read_leaf_any = 3'(j);
    end
    read_found_clear = |leaf_read_clear;
    if (!read_found_clear)
      read_leaf = read_leaf_any;
    read_valid   = |leaf_read_request;
    read_macro   = leaf_read_position[read_leaf][1:0];
    for (int m = 0; m < 4; m++)
      queue_read_valid[m] = read_valid && (read_macro == 2'(m));
    read_granted = queue_read_grant[read_macro];
    for (int j = 0; j < 8; j++)
      leaf_read_grant[j] = read_granted && (read_leaf == 3'(j));
    read_return  = queue_read_data[read_return_macro][63:8];
    writeback_granted = writeback_valid && queue_write_grant[writeback_position[1:0]];
    write_granted     = write_valid && queue_write_grant[write_position[1:0]] &&
                        !(writeback_valid && (writeback_position[1:0] == write_position[1:0]));
  end

  for (genvar m = 0; m < 4; m++) begin : g_queue
    queue u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_valid   (queue_write_valid[m]),
      .write_address (queue_write_address[m]),
      .write_data    (queue_write_data[m]),
      .write_grant   (queue_write_grant[m]),
      .read_valid    (queue_read_valid[m]),
      .read_address  (leaf_read_position[read_leaf][9:2]),
      .read_grant    (queue_read_grant[m]),
      .read_data     (queue_read_data[m])
    );
  end

  // read return
  always_ff @(posedge clk) begin
    if (read_granted)
      read_return_macro <= read_macro;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_pulse <= 1'b0;
    else
      product_pulse <= write_granted;
  end

  // ---- Merge clock ----

  logic merge_clk;
  logic merge_busy;
  logic merge_advance;
  logic tail_take;
  logic gate_enable;

  logic        combined_valid;
  logic [56:0] combined_entry;

  always_comb begin
    merge_advance = merge_busy && !(combined_valid && !tail_take);
    gate_enable   = !rst_n || merge_advance;
  end

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // ---- Leaves ----

  logic [7:0]        leaf_load;
  logic [9:0]        leaf_load_start;
  logic [10:0]       leaf_load_length;
  logic [7:0]        leaf_idle;
  logic [7:0]        leaf_valid;
  logic [7:0][56:0]  leaf_head;
  logic [7:0]        leaf_pop;

  for (genvar j = 0; j < 8; j++) begin : g_leaf
    merge_leaf u_leaf (
      .clk           (clk),
      .rst_n         (rst_n),
      .load          (leaf_load[j]),
      .load_start    (leaf_load_start),
      .load_length   (leaf_load_length),
      .idle          (leaf_idle[j]),
      .read_request  (leaf_read_request[j]),
      .read_position (leaf_read_position[j]),
      .read_grant    (leaf_read_grant[j]),
      .read_data     (read_return),
      .head_valid    (leaf_valid[j]),
      .head          (leaf_head[j]),
      .pop           (leaf_pop[j])
    );
  end

  // ---- Merge tree ----

  // Nodes 0 to 3 take leaf pairs, 4 and 5 take node pairs, 6 is the root.
  logic [6:0]       node_valid;
  logic [6:0][56:0] node_head;
  logic [6:0]       node_pop;
  logic [6:0]       node_left_pop;
  logic [6:0]       node_right_pop;

  for (genvar n = 0; n < 4; n++) begin : g_node_leaf
    merge_node u_node (
      .clk         (merge_clk),
      .rst_n       (rst_n),
      .left_valid  (leaf_valid[2 * n]),
      .left_head   (leaf_head[2 * n]),
      .left_pop    (node_left_pop[n]),
      .right_valid (leaf_valid[2 * n + 1]),
      .right_head  (leaf_head[2 * n + 1]),
      .right_pop   (node_right_pop[n]),
      .out_valid   (node_valid[n]),
      .out_head    (node_head[n]),
      .out_pop     (node_pop[n])
    );
  end

  for (genvar n = 4; n < 7; n++) begin : g_node_inner
    merge_node u_node (
      .clk         (merge_clk),
      .rst_n       (rst_n),
      .left_valid  (node_valid[2 * (n - 4)]),
      .left_head   (node_head[2 * (n - 4)]),
      .left_pop    (node_left_pop[n]),
      .right_valid (node_valid[2 * (n - 4) + 1]),
      .right_head  (node_head[2 * (n - 4) + 1]),
      .right_pop   (node_right_pop[n]),
      .out_valid   (node_valid[n]),
      .out_head    (node_head[n]),
      .out_pop     (node_pop[n])
    );
  end

  // Leaves run on the free clock, so their pops count only in cycles in
  // which the merge clock ticks.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      leaf_pop[2 * n]     = node_left_pop[n] && merge_advance;
      leaf_pop[2 * n + 1] = node_right_pop[n] && merge_advance;
    end
    for (int n = 4; n < 7; n++) begin
      node_pop[2 * (n - 4)]     = node_left_pop[n];
      node_pop[2 * (n - 4) + 1] = node_right_pop[n];
    end
    node_pop[6] = node_valid[6];
  end

  // ---- Combine levels ----

  logic [2:0]       level_busy;
  logic [3:0]       level_valid;
  logic [3:0][56:0] level_entry;

  always_comb begin
    level_valid[0] = node_valid[6];
    level_entry[0] = node_head[6];
  end

  for (genvar l = 0; l < 3; l++) begin : g_level
    combine_level u_level (
      .clk       (merge_clk),
      .rst_n     (rst_n),
      .in_valid  (level_valid[l]),
      .in_entry  (level_entry[l]),
      .out_valid (level_valid[l + 1]),
      .out_entry (level_entry[l + 1]),
      .busy      (level_busy[l])
    );
  end

  always_comb begin
    combined_valid = level_valid[3];
    combined_entry = level_entry[3];
    merge_busy     = (|leaf_valid) || (|node_valid) || (|level_busy);
  end

  // ---- Pass list ----

  // One entry per pass in the merge pipeline: last pass of its row (output)
  // or a first-pass group written back, with the group and the row.
  logic [PASS_DEPTH-1:0] pass_last;
  logic [1:0]            pass_group [PASS_DEPTH];
  logic [3:0]            pass_row   [PASS_DEPTH];
  logic [1:0]            pass_write;
  logic [1:0]            pass_root;
  logic [1:0]            pass_read;
  logic [2:0]            pass_count;
  logic                  pass_push;
  logic                  pass_push_last;
  logic [1:0]            pass_push_group;
  logic                  pass_pop;
  logic                  pass_space;
  logic                  root_end;
  logic [3:0]            root_row;
  logic                  queue_release;
  logic [10:0]           release_need;

  // A pass's sentinel leaves the root only after every leaf has read its
  // whole run, so the queue space of a row is freed when the sentinel of its
  // last pass does, ahead of the combine levels and the output.
  always_comb begin
    pass_space    = (pass_count != 3'(PASS_DEPTH));
    root_end      = merge_advance && node_valid[6] && node_head[6][56];
    root_row      = pass_row[pass_root];
    queue_release = root_end && pass_last[pass_root];
    release_need  = (row_runs[root_row] > 6'd8) ? {row_size[root_row][9:0], 1'b0} : row_size[root_row];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_write <= 2'd0;
      pass_root  <= 2'd0;
      pass_read  <= 2'd0;
      pass_count <= 3'd0;
    end else begin
      if (pass_push)
        pass_write <= pass_write + 2'd1;
      if (root_end)
        pass_root <= pass_root + 2'd1;
      if (pass_pop)
        pass_read <= pass_read + 2'd1;
      pass_count <= pass_count + {2'd0, pass_push} - {2'd0, pass_pop};
    end
  end

  // ---- Pass scheduler ----

  logic [1:0]  schedule_state;
  logic [5:0]  schedule_first;
  logic [9:0]  schedule_base;
  logic [9:0]  schedule_need;
  logic [3:0]  schedule_row;
  logic [3:0]  schedule_pending;
  logic [1:0]  schedule_group;
  logic [3:0]  schedule_leaf;
  logic [3:0]  schedule_runs;
  logic        schedule_second;
  logic [9:0]  schedule_start;
  logic [5:0]  schedule_slot;
  logic [5:0]  schedule_row_runs;
  logic        schedule_two_pass;
  logic        schedule_begin;
  logic        schedule_leaf_ready;
  logic        schedule_rest_idle;
  logic        schedule_more_groups;
  logic [5:0]  schedule_left_runs;
  logic [2:0]  writeback_outstanding;
  logic [9:0]  writeback_pointer;
  logic [10:0] writeback_length;
  logic [10:0] intermediate_length [4];
  logic        schedule_wait_done;
  logic        schedule_finish;
  logic        slot_release;
  logic [5:0]  release_runs;

  always_comb begin
    schedule_row_runs    = row_runs[schedule_row];
    schedule_two_pass    = !row_overflow[schedule_row] && (schedule_row_runs > 6'd8);
    schedule_need        = (schedule_row_runs > 6'd8) ? {row_size[schedule_row][8:0], 1'b0} : row_size[schedule_row][9:0];
    schedule_begin       = (schedule_state == SCHEDULE_IDLE) && (schedule_pending != 4'd0) &&
                           row_reserved[schedule_row] && pass_space;
    schedule_left_runs   = schedule_row_runs - {1'b0, schedule_group + 2'd1, 3'd0};
    schedule_more_groups = ({1'b0, schedule_group + 2'd1, 3'd0} < schedule_row_runs) && (schedule_group != 2'd3);
    schedule_wait_done   = (schedule_state == SCHEDULE_WAIT) && (writeback_outstanding == 3'd0) &&
                           !writeback_valid && pass_space;

    schedule_rest_idle = 1'b1;
    for (int j = 0; j < 8; j++) begin
      if ((4'(j) >= schedule_leaf) && !leaf_idle[j])
        schedule_rest_idle = 1'b0;
    end

    schedule_leaf_ready = leaf_idle[schedule_leaf[2:0]] && (schedule_second || run_table_done[schedule_slot]);
    table_length        = run_table_length[reserve_slot];
    schedule_length     = run_table_length[schedule_slot];

    leaf_load        = 8'd0;
    leaf_load_start  = schedule_start;
    leaf_load_length = schedule_second ? intermediate_length[schedule_leaf[1:0]] : schedule_length;
    if (schedule_state == SCHEDULE_LOAD) begin
      if (schedule_leaf < schedule_runs) begin
        if (schedule_leaf_ready)
          leaf_load[schedule_leaf[2:0]] = 1'b1;
      end else if (schedule_rest_idle) begin
        leaf_load_length = 11'd0;
        for (int j = 0; j < 8; j++) begin
          if (4'(j) >= schedule_leaf)
            leaf_load[j] = 1'b1;
        end
      end
    end

    schedule_finish = (schedule_state == SCHEDULE_LOAD) && (schedule_leaf >= schedule_runs) &&
                      schedule_rest_idle && (schedule_second || !schedule_two_pass);

    // The leaves hold start and length from their load on, so a row's run
    // slots are freed once the last group of its first pass is loaded.
    slot_release = (schedule_state == SCHEDULE_LOAD) && !schedule_second && (schedule_leaf >= schedule_runs) &&
                   schedule_rest_idle && !(schedule_two_pass && schedule_more_groups);
    release_runs = (schedule_row_runs > 6'd32) ? 6'd0 : schedule_row_runs;

    pass_push       = schedule_begin || schedule_wait_done ||
                      ((schedule_state == SCHEDULE_NEXT) && pass_space);
    pass_push_last  = schedule_wait_done || (schedule_begin && !schedule_two_pass);
    pass_push_group = (schedule_state == SCHEDULE_NEXT) ? schedule_group + 2'd1 : 2'd0;
  end

  // state and row pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule_state <= SCHEDULE_IDLE;
      schedule_row   <= 4'd0;
    end else begin
      case (schedule_state)
        SCHEDULE_IDLE: begin
          if (schedule_begin)
            schedule_state <= SCHEDULE_LOAD;
        end
        SCHEDULE_LOAD: begin
          if (schedule_finish) begin
            schedule_state <= SCHEDULE_IDLE;
            schedule_row   <= next_row(schedule_row);
          end else if ((schedule_leaf >= schedule_runs) && schedule_rest_idle) begin
            if (schedule_more_groups) begin
              schedule_state <= SCHEDULE_NEXT;
            end else begin
              schedule_state <= SCHEDULE_WAIT;
            end
          end
        end
        SCHEDULE_NEXT: begin
          if (pass_space)
            schedule_state <= SCHEDULE_LOAD;
        end
        default: begin
          if (schedule_wait_done)
            schedule_state <= SCHEDULE_LOAD;
        end
      endcase
    end
  end

  // group, leaf, slot and start
  // The slot steps with the leaf, so a group of eight leaves the slot at the
  // first of the next group.
  always_ff @(posedge clk) begin
    if (schedule_begin) begin
      schedule_group  <= 2'd0;
      schedule_leaf   <= 4'd0;
      schedule_slot   <= schedule_first;
      schedule_second <= 1'b0;
      schedule_start  <= schedule_base;
      if (row_overflow[schedule_row])
        schedule_runs <= 4'd0;
      else if (schedule_row_runs > 6'd8)
        schedule_runs <= 4'd8;
      else
        schedule_runs <= schedule_row_runs[3:0];
    end else if ((schedule_state == SCHEDULE_NEXT) && pass_space) begin
      schedule_group <= schedule_group + 2'd1;
      schedule_leaf  <= 4'd0;
      schedule_runs  <= (schedule_left_runs > 6'd8) ? 4'd8 : schedule_left_runs[3:0];
    end else if (schedule_wait_done) begin
      schedule_group  <= 2'd0;
      schedule_leaf   <= 4'd0;
      schedule_second <= 1'b1;
      schedule_runs   <= {1'b0, 3'((schedule_row_runs + 6'd7) >> 3)};
      schedule_start  <= schedule_base + row_size[schedule_row][9:0];
    end else if ((schedule_state == SCHEDULE_LOAD) && (schedule_leaf < schedule_runs) && schedule_leaf_ready) begin
      schedule_leaf  <= schedule_leaf + 4'd1;
      schedule_slot  <= schedule_slot + 6'd1;
      schedule_start <= schedule_start + leaf_load_length[9:0];
    end
  end

  // ---- Tail ----

  logic        start_sent;
  logic        tail_last;
  logic [3:0]  tail_row;
  logic [1:0]  tail_group;
  logic        tail_pending;
  logic        out_free;
  logic        send_start;
  logic        row_free;

  always_comb begin
    tail_pending = (pass_count != 3'd0);
    tail_last    = pass_last[pass_read];
    tail_row     = pass_row[pass_read];
    tail_group   = pass_group[pass_read];
    out_free     = !out_valid || out_ready;
    send_start   = tail_pending && tail_last && !start_sent && out_free;
    if (!combined_valid || !tail_pending)
      tail_take = 1'b0;
    else if (tail_last)
      tail_take = start_sent && out_free;
    else
      tail_take = combined_entry[56] || !writeback_valid || writeback_granted;
    pass_pop     = tail_take && combined_entry[56];
    row_free     = pass_pop && tail_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_sent      <= 1'b0;
      out_valid       <= 1'b0;
      writeback_valid <= 1'b0;
    end else begin
      if (send_start)
        start_sent <= 1'b1;
      else if (row_free)
        start_sent <= 1'b0;

      if (send_start || (tail_take && tail_last))
        out_valid <= 1'b1;
      else if (out_ready)
        out_valid <= 1'b0;

      if (tail_take && !tail_last && !combined_entry[56])
        writeback_valid <= 1'b1;
      else if (writeback_granted)
        writeback_valid <= 1'b0;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (send_start) begin
      out_kind     <= KIND_START;
      out_index    <= row_index[tail_row];
      out_size     <= row_size[tail_row];
      out_overflow <= row_overflow[tail_row];
    end else if (tail_take && tail_last) begin
      out_kind   <= combined_entry[56] ? KIND_END : KIND_ELEMENT;
      out_column <= combined_entry[55:32];
      out_value  <= combined_entry[31:0];
    end
  end

  // ---- Write-back of first-pass groups ----

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_outstanding <= 3'd0;
    end else begin
      writeback_outstanding <= writeback_outstanding
                               + {2'd0, pass_push && !pass_push_last}
                               - {2'd0, pass_pop && !tail_last};
    end
  end

  always_ff @(posedge clk) begin
    if (schedule_begin && schedule_two_pass) begin
      writeback_pointer <= schedule_base + row_size[schedule_row][9:0];
      writeback_length  <= 11'd0;
    end else if (tail_take && !tail_last) begin
      if (combined_entry[56]) begin
        intermediate_length[tail_group] <= writeback_length;
        writeback_length                <= 11'd0;
      end else begin
        writeback_pointer <= writeback_pointer + 10'd1;
        writeback_length  <= writeback_length + 11'd1;
      end
    end
    if (tail_take && !tail_last && !combined_entry[56]) begin
      writeback_position <= writeback_pointer;
      writeback_entry    <= combined_entry[55:0];
    end
  end

  // ---- Pass list entries ----

  always_ff @(posedge clk) begin
    if (pass_push) begin
      pass_last[pass_write]  <= pass_push_last;
      pass_group[pass_write] <= pass_push_group;
      pass_row[pass_write]   <= schedule_row;
    end
  end

  // ---- Row ring updates ----

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_row        <= 4'd0;
      row_count        <= 4'd0;
      slot_used        <= 7'd0;
      slot_head        <= 6'd0;
      reserve_pending  <= 4'd0;
      schedule_pending <= 4'd0;
      queue_alloc      <= 11'd0;
      queue_free       <= 11'd0;
      reserve_first    <= 6'd0;
      schedule_first   <= 6'd0;
      schedule_base    <= 10'd0;
      overflow_pulse   <= 1'b0;
      for (int r = 0; r < ROWS; r++)
        row_reserved[r] <= 1'b0;
    end else begin
      if (admit) begin
        admit_row               <= next_row(admit_row);
        slot_head               <= slot_head + admit_slots;
        row_reserved[admit_row] <= 1'b0;
      end
      row_count        <= row_count + {3'd0, admit} - {3'd0, row_free};
      slot_used        <= slot_used + (admit ? {1'b0, admit_slots} : 7'd0) - (slot_release ? {1'b0, release_runs} : 7'd0);
      reserve_pending  <= reserve_pending + {3'd0, admit} - {3'd0, reserve_done};
      schedule_pending <= schedule_pending + {3'd0, admit} - {3'd0, schedule_finish};

      // A row is marked only once its last data request step is done, since
      // that step still uses the run slots that the merge frees.
      if (reserve_done)
        row_reserved[reserve_row] <= 1'b1;
      if ((reserve_state == RESERVE_ROOM) && !reserve_overflow && reserve_room)
        queue_alloc <= queue_alloc + reserve_need;
      if (queue_release)
        queue_free <= queue_free + release_need;

      // first slot and queue base of the rows under reservation and merge
      if (reserve_done)
        reserve_first <= reserve_first + ((reserve_runs > 6'd32) ? 6'd0 : reserve_runs);
      if (schedule_finish) begin
        schedule_first <= schedule_first + ((schedule_row_runs > 6'd32) ? 6'd0 : schedule_row_runs);
        schedule_base  <= schedule_base + schedule_need;
      end

      overflow_pulse <= reserve_done && (reserve_state == RESERVE_ROOM);
    end
  end

  // row fields
  always_ff @(posedge clk) begin
    if (admit) begin
      row_index[admit_row] <= adm_index;
      row_runs[admit_row]  <= adm_runs;
    end
    if (reserve_state == RESERVE_ROOM) begin
      row_size[reserve_row]     <= reserve_overflow ? 11'd0 : reserve_sum;
      row_overflow[reserve_row] <= reserve_overflow;
    end
  end

endmodule

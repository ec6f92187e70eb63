// ----------------------------------------------------------------------------
// a_fetch.sv  A row admission, A data reads and B table requests
// ----------------------------------------------------------------------------

module a_fetch #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   row_valid,
  input  logic [21:0]            row_index,
  input  logic [31:0]            row_length,
  input  logic [31:0]            row_offset,
  input  logic                   row_last,
  output logic                   row_credit,

  output logic [LANES-1:0]       adm_valid,
  input  logic [LANES-1:0]       adm_ready,
  output logic [21:0]            adm_index,
  output logic [5:0]             adm_runs,
  output logic                   adm_last,
  input  logic [LANES-1:0][5:0]  adm_slot,

  output logic [LANES-1:0]       run_valid,
  output logic [5:0]             run_slot,
  output logic [15:0]            run_value,
  output logic [1:0]             run_channel,

  output logic                   areq_valid,
  input  logic                   areq_ready,
  output logic [31:0]            areq_offset,
  output logic [10:0]            areq_length,

  output logic                   treq_valid,
  input  logic                   treq_ready,
  output logic [1:0]             treq_channel,
  output logic [31:0]            treq_index,
  output logic [1:0]             treq_lane,
  output logic [5:0]             treq_slot,

  input  logic                   abeat_valid,
  input  logic [119:0]           abeat_data,
  output logic                   credit_a,

  output logic                   admit,
  output logic                   admit_last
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
  localparam int         DESC_DEPTH  = 3;
  localparam int         ROW_DEPTH   = 6;
  localparam logic [1:0] ROW_ADMITS  = 2'd2;
  localparam int         ABUF_DEPTH  = 12;
  localparam logic [5:0] RUNS_OVER   = 6'd33;

  // A piece takes A buffer credit for all its beats at once, so it is held
  // to 8 beats rather than to the 16 of a burst, and to the credit in hand,
  // so that no credit waits for a whole row.
  localparam logic [3:0] PIECE_LIMIT = 4'd8;

  // ---- Descriptor buffer ----
  // Four slots: three entries behind a head register, which drives the
  // admission outputs straight from flops. Entries load through their own
  // clock gates.
  logic [28:0] desc_entry [DESC_DEPTH];
  logic [28:0] desc_in;
  logic [28:0] head_in;
  logic [1:0]  desc_write;
  logic [1:0]  desc_read;
  logic [1:0]  desc_count;
  logic        desc_push;
  logic        desc_pop;
  logic        head_valid;
  logic        head_free;
  logic        head_load;
  logic        head_clk;
  logic        head_needs_data;
  logic [5:0]  length_runs;

  assign length_runs = (row_length > 32'd32) ? RUNS_OVER : row_length[5:0];
  assign desc_in     = {row_index, length_runs, row_last};
  assign head_free   = !head_valid || admit;
  assign desc_pop    = head_free && (desc_count != 2'd0);
  assign desc_push   = row_valid && !(head_free && desc_count == 2'd0);
  assign head_load   = head_free && (desc_count != 2'd0 || row_valid);
  assign head_in     = (desc_count != 2'd0) ? desc_entry[desc_read] : desc_in;

  for (genvar e = 0; e < DESC_DEPTH; e++) begin : g_desc
    logic        entry_clk;
    logic [28:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (desc_push && (desc_write == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= desc_in;
    end

    assign desc_entry[e] = entry_q;
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    adm_index       <= head_in[28:7];
    adm_runs        <= head_in[6:1];
    adm_last        <= head_in[0];
    head_needs_data <= (head_in[6:1] != 6'd0) && (head_in[6:1] != RUNS_OVER);
  end

  // ---- Admission ----
  // The offered lane is chosen from the previous cycle's adm_ready, so that
  // adm_valid never depends on adm_ready combinationally.
  logic [LANE_BITS-1:0] lane_select;
  logic [LANE_BITS-1:0] lane_next;
  logic [1:0]           rows_admitted;
  logic                 offer;

  assign offer = head_valid && !(head_needs_data && rows_admitted == ROW_ADMITS);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      adm_valid[l] = offer && (lane_select == LANE_BITS'(l));
    end
  end

  assign admit      = offer && adm_ready[lane_select];
  assign admit_last = admit && adm_last;
  assign row_credit = admit;

  always_comb begin
    logic                 found;
    logic [LANE_BITS-1:0] candidate;
    found     = 1'b0;
    lane_next = lane_select;
    for (int i = 1; i <= LANES; i++) begin
      candidate = (32'(lane_select) + i >= LANES) ? LANE_BITS'(32'(lane_select) + i - LANES)
                                                  : LANE_BITS'(32'(lane_select) + i);
      if (!found && adm_ready[candidate]) begin
        found     = 1'b1;
        lane_next = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write  <= '0;
      desc_read   <= '0;
      desc_count  <= '0;
      head_valid  <= 1'b0;
      lane_select <= '0;
    end else begin
      if (desc_push) begin
        desc_write <= (desc_write == 2'(DESC_DEPTH - 1)) ? 2'd0 : desc_write + 2'd1;
      end
      if (desc_pop) begin
        desc_read <= (desc_read == 2'(DESC_DEPTH - 1)) ? 2'd0 : desc_read + 2'd1;
      end
      desc_count <= desc_count + {1'b0, desc_push} - {1'b0, desc_pop};
      if (head_free) begin
        head_valid <= head_load;
      end
      lane_select <= lane_next;
    end
  end

  // ---- Row buffer ----
  // A row that needs A data enters at arrival, so that its reads run ahead
  // of admission, and gets its lane and first slot at admission. Six entries
  // cover the four descriptor slots and two admitted rows still sending.
  logic [31:0]          row_offset_entry [ROW_DEPTH];
  logic [5:0]           row_runs_entry   [ROW_DEPTH];
  logic [LANE_BITS-1:0] row_lane_entry   [ROW_DEPTH];
  logic [5:0]           row_slot_entry   [ROW_DEPTH];
  logic [2:0]           rows_write;
  logic [2:0]           rows_admit;
  logic [2:0]           rows_issue;
  logic [2:0]           rows_process;
  logic [2:0]           rows_held;
  logic [2:0]           rows_pending;
  logic                 row_arrive;
  logic                 row_admit;
  logic                 row_done;
  logic                 issue_load;

  assign row_arrive = row_valid && (length_runs != 6'd0) && (length_runs != RUNS_OVER);
  assign row_admit  = admit && head_needs_data;

  for (genvar e = 0; e < ROW_DEPTH; e++) begin : g_row
    logic                 arrive_clk;
    logic                 admit_clk;
    logic [31:0]          offset_q;
    logic [5:0]           runs_q;
    logic [LANE_BITS-1:0] lane_q;
    logic [5:0]           slot_q;

    clock_gate u_arrive_gate (
      .clk         (clk),
      .enable      (row_arrive && (rows_write == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (arrive_clk)
    );

    clock_gate u_admit_gate (
      .clk         (clk),
      .enable      (row_admit && (rows_admit == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (admit_clk)
    );

    always_ff @(posedge arrive_clk) begin
      offset_q <= row_offset;
      runs_q   <= length_runs;
    end

    always_ff @(posedge admit_clk) begin
      lane_q <= lane_select;
      slot_q <= adm_slot[lane_select];
    end

    assign row_offset_entry[e] = offset_q;
    assign row_runs_entry[e]   = runs_q;
    assign row_lane_entry[e]   = lane_q;
    assign row_slot_entry[e]   = slot_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_write    <= '0;
      rows_admit    <= '0;
      rows_process  <= '0;
      rows_held     <= '0;
      rows_pending  <= '0;
      rows_admitted <= '0;
    end else begin
      if (row_arrive) begin
        rows_write <= (rows_write == 3'(ROW_DEPTH - 1)) ? 3'd0 : rows_write + 3'd1;
      end
      if (row_admit) begin
        rows_admit <= (rows_admit == 3'(ROW_DEPTH - 1)) ? 3'd0 : rows_admit + 3'd1;
      end
      if (row_done) begin
        rows_process <= (rows_process == 3'(ROW_DEPTH - 1)) ? 3'd0 : rows_process + 3'd1;
      end
      rows_held     <= rows_held + {2'd0, row_arrive} - {2'd0, row_done};
      rows_pending  <= rows_pending + {2'd0, row_arrive} - {2'd0, issue_load};
      rows_admitted <= rows_admitted + {1'b0, row_admit} - {1'b0, row_done};
    end
  end

  // ---- A data read issue ----
  logic        issue_active;
  logic [31:0] issue_offset;
  logic [3:0]  issue_beats;
  logic [5:0]  issue_elements;
  logic [3:0]  credit_count;
  logic [3:0]  room_beats;
  logic [3:0]  span_beats;
  logic [3:0]  piece_beats;
  logic        piece_final;
  logic        boundary_end;
  logic [23:0] offset_upper;
  logic [7:0]  offset_lower;
  logic        issue;
  logic [5:0]  load_runs;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] load_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        abuf_pop;

  // ceil(n / 3) for n up to 32 as ((n + 2) * 43) >> 7, exact over that range.
  assign load_runs    = row_runs_entry[rows_issue];
  assign load_product = 12'(load_runs + 6'd2) * 12'd43;
  assign issue_load   = !issue_active && (rows_pending != 3'd0);

  // A piece stops at the next 4 KB boundary, 256 beats from the aligned base.
  assign room_beats  = (issue_offset[7:3] == 5'h1f) ? (PIECE_LIMIT - {1'b0, issue_offset[2:0]})
                                                    : PIECE_LIMIT;
  assign span_beats  = (issue_beats < room_beats) ? issue_beats : room_beats;
  assign piece_beats = (credit_count < span_beats) ? credit_count : span_beats;
  assign piece_final = (piece_beats == issue_beats);

  // The upper offset bits change only when a piece ends on a 4 KB boundary,
  // so their increment runs beside the piece arithmetic.
  assign boundary_end = (issue_offset[7:3] == 5'h1f) && (issue_beats >= room_beats) && (credit_count >= room_beats);
  assign offset_upper = boundary_end ? issue_offset[31:8] + 24'd1 : issue_offset[31:8];
  assign offset_lower = issue_offset[7:0] + {4'd0, piece_beats};

  // The request register is refilled only once empty, which keeps the
  // arbiter's grant off this wide enable.
  assign issue = issue_active && !areq_valid && (credit_count != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      rows_issue   <= '0;
      credit_count <= 4'(ABUF_DEPTH);
      areq_valid   <= 1'b0;
    end else begin
      if (issue_load) begin
        issue_active <= 1'b1;
        rows_issue   <= (rows_issue == 3'(ROW_DEPTH - 1)) ? 3'd0 : rows_issue + 3'd1;
      end else if (issue && piece_final) begin
        issue_active <= 1'b0;
      end
      credit_count <= credit_count - (issue ? piece_beats : 4'd0) + {3'd0, abuf_pop};
      if (issue) begin
        areq_valid <= 1'b1;
      end else if (areq_ready) begin
        areq_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      issue_offset   <= row_offset_entry[rows_issue];
      issue_beats    <= load_product[10:7];
      issue_elements <= load_runs;
    end else if (issue) begin
      issue_offset   <= {offset_upper, offset_lower};
      issue_beats    <= issue_beats - piece_beats;
      issue_elements <= issue_elements - 6'(piece_beats * 4'd3);
    end
    if (issue) begin
      areq_offset <= issue_offset;
      areq_length <= piece_final ? {5'd0, issue_elements} : 11'(piece_beats * 4'd3);
    end
  end

  // ---- A buffer ----
  logic [119:0] abuf_data [ABUF_DEPTH];
  logic [3:0]   abuf_write;
  logic [3:0]   abuf_read;
  logic [3:0]   abuf_count;

  for (genvar e = 0; e < ABUF_DEPTH; e++) begin : g_abuf
    logic         entry_clk;
    logic [119:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (abeat_valid && (abuf_write == 4'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= abeat_data;
    end

    assign abuf_data[e] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abuf_write <= '0;
      abuf_read  <= '0;
      abuf_count <= '0;
    end else begin
      if (abeat_valid) begin
        abuf_write <= (abuf_write == 4'(ABUF_DEPTH - 1)) ? 4'd0 : abuf_write + 4'd1;
      end
      if (abuf_pop) begin
        abuf_read <= (abuf_read == 4'(ABUF_DEPTH - 1)) ? 4'd0 : abuf_read + 4'd1;
      end
      abuf_count <= abuf_count + {3'd0, abeat_valid} - {3'd0, abuf_pop};
    end
  end

  assign credit_a = abuf_pop;

  // ---- Element processing ----
  logic [4:0]           element_run;
  logic [1:0]           element_position;
  logic [5:0]           process_runs;
  logic [LANE_BITS-1:0] process_lane;
  logic [5:0]           process_slot;
  logic [119:0]         head_beat;
  logic [39:0]          element;
  logic                 step;
  logic                 row_end;
  logic                 beat_end;

  assign process_runs = row_runs_entry[rows_process];
  assign process_lane = row_lane_entry[rows_process];
  assign process_slot = row_slot_entry[rows_process];
  assign head_beat    = abuf_data[abuf_read];

  always_comb begin
    case (element_position)
      2'd1:    element = head_beat[79:40];
      2'd2:    element = head_beat[119:80];
      default: element = head_beat[39:0];
    endcase
  end

  assign step     = (rows_admitted != 2'd0) && (abuf_count != 4'd0) && (!treq_valid || treq_ready);
  assign row_end  = ({1'b0, element_run} == process_runs - 6'd1);
  assign beat_end = (element_position == 2'd2) || row_end;
  assign abuf_pop = step && beat_end;
  assign row_done = step && row_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_run      <= '0;
      element_position <= '0;
      treq_valid       <= 1'b0;
      run_valid        <= '0;
    end else begin
      if (step) begin
        element_run      <= row_end ? 5'd0 : element_run + 5'd1;
        element_position <= beat_end ? 2'd0 : element_position + 2'd1;
      end
      if (step) begin
        treq_valid <= 1'b1;
      end else if (treq_ready) begin
        treq_valid <= 1'b0;
      end
      for (int l = 0; l < LANES; l++) begin
        run_valid[l] <= step && (process_lane == LANE_BITS'(l));
      end
    end
  end

  // B row k is on channel k mod 4 at local index k div 4.
  always_ff @(posedge clk) begin
    if (step) begin
      treq_channel <= element[17:16];
      treq_index   <= {10'd0, element[39:18]};
      treq_lane    <= 2'(process_lane);
      treq_slot    <= process_slot + {1'b0, element_run};
      run_slot     <= process_slot + {1'b0, element_run};
      run_value    <= element[15:0];
      run_channel  <= element[17:16];
    end
  end

  // ---- Protocol checks ----
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(desc_push && !desc_pop && desc_count == 2'(DESC_DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(row_arrive && !row_done && rows_held == 3'(ROW_DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(abeat_valid && abuf_count == 4'(ABUF_DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) 5'(credit_count) + 5'(abuf_count) <= 5'(ABUF_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(areq_ready && !areq_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(treq_ready && !treq_valid));

endmodule

// ----------------------------------------------------------------------------
// spgemm_pe.sv  Processing element partition of the SpGEMM tile
// ----------------------------------------------------------------------------

module spgemm_pe #(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              scan_mode,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out,

  input  logic              job_start,
  output logic              done,
  output logic [31:0]       product_count,
  output logic [23:0]       overflow_count,

  input  logic              row_valid,
  input  logic [21:0]       row_index,
  input  logic [31:0]       row_length,
  input  logic [31:0]       row_offset,
  input  logic              row_last,
  output logic              row_credit,

  output logic              req_valid,
  output logic [1:0]        req_kind,
  output logic [1:0]        req_channel,
  output logic [1:0]        req_lane,
  output logic [5:0]        req_run,
  output logic [31:0]       req_index,
  output logic [10:0]       req_length,
  input  logic              req_credit,

  input  logic              ret_valid,
  input  logic [1:0]        ret_kind,
  input  logic [1:0]        ret_lane,
  input  logic [5:0]        ret_run,
  input  logic [127:0]      ret_data,
  output logic              ret_credit_a,
  output logic [LANES-1:0]  ret_credit_lane,

  output logic              aw_valid,
  output logic              aw_kind,
  output logic [31:0]       aw_offset,
  output logic [1:0]        aw_len,
  input  logic              aw_credit,

  output logic              w_valid,
  output logic [127:0]      w_data,
  output logic [1:0]        w_half,
  output logic              w_last,
  input  logic              w_credit
);

  localparam int         SOURCES     = LANES + 2;
  localparam int         SOURCE_BITS = $clog2(SOURCES);
  localparam int         SOURCE_A    = 0;
  localparam int         SOURCE_T    = 1;
  localparam logic [3:0] REQ_SLOTS   = 4'd8;

  localparam logic [1:0] KIND_A_DATA  = 2'd0;
  localparam logic [1:0] KIND_B_TABLE = 2'd1;
  localparam logic [1:0] KIND_B_DATA  = 2'd2;

  // Scan chains are stitched in layout, and scan_en reaches the clock gates
  // of the units directly.
  assign scan_out = 4'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = scan_mode ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */

  // ---- Reset ----
  // The reset pin is registered like every other input, so that its tree
  // to every flop of the partition gets a whole cycle.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // ---- Input port registers ----
  logic         job_start_q;
  logic         row_valid_q;
  logic [21:0]  row_index_q;
  logic [31:0]  row_length_q;
  logic [31:0]  row_offset_q;
  logic         row_last_q;
  logic         req_credit_q;
  logic         ret_valid_q;
  logic [1:0]   ret_kind_q;
  logic [1:0]   ret_lane_q;
  logic [5:0]   ret_run_q;
  logic [127:0] ret_data_q;
  logic         aw_credit_q;
  logic         w_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      job_start_q  <= 1'b0;
      row_valid_q  <= 1'b0;
      req_credit_q <= 1'b0;
      ret_valid_q  <= 1'b0;
      aw_credit_q  <= 1'b0;
      w_credit_q   <= 1'b0;
    end else begin
      job_start_q  <= job_start;
      row_valid_q  <= row_valid;
      req_credit_q <= req_credit;
      ret_valid_q  <= ret_valid;
      aw_credit_q  <= aw_credit;
      w_credit_q   <= w_credit;
    end
  end

  always_ff @(posedge clk) begin
    row_index_q  <= row_index;
    row_length_q <= row_length;
    row_offset_q <= row_offset;
    row_last_q   <= row_last;
    ret_kind_q   <= ret_kind;
    ret_lane_q   <= ret_lane;
    ret_run_q    <= ret_run;
    ret_data_q   <= ret_data;
  end

  // ---- Unit connections ----
  logic [LANES-1:0]        adm_valid;
  logic [LANES-1:0]        adm_ready;
  logic [21:0]             adm_index;
  logic [5:0]              adm_runs;
  logic                    adm_last;
  logic [LANES-1:0][5:0]   adm_slot;

  logic [LANES-1:0]        run_valid;
  logic [5:0]              run_slot;
  logic [15:0]             run_value;
  logic [1:0]              run_channel;

  logic                    areq_valid;
  logic                    areq_ready;
  logic [31:0]             areq_offset;
  logic [10:0]             areq_length;
  logic                    treq_valid;
  logic                    treq_ready;
  logic [1:0]              treq_channel;
  logic [31:0]             treq_index;
  logic [1:0]              treq_lane;
  logic [5:0]              treq_slot;

  logic                    abeat_valid;
  logic [119:0]            abeat_data;
  logic [LANES-1:0]        lbeat_valid;
  logic [LANES-1:0]        lbeat_ready;
  logic [LANES-1:0]        lbeat_desc;
  logic [LANES-1:0][5:0]   lbeat_slot;
  logic [LANES-1:0][127:0] lbeat_data;

  logic [LANES-1:0]        dreq_valid;
  logic [LANES-1:0]        dreq_ready;
  logic [LANES-1:0][1:0]   dreq_channel;
  logic [LANES-1:0][31:0]  dreq_offset;
  logic [LANES-1:0][10:0]  dreq_length;
  logic [LANES-1:0][5:0]   dreq_slot;

  logic [LANES-1:0]        out_valid;
  logic [LANES-1:0]        out_ready;
  logic [LANES-1:0][1:0]   out_kind;
  logic [LANES-1:0][21:0]  out_index;
  logic [LANES-1:0][10:0]  out_size;
  logic [LANES-1:0]        out_overflow;
  logic [LANES-1:0][23:0]  out_column;
  logic [LANES-1:0][31:0]  out_value;

  logic [LANES-1:0]        product_pulse;
  logic [LANES-1:0]        overflow_pulse;

  logic                    row_credit_next;
  logic                    credit_a_next;
  logic [LANES-1:0]        credit_lane_next;
  logic                    admit;
  logic                    admit_last;
  logic                    row_written;
  logic                    write_idle;

  logic                    aw_valid_next;
  logic                    aw_kind_next;
  logic [31:0]             aw_offset_next;
  logic [1:0]              aw_len_next;
  logic                    w_valid_next;
  logic [127:0]            w_data_next;
  logic [1:0]              w_half_next;
  logic                    w_last_next;

  // ---- Units ----
  a_fetch #(
    .LANES (LANES)
  ) u_a_fetch (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .row_valid    (row_valid_q),
    .row_index    (row_index_q),
    .row_length   (row_length_q),
    .row_offset   (row_offset_q),
    .row_last     (row_last_q),
    .row_credit   (row_credit_next),
    .adm_valid    (adm_valid),
    .adm_ready    (adm_ready),
    .adm_index    (adm_index),
    .adm_runs     (adm_runs),
    .adm_last     (adm_last),
    .adm_slot     (adm_slot),
    .run_valid    (run_valid),
    .run_slot     (run_slot),
    .run_value    (run_value),
    .run_channel  (run_channel),
    .areq_valid   (areq_valid),
    .areq_ready   (areq_ready),
    .areq_offset  (areq_offset),
    .areq_length  (areq_length),
    .treq_valid   (treq_valid),
    .treq_ready   (treq_ready),
    .treq_channel (treq_channel),
    .treq_index   (treq_index),
    .treq_lane    (treq_lane),
    .treq_slot    (treq_slot),
    .abeat_valid  (abeat_valid),
    .abeat_data   (abeat_data),
    .credit_a     (credit_a_next),
    .admit        (admit),
    .admit_last   (admit_last)
  );

  b_unpack #(
    .LANES (LANES)
  ) u_b_unpack (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .ret_valid   (ret_valid_q),
    .ret_kind    (ret_kind_q),
    .ret_lane    (ret_lane_q),
    .ret_run     (ret_run_q),
    .ret_data    (ret_data_q),
    .abeat_valid (abeat_valid),
    .abeat_data  (abeat_data),
    .lbeat_valid (lbeat_valid),
    .lbeat_ready (lbeat_ready),
    .lbeat_desc  (lbeat_desc),
    .lbeat_slot  (lbeat_slot),
    .lbeat_data  (lbeat_data),
    .credit_lane (credit_lane_next)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n_q),
      .scan_en        (scan_en),
      .adm_valid      (adm_valid[l]),
      .adm_ready      (adm_ready[l]),
      .adm_index      (adm_index),
      .adm_runs       (adm_runs),
      .adm_last       (adm_last),
      .adm_slot       (adm_slot[l]),
      .run_valid      (run_valid[l]),
      .run_slot       (run_slot),
      .run_value      (run_value),
      .run_channel    (run_channel),
      .lbeat_valid    (lbeat_valid[l]),
      .lbeat_ready    (lbeat_ready[l]),
      .lbeat_desc     (lbeat_desc[l]),
      .lbeat_slot     (lbeat_slot[l]),
      .lbeat_data     (lbeat_data[l]),
      .dreq_valid     (dreq_valid[l]),
      .dreq_ready     (dreq_ready[l]),
      .dreq_channel   (dreq_channel[l]),
      .dreq_offset    (dreq_offset[l]),
      .dreq_length    (dreq_length[l]),
      .dreq_slot      (dreq_slot[l]),
      .out_valid      (out_valid[l]),
      .out_ready      (out_ready[l]),
      .out_kind       (out_kind[l]),
      .out_index      (out_index[l]),
      .out_size       (out_size[l]),
      .out_overflow   (out_overflow[l]),
      .out_column     (out_column[l]),
      .out_value      (out_value[l]),
      .product_pulse  (product_pulse[l]),
      .overflow_pulse (overflow_pulse[l])
    );
  end

  c_write #(
    .LANES (LANES)
  ) u_c_write (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .job_start    (job_start_q),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_kind     (out_kind),
    .out_index    (out_index),
    .out_size     (out_size),
    .out_overflow (out_overflow),
    .out_column   (out_column),
    .out_value    (out_value),
    .aw_credit    (aw_credit_q),
    .w_credit     (w_credit_q),
    .aw_valid     (aw_valid_next),
    .aw_kind      (aw_kind_next),
    .aw_offset    (aw_offset_next),
    .aw_len       (aw_len_next),
    .w_valid      (w_valid_next),
    .w_data       (w_data_next),
    .w_half       (w_half_next),
    .w_last       (w_last_next),
    .row_written  (row_written),
    .idle         (write_idle)
  );

  // ---- Read request arbiter ----
  // Round robin from the source after the last granted one: A data, B table
  // entries, then the B data of each lane.
  logic [SOURCES-1:0]     source_valid;
  logic [1:0]             source_kind    [SOURCES];
  logic [1:0]             source_channel [SOURCES];
  logic [1:0]             source_lane    [SOURCES];
  logic [5:0]             source_run     [SOURCES];
  logic [31:0]            source_index   [SOURCES];
  logic [10:0]            source_length  [SOURCES];
  logic [SOURCES-1:0]     source_grant;
  logic [SOURCE_BITS-1:0] last_source;
  logic [SOURCE_BITS-1:0] grant_source;
  logic                   grant;
  logic [3:0]             req_slots;

  always_comb begin
    source_valid[SOURCE_A]   = areq_valid;
    source_kind[SOURCE_A]    = KIND_A_DATA;
    source_channel[SOURCE_A] = 2'd0;
    source_lane[SOURCE_A]    = 2'd0;
    source_run[SOURCE_A]     = 6'd0;
    source_index[SOURCE_A]   = areq_offset;
    source_length[SOURCE_A]  = areq_length;

    source_valid[SOURCE_T]   = treq_valid;
    source_kind[SOURCE_T]    = KIND_B_TABLE;
    source_channel[SOURCE_T] = treq_channel;
    source_lane[SOURCE_T]    = treq_lane;
    source_run[SOURCE_T]     = treq_slot;
    source_index[SOURCE_T]   = treq_index;
    source_length[SOURCE_T]  = 11'd0;

    for (int l = 0; l < LANES; l++) begin
      source_valid[l + 2]   = dreq_valid[l];
      source_kind[l + 2]    = KIND_B_DATA;
      source_channel[l + 2] = dreq_channel[l];
      source_lane[l + 2]    = 2'(l);
      source_run[l + 2]     = dreq_slot[l];
      source_index[l + 2]   = dreq_offset[l];
      source_length[l + 2]  = dreq_length[l];
    end
  end

  always_comb begin
    logic                   found;
    logic [SOURCE_BITS-1:0] candidate;
    found        = 1'b0;
    grant_source = last_source;
    for (int i = 1; i <= SOURCES; i++) begin
      candidate = (32'(last_source) + i >= SOURCES) ? SOURCE_BITS'(32'(last_source) + i - SOURCES)
                                                    : SOURCE_BITS'(32'(last_source) + i);
      if (!found && source_valid[candidate]) begin
        found        = 1'b1;
        grant_source = candidate;
      end
    end
    grant = found && (req_slots != 4'd0);
    for (int s = 0; s < SOURCES; s++) begin
      source_grant[s] = grant && (grant_source == SOURCE_BITS'(s));
    end
  end

  assign areq_ready = source_grant[SOURCE_A];
  assign treq_ready = source_grant[SOURCE_T];
  assign dreq_ready = source_grant[SOURCES-1:2];

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      last_source <= '0;
      req_slots   <= REQ_SLOTS;
    end else begin
      if (grant) begin
        last_source <= grant_source;
      end
      req_slots <= req_slots + {3'd0, req_credit_q} - {3'd0, grant};
    end
  end

  // ---- Output port registers ----
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      row_credit      <= 1'b0;
      req_valid       <= 1'b0;
      ret_credit_a    <= 1'b0;
      ret_credit_lane <= '0;
      aw_valid        <= 1'b0;
      w_valid         <= 1'b0;
    end else begin
      row_credit      <= row_credit_next;
      req_valid       <= grant;
      ret_credit_a    <= credit_a_next;
      ret_credit_lane <= credit_lane_next;
      aw_valid        <= aw_valid_next;
      w_valid         <= w_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      req_kind    <= source_kind[grant_source];
      req_channel <= source_channel[grant_source];
      req_lane    <= source_lane[grant_source];
      req_run     <= source_run[grant_source];
      req_index   <= source_index[grant_source];
      req_length  <= source_length[grant_source];
    end
    if (aw_valid_next) begin
      aw_kind   <= aw_kind_next;
      aw_offset <= aw_offset_next;
      aw_len    <= aw_len_next;
    end
    if (w_valid_next) begin
      w_data <= w_data_next;
      w_half <= w_half_next;
      w_last <= w_last_next;
    end
  end

  // ---- Job counters ----
  logic [LANES-1:0] product_pulse_q;
  logic [LANES-1:0] overflow_pulse_q;
  logic [5:0]       product_add;
  logic [5:0]       overflow_add;

  always_comb begin
    product_add  = '0;
    overflow_add = '0;
    for (int l = 0; l < LANES; l++) begin
      product_add  = product_add + {5'd0, product_pulse_q[l]};
      overflow_add = overflow_add + {5'd0, overflow_pulse_q[l]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      product_pulse_q  <= '0;
      overflow_pulse_q <= '0;
      product_count    <= '0;
      overflow_count   <= '0;
    end else begin
      product_pulse_q  <= product_pulse;
      overflow_pulse_q <= overflow_pulse;
      if (job_start_q) begin
        product_count  <= '0;
        overflow_count <= '0;
      end else begin
        product_count  <= product_count + {26'd0, product_add};
        overflow_count <= overflow_count + {18'd0, overflow_add};
      end
    end
  end

  // ---- Done ----
  // Rows admitted but without their table entry sent are counted. A lane
  // holds at most five rows, so six bits leave ample room.
  logic       last_admitted;
  logic [5:0] rows_open;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      last_admitted <= 1'b0;
      rows_open     <= '0;
      done          <= 1'b0;
    end else begin
      if (job_start_q) begin
        last_admitted <= 1'b0;
      end else if (admit_last) begin
        last_admitted <= 1'b1;
      end
      rows_open <= rows_open + {5'd0, admit} - {5'd0, row_written};
      done      <= !job_start_q && last_admitted && (rows_open == 6'd0) && write_idle;
    end
  end

  // Checks start once the domain's reset has been low at three edges in a
  // row: after a random start one copy of the reset can be low at the first
  // edges alone, before the pin's reset has reached the other copies. The
  // flags are read only by the assertions, so synthesis leaves no register
  // for them.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] reset_edges = 2'd0;
  logic       checks_on   = 1'b0;
  always_ff @(posedge clk) begin
    reset_edges <= {reset_edges[0], !rst_n_q};
    if (!rst_n_q && reset_edges == 2'b11) checks_on <= 1'b1;
  end
  /* verilator lint_on PROCASSINIT */

  // ---- Protocol checks ----
  assert property (@(posedge clk) disable iff (!rst_n_q || !checks_on) req_slots <= REQ_SLOTS);
  assert property (@(posedge clk) disable iff (!rst_n_q || !checks_on) !(req_credit_q && req_slots == REQ_SLOTS));
  assert property (@(posedge clk) disable iff (!rst_n_q || !checks_on) !(row_written && !admit && rows_open == 6'd0));
  assert property (@(posedge clk) disable iff (!rst_n_q || !checks_on) !(admit && !row_written && rows_open == 6'h3f));

endmodule

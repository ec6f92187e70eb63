// ----------------------------------------------------------------------------
// row_dispatch.sv  A row table reader and row descriptor source
// ----------------------------------------------------------------------------

module row_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         job_start,
  input  logic [23:0]  a_rows,
  input  logic [39:12] a_table_base,

  output logic [3:0]   read_valid,
  output logic [35:0]  read_address [4],
  output logic [3:0]   read_length  [4],
  input  logic [3:0]   read_grant,

  input  logic [3:0]   table_valid,
  input  logic [127:0] table_data   [4],

  output logic [3:0]   row_valid,
  output logic [21:0]  row_index    [4],
  output logic [31:0]  row_length   [4],
  output logic [31:0]  row_offset   [4],
  output logic [3:0]   row_last,
  input  logic [3:0]   row_credit,

  output logic [3:0]   no_rows,
  output logic [3:0]   idle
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

  localparam logic [2:0] ROW_SLOTS = 3'd4;

  for (genvar c = 0; c < 4; c++) begin : g_channel

    // ---- Rows of this channel ----
    // Row r of the job lives on channel r mod 4 at local index r div 4. The
    // row count comes from the far edge of the die and is copied here, so
    // that its wire takes a cycle of its own; it changes only at the capture
    // of a job's configuration, four cycles or more before the start.
    logic [23:0] rows_copy;
    logic [22:0] rows_local;
    logic [22:0] rows_total;
    logic [21:0] beats_total;

    always_ff @(posedge clk) begin
      rows_copy <= a_rows;
    end

    assign rows_local  = 23'(({1'b0, rows_copy} + 25'(3 - c)) >> 2);
    assign beats_total = 22'((rows_total + 23'd1) >> 1);

    // ---- Table reads ----
    // The buffer holds two beats of four entries. A beat's place is reserved
    // when its AR is granted, so the table response never waits.
    logic [21:0] next_beat;
    logic [21:0] beat_advance;
    logic [27:0] page;
    logic [1:0]  occupied;
    logic        two_beats;

    assign two_beats       = (occupied == 2'd0) && (next_beat + 22'd1 != beats_total) &&
                             (next_beat[7:0] != 8'hff);
    assign beat_advance    = next_beat + (two_beats ? 22'd2 : 22'd1);
    assign read_valid[c]   = (next_beat != beats_total) && (occupied != 2'd2);
    assign read_address[c] = {page, next_beat[7:0]};
    assign read_length[c]  = {3'd0, two_beats};

    // ---- Table buffer ----
    logic [127:0] buffer [2];
    logic [1:0]   filled;
    logic         fill_slot;
    logic         send_slot;

    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic         slot_clock;
      logic [127:0] slot;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (table_valid[c] && (fill_slot == 1'(s))),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        slot <= table_data[c];
      end

      assign buffer[s] = slot;
    end

    // ---- Descriptor issue ----
    logic [22:0] next_row;
    logic [2:0]  credits;
    logic        send;
    logic        free_beat;
    logic [63:0] entry;

    assign entry         = next_row[0] ? buffer[send_slot][127:64] : buffer[send_slot][63:0];
    assign send          = (next_row != rows_total) && filled[send_slot] && (credits != 3'd0);
    assign row_last[c]   = (next_row + 23'd1 == rows_total);
    assign free_beat     = send && (next_row[0] || row_last[c]);
    assign row_valid[c]  = send;
    assign row_index[c]  = next_row[21:0];
    assign row_length[c] = entry[63:32];
    assign row_offset[c] = entry[31:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rows_total <= 23'd0;
        no_rows[c] <= 1'b0;
        next_beat  <= 22'd0;
        next_row   <= 23'd0;
        occupied   <= 2'd0;
        filled     <= 2'd0;
        fill_slot  <= 1'b0;
        send_slot  <= 1'b0;
        credits    <= ROW_SLOTS;
      end else begin
        if (job_start) begin
          rows_total <= rows_local;
          no_rows[c] <= (rows_local == 23'd0);
          next_beat  <= 22'd0;
          next_row   <= 23'd0;
        end else begin
          if (read_grant[c]) begin
            next_beat <= beat_advance;
          end
          if (send) begin
            next_row <= next_row + 23'd1;
          end
        end

        occupied <= occupied + (read_grant[c] ? (two_beats ? 2'd2 : 2'd1) : 2'd0) - {1'b0, free_beat};

        if (table_valid[c]) begin
          fill_slot <= !fill_slot;
        end
        if (free_beat) begin
          send_slot <= !send_slot;
        end
        for (int s = 0; s < 2; s++) begin
          if (table_valid[c] && (fill_slot == 1'(s))) begin
            filled[s] <= 1'b1;
          end else if (free_beat && (send_slot == 1'(s))) begin
            filled[s] <= 1'b0;
          end
        end

        credits <= credits - {2'd0, send} + {2'd0, row_credit[c]};
      end
    end

    // The read page is the base, which comes from the far edge of the die and
    // holds from the job start until the job is done, plus the page count of
    // next_beat. It is loaded at the start and counted on here, so that no
    // adder follows the base's wire and none lies on the AR path.
    always_ff @(posedge clk) begin
      if (job_start) begin
        page <= a_table_base;
      end else if (read_grant[c] && (beat_advance[8] != next_beat[8])) begin
        page <= page + 28'd1;
      end
    end

    assign idle[c] = (next_beat == beats_total) && (next_row == rows_total) && (occupied == 2'd0);

    // ---- Checks ----
    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert (!(table_valid[c] && filled[fill_slot]));
        assert (!(row_credit[c] && credits == ROW_SLOTS));
        assert (!(job_start && !idle[c]));
        assert (!read_valid[c] || (page == a_table_base + {14'd0, next_beat[21:8]}));
      end
    end
  end

endmodule

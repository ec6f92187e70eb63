// ----------------------------------------------------------------------------
// cfg_sync.sv  Start, done and reset handshakes between the clocks
// ----------------------------------------------------------------------------

module cfg_sync (
  // ---- AHB clock side ----
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          start_request,
  output logic          start_pending,
  output logic          core_in_reset,
  output logic          done_event,
  output logic [31:0]   done_cycles,
  output logic [31:0]   done_products,
  output logic [23:0]   done_overflows,
  output logic          done_bus_error,
  input  logic [23:0]   ahb_a_rows,
  input  logic [39:12]  ahb_a_table,
  input  logic [39:12]  ahb_a_data,
  input  logic [39:12]  ahb_b_table,
  input  logic [39:12]  ahb_b_data,
  input  logic [39:12]  ahb_c_table,
  input  logic [39:12]  ahb_c_data,

  // ---- Core clock side ----
  input  logic          clk,
  input  logic          rst_n,
  output logic          job_start,
  output logic [23:0]   cfg_a_rows,
  output logic [39:12]  cfg_a_table,
  output logic [39:12]  cfg_a_data,
  output logic [39:12]  cfg_b_table,
  output logic [39:12]  cfg_b_data,
  output logic [39:12]  cfg_c_table,
  output logic [39:12]  cfg_c_data,
  // job_done must be low from the eighth cycle after job_start until the job
  // is complete; the counts must be final when it rises
  input  logic          job_done,
  input  logic [31:0]   job_products,
  input  logic [23:0]   job_overflows,
  input  logic          job_bus_error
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

  /* verilator lint_off PROCASSINIT */
  logic [1:0] reset_edges_ahb = 2'd0;
  logic       checks_on_ahb   = 1'b0;
  always_ff @(posedge hclk) begin
    reset_edges_ahb <= {reset_edges_ahb[0], !hresetn};
    if (!hresetn && reset_edges_ahb == 2'b11) checks_on_ahb <= 1'b1;
  end
  /* verilator lint_on PROCASSINIT */

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_CONFIRM = 3'd1;
  localparam logic [2:0] STATE_RUN     = 3'd2;
  localparam logic [2:0] STATE_REPORT  = 3'd3;
  localparam logic [2:0] STATE_RELEASE = 3'd4;

  // ---- Handshake bits launched in the AHB clock ----
  logic ahb_reset_flag;
  logic start_req;
  logic done_ack;
  logic core_reset_ack;

  // ---- Handshake bits launched in the core clock ----
  logic core_reset_flag;
  logic start_ack;
  logic done_req;
  logic ahb_reset_ack;

  // ---- Synchronized into the core clock ----
  logic ahb_reset_sync;
  logic start_req_sync;
  logic done_ack_sync;
  logic core_reset_ack_sync;

  // ---- Synchronized into the AHB clock ----
  logic core_reset_sync;
  logic start_ack_sync;
  logic done_req_sync;
  logic ahb_reset_ack_sync;

  // ---- Synchronizers ----
  synchronizer u_sync_ahb_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ahb_reset_flag),
    .q     (ahb_reset_sync)
  );

  synchronizer u_sync_start_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_req),
    .q     (start_req_sync)
  );

  synchronizer u_sync_done_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (done_ack),
    .q     (done_ack_sync)
  );

  synchronizer u_sync_core_reset_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_ack),
    .q     (core_reset_ack_sync)
  );

  synchronizer u_sync_core_reset (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_reset_flag),
    .q     (core_reset_sync)
  );

  synchronizer u_sync_start_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (start_ack),
    .q     (start_ack_sync)
  );

  synchronizer u_sync_done_req (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (done_req),
    .q     (done_req_sync)
  );

  synchronizer u_sync_ahb_reset_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ahb_reset_ack),
    .q     (ahb_reset_ack_sync)
  );

  // ---- AHB clock side ----
  logic done_seen_low;
  logic done_capture;

  // The done report is taken in the same edge as the acknowledge rises, so an
  // acknowledged report is always in the registers.
  assign done_capture  = done_req_sync && done_seen_low && !done_ack && !core_reset_sync;
  assign done_event    = done_capture;
  assign core_in_reset = core_reset_sync;

  // The synchronizer outputs read 0 for two cycles after hresetn, so a low
  // request counts only once this side's reset flag has been acknowledged.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_reset_flag <= 1'b1;
      core_reset_ack <= 1'b0;
      start_pending  <= 1'b0;
      start_req      <= 1'b0;
      done_seen_low  <= 1'b0;
      done_ack       <= 1'b0;
    end else begin
      if (ahb_reset_ack_sync) begin
        ahb_reset_flag <= 1'b0;
      end
      core_reset_ack <= core_reset_sync;

      // start request, cancelled while the core is seen in reset
      start_pending <= !core_reset_sync && (start_request || start_pending)
                       && !(start_req && start_ack_sync);
      if (core_reset_sync || start_ack_sync) begin
        start_req <= 1'b0;
      end else if (start_pending && !ahb_reset_flag) begin
        start_req <= 1'b1;
      end

      // done report
      if (done_capture) begin
        done_seen_low <= 1'b0;
      end else if (!ahb_reset_flag && !done_req_sync) begin
        done_seen_low <= 1'b1;
      end
      if (done_capture) begin
        done_ack <= 1'b1;
      end else if (!done_req_sync || core_reset_sync) begin
        done_ack <= 1'b0;
      end
    end
  end

  // ---- Core clock side ----
  logic [2:0]  state;
  logic        start_seen_low;
  logic        start_capture;
  logic        job_complete;
  logic        done_allowed;
  logic [31:0] cycle_count;
  logic [31:0] cycle_count_next;

  assign start_capture    = (state == STATE_IDLE) && start_req_sync && start_seen_low && !ahb_reset_sync;
  assign cycle_count_next = cycle_count + 32'd1;
  assign done_allowed     = (|cycle_count[31:4]) || (&cycle_count[3:2]);
  assign job_complete     = (state == STATE_RUN) && done_allowed && job_done;

  // An AHB reset can change the held configuration just before the capture
  // edge, before its flag has crossed. The capture is therefore confirmed for
  // four cycles, and dropped if the flag shows up in that time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
      ahb_reset_ack   <= 1'b0;
      start_seen_low  <= 1'b0;
      start_ack       <= 1'b0;
      done_req        <= 1'b0;
      job_start       <= 1'b0;
      state           <= STATE_IDLE;
      cycle_count     <= 32'd0;
    end else begin
      if (core_reset_ack_sync) begin
        core_reset_flag <= 1'b0;
      end
      ahb_reset_ack <= ahb_reset_sync;

      // start acknowledge
      if (start_capture) begin
        start_seen_low <= 1'b0;
      end else if (!core_reset_flag && !start_req_sync) begin
        start_seen_low <= 1'b1;
      end
      if (start_capture) begin
        start_ack <= 1'b1;
      end else if (!start_req_sync || ahb_reset_sync) begin
        start_ack <= 1'b0;
      end

      // job sequence
      job_start <= 1'b0;
      if (state == STATE_CONFIRM || state == STATE_RUN) begin
        cycle_count <= cycle_count_next;
      end
      case (state)
        STATE_IDLE: begin
          if (start_capture) begin
            state       <= STATE_CONFIRM;
            cycle_count <= 32'd0;
          end
        end
        STATE_CONFIRM: begin
          if (ahb_reset_sync) begin
            state <= STATE_IDLE;
          end else if (cycle_count[1:0] == 2'd3) begin
            state     <= STATE_RUN;
            job_start <= 1'b1;
          end
        end
        STATE_RUN: begin
          if (job_complete) begin
            state <= STATE_REPORT;
          end
        end
        STATE_REPORT: begin
          // withdrawn while the AHB reset flag is seen, raised again after
          if (done_req && done_ack_sync && !ahb_reset_sync) begin
            done_req <= 1'b0;
            state    <= STATE_RELEASE;
          end else begin
            done_req <= !ahb_reset_sync && !start_ack && (done_req || !done_ack_sync);
          end
        end
        STATE_RELEASE: begin
          if (!done_ack_sync) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ---- Configuration capture ----
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_a_rows  <= 24'd0;
      cfg_a_table <= 28'd0;
      cfg_a_data  <= 28'd0;
      cfg_b_table <= 28'd0;
      cfg_b_data  <= 28'd0;
      cfg_c_table <= 28'd0;
      cfg_c_data  <= 28'd0;
    end else if (start_capture) begin
      cfg_a_rows  <= ahb_a_rows;
      cfg_a_table <= ahb_a_table;
      cfg_a_data  <= ahb_a_data;
      cfg_b_table <= ahb_b_table;
      cfg_b_data  <= ahb_b_data;
      cfg_c_table <= ahb_c_table;
      cfg_c_data  <= ahb_c_data;
    end
  end

  // ---- Held counts ----
  // No reset: the AHB side may capture them just as a core reset begins.
  always_ff @(posedge clk) begin
    if (job_complete) begin
      done_cycles    <= cycle_count_next;
      done_products  <= job_products;
      done_overflows <= job_overflows;
      done_bus_error <= job_bus_error;
    end
  end

  // ---- Protocol checks ----
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(done_req && state != STATE_REPORT));
      assert (!(job_start && state != STATE_RUN));
    end
  end

  // The copies of the configuration beside the channels, the fetch stages
  // and the dispatcher are timed as two-cycle paths: the configuration holds
  // for the three cycles before a job starts and for the whole job.
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   job_start |-> $stable({cfg_a_rows, cfg_a_table, cfg_a_data, cfg_b_table, cfg_b_data,
                                          cfg_c_table, cfg_c_data}) &&
                                 $past($stable({cfg_a_rows, cfg_a_table, cfg_a_data, cfg_b_table, cfg_b_data,
                                                cfg_c_table, cfg_c_data})) &&
                                 $past($stable({cfg_a_rows, cfg_a_table, cfg_a_data, cfg_b_table, cfg_b_data,
                                                cfg_c_table, cfg_c_data}), 2));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   (state == STATE_RUN) |-> $stable({cfg_a_rows, cfg_a_table, cfg_a_data, cfg_b_table, cfg_b_data,
                                                     cfg_c_table, cfg_c_data}));

  always_ff @(posedge hclk) begin
    if (hresetn && checks_on_ahb) begin
      assert (!(start_req && !start_pending));
    end
  end

endmodule

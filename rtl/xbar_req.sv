// ----------------------------------------------------------------------------
// xbar_req.sv  Read request crossbar from the PEs to the channels
// ----------------------------------------------------------------------------

module xbar_req (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  pe_valid,
  input  logic [1:0]  pe_kind    [4],
  input  logic [1:0]  pe_channel [4],
  input  logic [1:0]  pe_lane    [4],
  input  logic [4:0]  pe_run     [4],
  input  logic [31:0] pe_index   [4],
  input  logic [10:0] pe_length  [4],
  output logic [3:0]  pe_credit,

  output logic [3:0]  channel_valid,
  output logic [1:0]  channel_pe     [4],
  output logic [1:0]  channel_kind   [4],
  output logic [1:0]  channel_lane   [4],
  output logic [4:0]  channel_run    [4],
  output logic [31:0] channel_index  [4],
  output logic [10:0] channel_length [4],
  input  logic [3:0]  channel_ready  [4]
);

  localparam logic [1:0] KIND_A_DATA = 2'd0;

  // Request word: kind, lane, run, index, length.
  localparam int WORD = 52;

  // ---- PE side: request queues ----
  // The queue entries are written straight from the PE pins, so they are the
  // top's registers of the req_ pins. The oldest entry of each queue is
  // offered to the channel it targets.
  logic [WORD-1:0] queue_word   [4][4];
  logic [1:0]      queue_target [4][4];
  logic [1:0]      queue_write  [4];
  logic [1:0]      queue_read   [4];
  logic [2:0]      queue_count  [4];
  logic [3:0]      head_valid;
  logic [1:0]      head_target  [4];
  logic [WORD-1:0] head_word    [4];
  logic [3:0]      granted      [4];
  logic [3:0]      pop;

  for (genvar p = 0; p < 4; p++) begin : g_queue
    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic            entry_clock;
      logic [WORD-1:0] word;
      logic [1:0]      target;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (pe_valid[p] && (queue_write[p] == 2'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        word   <= {pe_kind[p], pe_lane[p], pe_run[p], pe_index[p], pe_length[p]};
        target <= (pe_kind[p] == KIND_A_DATA) ? 2'(p) : pe_channel[p];
      end

      assign queue_word[p][e]   = word;
      assign queue_target[p][e] = target;
    end

    assign head_valid[p]  = (queue_count[p] != 3'd0);
    assign head_target[p] = queue_target[p][queue_read[p]];
    assign head_word[p]   = queue_word[p][queue_read[p]];

    // The grant comes back registered from the channel end; the entry leaves
    // the queue one cycle after the channel took its copy.
    always_comb begin
      pop[p] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        pop[p] = pop[p] || granted[c][p];
      end
    end
  end

  assign pe_credit = pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        queue_write[p] <= 2'd0;
        queue_read[p]  <= 2'd0;
        queue_count[p] <= 3'd0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        queue_write[p] <= queue_write[p] + {1'b0, pe_valid[p]};
        queue_read[p]  <= queue_read[p] + {1'b0, pop[p]};
        queue_count[p] <= queue_count[p] + {2'd0, pe_valid[p]} - {2'd0, pop[p]};
      end
    end
  end

  // ---- Channel side: arbitration ----
  // Each channel takes one request per cycle, round robin over the PEs whose
  // oldest request targets it and whose kind its fetch unit can hold now.
  // The request word is captured by the fetch unit at the channel end; a PE
  // granted in the last cycle is passed over until its queue has moved.
  logic [3:0] eligible [4];
  logic [1:0] turn     [4];
  logic [3:0] take;
  logic [1:0] take_pe  [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 4; p++) begin
        eligible[c][p] = head_valid[p] && (head_target[p] == 2'(c)) && !granted[c][p] &&
                         channel_ready[c][head_word[p][WORD-1 -: 2]];
      end
      take[c]    = 1'b0;
      take_pe[c] = turn[c];
      for (int i = 0; i < 4; i++) begin
        if (!take[c] && eligible[c][2'(turn[c] + 2'(i))]) begin
          take[c]    = 1'b1;
          take_pe[c] = 2'(turn[c] + 2'(i));
        end
      end
      channel_valid[c] = take[c];
      channel_pe[c]    = take_pe[c];
      {channel_kind[c], channel_lane[c], channel_run[c], channel_index[c], channel_length[c]} =
        head_word[take_pe[c]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        granted[c] <= 4'd0;
        turn[c]    <= 2'd0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        for (int p = 0; p < 4; p++) begin
          granted[c][p] <= take[c] && (take_pe[c] == 2'(p));
        end
        if (take[c]) begin
          turn[c] <= take_pe[c] + 2'd1;
        end
      end
    end
  end

  // ---- Checks ----
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        assert (!(pe_valid[p] && !pop[p] && queue_count[p] == 3'd4));
        assert (!(pop[p] && queue_count[p] == 3'd0));
      end
    end
  end

endmodule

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
  input  logic [5:0]  pe_run     [4],
  input  logic [31:0] pe_index   [4],
  input  logic [10:0] pe_length  [4],
  output logic [3:0]  pe_credit,

  output logic [3:0]  channel_valid,
  output logic [1:0]  channel_pe     [4],
  output logic [1:0]  channel_kind   [4],
  output logic [1:0]  channel_lane   [4],
  output logic [5:0]  channel_run    [4],
  output logic [31:0] channel_index  [4],
  output logic [10:0] channel_length [4],
  input  logic [3:0]  channel_ready  [4][4]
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

  localparam logic [1:0] KIND_A_DATA = 2'd0;

  // Request word: kind, lane, run, index, length.
  localparam int WORD  = 53;
  localparam int SLOTS = 8;

  // ---- PE side: request slots ----
  // Each PE has eight slots, one for each of its request credits. The slots
  // are written straight from the PE pins, so they are the top's registers of
  // the req_ pins. A slot is written at the lowest free index and records
  // which valid slots are older than itself.
  logic [WORD-1:0]  slot_word   [4][SLOTS];
  logic [1:0]       slot_target [4][SLOTS];
  logic [SLOTS-1:0] slot_valid  [4];
  logic [SLOTS-1:0] slot_older  [4][SLOTS];
  logic [SLOTS-1:0] slot_free   [4];
  logic [SLOTS-1:0] slot_write  [4];
  logic [SLOTS-1:0] slot_taken  [4];

  for (genvar p = 0; p < 4; p++) begin : g_queue
    // Lowest free slot
    always_comb begin
      slot_free[p] = ~slot_valid[p];
      for (int e = 0; e < SLOTS; e++) begin
        slot_write[p][e] = pe_valid[p] && slot_free[p][e];
        for (int f = 0; f < e; f++) begin
          slot_write[p][e] = slot_write[p][e] && !slot_free[p][f];
        end
      end
    end

    for (genvar e = 0; e < SLOTS; e++) begin : g_entry
      logic            entry_clock;
      logic [WORD-1:0] word;
      logic [1:0]      target;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write[p][e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        word   <= {pe_kind[p], pe_lane[p], pe_run[p], pe_index[p], pe_length[p]};
        target <= (pe_kind[p] == KIND_A_DATA) ? 2'(p) : pe_channel[p];
      end

      assign slot_word[p][e]   = word;
      assign slot_target[p][e] = target;
    end

    // A written slot is younger than every slot already held, and a slot
    // written later is never older than it.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[p] <= '0;
      end else begin
        slot_valid[p] <= (slot_valid[p] & ~slot_taken[p]) | slot_write[p];
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < SLOTS; e++) begin
        if (slot_write[p][e]) begin
          slot_older[p][e] <= slot_valid[p] & ~slot_taken[p];
        end else begin
          slot_older[p][e] <= slot_older[p][e] & ~slot_write[p];
        end
      end
    end
  end

  // ---- Readiness hints ----
  // Each channel gives readies for each PE, registered at the channel and
  // again beside that PE, so the wire across the die runs from register to
  // register.
  // A PE only uses them to choose what to offer; the channel checks its live
  // readies before it takes an offer.
  logic [3:0] ready_sent [4][4];
  logic [3:0] ready_seen [4][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        for (int p = 0; p < 4; p++) begin
          ready_sent[c][p] <= 4'd0;
          ready_seen[p][c] <= 4'd0;
        end
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        for (int p = 0; p < 4; p++) begin
          ready_sent[c][p] <= channel_ready[c][p];
          ready_seen[p][c] <= ready_sent[c][p];
        end
      end
    end
  end

  // ---- PE side: offer register ----
  // Each PE offers one request per cycle from a register beside its slots,
  // its oldest one whose channel looks ready, so that a request never waits
  // behind one for a busy channel. The channel's answer comes back a cycle
  // later, so the slot offered now and the one offered in the last cycle
  // are not offered next. A slot waits for every older slot with its
  // channel and kind, which keeps each channel's requests of a kind in order.
  logic [SLOTS-1:0] same_queue [4][SLOTS];
  logic [SLOTS-1:0] candidate  [4];
  logic [SLOTS-1:0] oldest     [4];
  logic [3:0]       offer_valid;
  logic [SLOTS-1:0] offer_slot   [4];
  logic [1:0]       offer_target [4];
  logic [WORD-1:0]  offer_word   [4];
  logic [SLOTS-1:0] prior_slot   [4];
  logic [3:0]       took         [4];
  logic [3:0]       granted;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < SLOTS; e++) begin
        for (int f = 0; f < SLOTS; f++) begin
          same_queue[p][e][f] = slot_valid[p][f] && (slot_word[p][f][WORD-1 -: 2] == KIND_A_DATA) &&
                                (slot_word[p][e][WORD-1 -: 2] == KIND_A_DATA);
        end
        candidate[p][e] = slot_valid[p][e] && !offer_slot[p][e] && !prior_slot[p][e] &&
                          ((slot_older[p][e] & same_queue[p][e]) == '0) &&
                          ready_seen[p][slot_target[p][e]][slot_word[p][e][WORD-1 -: 2]];
      end
      for (int e = 0; e < SLOTS; e++) begin
        oldest[p][e] = candidate[p][e] && ((slot_older[p][e] & candidate[p]) == '0);
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_offer
    logic            offer_clock;
    logic [1:0]      next_target;
    logic [WORD-1:0] next_word;
    logic [1:0]      target;
    logic [WORD-1:0] word;

    always_comb begin
      next_target = 2'd0;
      next_word   = '0;
      for (int e = 0; e < SLOTS; e++) begin
        if (oldest[p][e]) begin
          next_target = next_target | slot_target[p][e];
          next_word   = next_word | slot_word[p][e];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        offer_valid[p] <= 1'b0;
        offer_slot[p]  <= '0;
        prior_slot[p]  <= '0;
      end else begin
        offer_valid[p] <= (candidate[p] != '0);
        offer_slot[p]  <= oldest[p];
        prior_slot[p]  <= offer_slot[p];
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (candidate[p] != '0),
      .test_enable (scan_en),
      .gated_clk   (offer_clock)
    );

    always_ff @(posedge offer_clock) begin
      target <= next_target;
      word   <= next_word;
    end

    assign offer_target[p] = target;
    assign offer_word[p]   = word;
  end

  // ---- PE side: answers ----
  // A PE offers to one channel at a time, so at most one channel takes its
  // offer, it frees at most one slot per cycle, and the credit goes back
  // with the answer.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      granted[p] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        granted[p] = granted[p] || took[c][p];
      end
      slot_taken[p] = granted[p] ? prior_slot[p] : '0;
    end
  end

  assign pe_credit = granted;

  // ---- Channel side: arbitration ----
  // Each channel takes one request per cycle, round robin over the PEs that
  // offer one to it that it can hold now. The answer is registered here and
  // crosses the die to the PEs in the next cycle. Each channel's arbiter is
  // a block of its own, so that the layout can keep it beside the channel:
  // the offers then cross the die from their registers, and the readies and
  // the request register stay close.
  for (genvar c = 0; c < 4; c++) begin : g_arbiter
    logic [3:0]      eligible;
    logic [1:0]      turn;
    logic            take;
    logic [1:0]      take_pe;
    logic [WORD-1:0] take_word;
    logic [3:0]      answer;

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        eligible[p] = offer_valid[p] && (offer_target[p] == 2'(c)) &&
                      channel_ready[c][p][offer_word[p][WORD-1 -: 2]];
      end

      take    = 1'b0;
      take_pe = turn;
      for (int i = 0; i < 4; i++) begin
        if (!take && eligible[2'(turn + 2'(i))]) begin
          take    = 1'b1;
          take_pe = 2'(turn + 2'(i));
        end
      end

      take_word = '0;
      for (int p = 0; p < 4; p++) begin
        if (take_pe == 2'(p)) begin
          take_word = offer_word[p];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        turn   <= 2'd0;
        answer <= 4'd0;
      end else begin
        if (take) begin
          turn <= take_pe + 2'd1;
        end
        for (int p = 0; p < 4; p++) begin
          answer[p] <= take && (take_pe == 2'(p));
        end
      end
    end

    assign channel_valid[c] = take;
    assign channel_pe[c]    = take_pe;
    assign {channel_kind[c], channel_lane[c], channel_run[c], channel_index[c], channel_length[c]} = take_word;
    assign took[c]          = answer;
  end

  // ---- Checks ----
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      for (int p = 0; p < 4; p++) begin
        assert (!(pe_valid[p] && slot_valid[p] == '1));
        assert ((slot_taken[p] & ~slot_valid[p]) == '0);
        assert ((oldest[p] & (oldest[p] - 8'd1)) == '0);
        assert (!(granted[p] && prior_slot[p] == '0));
        assert ((offer_slot[p] & ~slot_valid[p]) == '0);
        assert (offer_valid[p] == (offer_slot[p] != '0));
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// xbar_ret.sv  Return crossbar from the channels to the PEs
// ----------------------------------------------------------------------------

module xbar_ret (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   a_valid,
  input  logic [127:0] a_data      [4],
  input  logic [3:0]   head_valid  [4],
  input  logic [127:0] head_beat   [4][4],
  output logic [3:0]   head_pop    [4],
  input  logic [1:0]   lane_credit [4],

  output logic [3:0]   ret_valid,
  output logic [1:0]   ret_kind    [4],
  output logic [1:0]   ret_lane    [4],
  output logic [5:0]   ret_run     [4],
  output logic [127:0] ret_data    [4],
  output logic [1:0]   lane_ready  [4]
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

  localparam int         LANES        = 2;
  localparam logic [3:0] LANE_CREDITS = 4'd9;

  localparam logic [1:0] KIND_A_DATA  = 2'd0;
  localparam logic [1:0] KIND_B_TABLE = 2'd1;
  localparam logic [1:0] KIND_B_DATA  = 2'd2;

  // ---- Return ports ----
  // A data of the PE's own channel goes first, because the A data read was
  // issued against the PE's buffer and never waits. Otherwise the channels
  // take turns among those whose head beat's lane has a credit. Each port's
  // arbiter, credits, pop and destination registers form one block, which
  // the layout keeps beside the PE's return pins: only the head beats and
  // their valid bits cross the die to it. The pop reaches the channel a
  // cycle later, so a head granted in the last cycle is still shown and is
  // left out.
  logic [3:0] pop         [4];

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [3:0]   credit [LANES];
    logic [3:0]   credit_kept  [LANES];
    logic [3:0]   credit_spent [LANES];
    logic [3:0]   eligible;
    logic         grant;
    logic [1:0]   winner;
    logic [1:0]   turn;
    logic [127:0] beat;
    logic         beat_lane;
    logic [3:0]   popped;
    logic         port_clock;
    logic [1:0]   kind;
    logic [1:0]   lane;
    logic [5:0]   run;
    logic [127:0] data;

    // Arbitration
    // The credit's next values with and without a beat sent are formed from
    // registers alone, so that the grant, which waits for the head bits
    // from across the die, only selects one.
    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        lane_ready[p][l] = (credit[l] != 4'd0);
        credit_kept[l]   = lane_credit[p][l] ? credit[l] + 4'd1 : credit[l];
        credit_spent[l]  = lane_credit[p][l] ? credit[l] : credit[l] - 4'd1;
      end
      for (int c = 0; c < 4; c++) begin
        eligible[c] = head_valid[c][p] && !popped[c] && lane_ready[p][head_beat[c][p][126]];
      end
      grant  = 1'b0;
      winner = turn;
      for (int i = 0; i < 4; i++) begin
        if (!grant && eligible[2'(turn + 2'(i))]) begin
          grant  = 1'b1;
          winner = 2'(turn + 2'(i));
        end
      end
      grant     = grant && !a_valid[p];
      beat      = head_beat[winner][p];
      beat_lane = beat[126];
    end

    // Pop, turn and lane credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        popped <= 4'd0;
        turn   <= 2'd0;
        for (int l = 0; l < LANES; l++) begin
          credit[l] <= LANE_CREDITS;
        end
      end else begin
        for (int c = 0; c < 4; c++) begin
          popped[c] <= grant && (winner == 2'(c));
        end
        if (grant) begin
          turn <= winner + 2'd1;
        end
        for (int l = 0; l < LANES; l++) begin
          credit[l] <= (grant && (beat_lane == 1'(l))) ? credit_spent[l] : credit_kept[l];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ret_valid[p] <= 1'b0;
      end else begin
        ret_valid[p] <= a_valid[p] || grant;
      end
    end

    // Destination registers
    clock_gate u_gate (
      .clk         (clk),
      .enable      (a_valid[p] || grant),
      .test_enable (scan_en),
      .gated_clk   (port_clock)
    );

    always_ff @(posedge port_clock) begin
      if (a_valid[p]) begin
        kind <= KIND_A_DATA;
        lane <= 2'd0;
        run  <= 6'd0;
        data <= a_data[p];
      end else begin
        kind <= beat[127] ? KIND_B_TABLE : KIND_B_DATA;
        lane <= {1'b0, beat_lane};
        run  <= beat[125:120];
        data <= {8'd0, beat[119:0]};
      end
    end

    assign ret_kind[p] = kind;
    assign ret_lane[p] = lane;
    assign ret_run[p]  = run;
    assign ret_data[p] = data;
    assign pop[p]      = popped;

    // Credit check
    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        for (int l = 0; l < LANES; l++) begin
          assert (!(lane_credit[p][l] && credit[l] == LANE_CREDITS));
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 4; p++) begin
        head_pop[c][p] = pop[p][c];
      end
    end
  end

  // ---- Checks ----
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 4; c++) begin
          assert (!(pop[p][c] && !head_valid[c][p]));
        end
      end
    end
  end

endmodule

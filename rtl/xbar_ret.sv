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
  output logic [4:0]   ret_run     [4],
  output logic [127:0] ret_data    [4],
  output logic [1:0]   lane_ready  [4]
);

  localparam int         LANES        = 2;
  localparam logic [3:0] LANE_CREDITS = 4'd9;

  localparam logic [1:0] KIND_A_DATA  = 2'd0;
  localparam logic [1:0] KIND_B_TABLE = 2'd1;
  localparam logic [1:0] KIND_B_DATA  = 2'd2;

  // ---- Lane credits ----
  logic [3:0] credit [4][LANES];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < LANES; l++) begin
        lane_ready[p][l] = (credit[p][l] != 4'd0);
      end
    end
  end

  // ---- Arbitration per PE ----
  // A data of the PE's own channel goes first, because the A data read was
  // issued against the PE's buffer and never waits. Otherwise the channels
  // take turns among those whose head beat's lane has a credit. The pop is
  // registered beside the arbiter and reaches the channel a cycle later, so
  // a head granted in the last cycle is still shown and is left out.
  logic [3:0]   eligible  [4];
  logic [3:0]   grant;
  logic [1:0]   winner    [4];
  logic [1:0]   turn      [4];
  logic [127:0] beat      [4];
  logic [1:0]   beat_lane [4];
  logic [3:0]   pop       [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 4; c++) begin
        eligible[p][c] = head_valid[c][p] && !pop[p][c] && (head_beat[c][p][126] == 1'b0) &&
                         lane_ready[p][head_beat[c][p][125]];
      end
      grant[p]  = 1'b0;
      winner[p] = turn[p];
      for (int i = 0; i < 4; i++) begin
        if (!grant[p] && eligible[p][2'(turn[p] + 2'(i))]) begin
          grant[p]  = 1'b1;
          winner[p] = 2'(turn[p] + 2'(i));
        end
      end
      grant[p]      = grant[p] && !a_valid[p];
      beat[p]       = head_beat[winner[p]][p];
      beat_lane[p]  = beat[p][126:125];
    end

    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 4; p++) begin
        head_pop[c][p] = pop[p][c];
      end
    end
  end

  // ---- Pop registers beside the PE pins ----
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        pop[p] <= 4'd0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 4; c++) begin
          pop[p][c] <= grant[p] && (winner[p] == 2'(c));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        turn[p] <= 2'd0;
        for (int l = 0; l < LANES; l++) begin
          credit[p][l] <= LANE_CREDITS;
        end
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (grant[p]) begin
          turn[p] <= winner[p] + 2'd1;
        end
        for (int l = 0; l < LANES; l++) begin
          credit[p][l] <= credit[p][l]
                          - {3'd0, grant[p] && (beat_lane[p] == 2'(l))}
                          + {3'd0, lane_credit[p][l]};
        end
      end
    end
  end

  // ---- Destination registers beside the PE pins ----
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 4'd0;
    end else begin
      ret_valid <= a_valid | grant;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic         port_clock;
    logic [1:0]   kind;
    logic [1:0]   lane;
    logic [4:0]   run;
    logic [127:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (a_valid[p] || grant[p]),
      .test_enable (scan_en),
      .gated_clk   (port_clock)
    );

    always_ff @(posedge port_clock) begin
      if (a_valid[p]) begin
        kind <= KIND_A_DATA;
        lane <= 2'd0;
        run  <= 5'd0;
        data <= a_data[p];
      end else begin
        kind <= beat[p][127] ? KIND_B_TABLE : KIND_B_DATA;
        lane <= beat_lane[p];
        run  <= beat[p][124:120];
        data <= {8'd0, beat[p][119:0]};
      end
    end

    assign ret_kind[p] = kind;
    assign ret_lane[p] = lane;
    assign ret_run[p]  = run;
    assign ret_data[p] = data;
  end

  // ---- Checks ----
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        for (int l = 0; l < LANES; l++) begin
          assert (!(lane_credit[p][l] && credit[p][l] == LANE_CREDITS));
        end
        for (int c = 0; c < 4; c++) begin
          assert (!(pop[p][c] && !head_valid[c][p]));
        end
      end
    end
  end

endmodule

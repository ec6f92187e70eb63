// ----------------------------------------------------------------------------
// b_unpack.sv  Return beat router and lane beat buffers
// ----------------------------------------------------------------------------

module b_unpack #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   ret_valid,
  input  logic [1:0]             ret_kind,
  input  logic [1:0]             ret_lane,
  input  logic [5:0]             ret_run,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]           ret_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                   abeat_valid,
  output logic [119:0]           abeat_data,

  output logic [LANES-1:0]       lbeat_valid,
  input  logic [LANES-1:0]       lbeat_ready,
  output logic [LANES-1:0]       lbeat_desc,
  output logic [LANES-1:0][5:0]  lbeat_slot,
  output logic [LANES-1:0][127:0] lbeat_data,

  output logic [LANES-1:0]       credit_lane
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

  localparam int DEPTH = 9;

  localparam logic [1:0] KIND_A_DATA  = 2'd0;
  localparam logic [1:0] KIND_B_TABLE = 2'd1;
  localparam logic [1:0] KIND_B_DATA  = 2'd2;

  // ---- A data to a_fetch ----
  assign abeat_valid = ret_valid && (ret_kind == KIND_A_DATA);
  assign abeat_data  = ret_data[119:0];

  // ---- Lane beat buffers ----
  // Bits 127 to 120 of a beat are zero by format, so only 120 data bits are
  // kept. Each entry has its own clock gate in place of a load multiplexer.
  for (genvar l = 0; l < LANES; l++) begin : g_buffer
    logic [126:0] entry [DEPTH];
    logic [126:0] head;
    logic [3:0]   write_pointer;
    logic [3:0]   read_pointer;
    logic [3:0]   count;
    logic         push;
    logic         pop;

    assign push = ret_valid && (ret_lane == 2'(l)) &&
                  ((ret_kind == KIND_B_TABLE) || (ret_kind == KIND_B_DATA));
    assign pop  = lbeat_valid[l] && lbeat_ready[l];

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic         entry_clk;
      logic [126:0] entry_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push && (write_pointer == 4'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= {ret_kind == KIND_B_TABLE, ret_run, ret_data[119:0]};
      end

      assign entry[e] = entry_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
      end else begin
        if (push) begin
          write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
        end
        if (pop) begin
          read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
        end
        count <= count + {3'd0, push} - {3'd0, pop};
      end
    end

    assign head           = entry[read_pointer];
    assign lbeat_valid[l] = (count != 4'd0);
    assign lbeat_desc[l]  = head[126];
    assign lbeat_slot[l]  = head[125:120];
    assign lbeat_data[l]  = {8'd0, head[119:0]};
    assign credit_lane[l] = pop;

    // The top sends a lane beat only against a returned credit.
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(push && !pop && count == 4'(DEPTH)));
  end

  // ---- Return checks ----
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(ret_valid && ret_kind == 2'd3));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   !(ret_valid && ret_kind != KIND_A_DATA && ret_lane >= 2'(LANES)));

endmodule

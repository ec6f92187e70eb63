// ----------------------------------------------------------------------------
// combine_level.sv  Adds pairs of equal column index
// ----------------------------------------------------------------------------

// Entries are {sentinel, column[23:0], value[31:0]}. Values of one column are
// paired from the first (first with second, third with fourth) and an odd
// last one passes. A passing entry goes through the adder with -0 as the
// other operand, which returns every value that reaches this point unchanged
// (products and sums are never subnormal, and every NaN is already 0x7FC00000).
module combine_level (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [56:0] in_entry,
  output logic        out_valid,
  output logic [56:0] out_entry,
  output logic        busy
);

  localparam int          ADDER_STAGES  = 3;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  // ---- Pairing ----

  // The held entry goes into the adder in the cycle that decides its pair,
  // with the next entry's value or with -0 when it passes alone.
  logic        held_valid;
  logic [56:0] held;
  logic        pair;
  logic        issue;
  logic [31:0] partner;

  always_comb begin
    pair    = held_valid && in_valid && !held[56] && !in_entry[56] && (held[55:32] == in_entry[55:32]);
    issue   = held_valid && (in_valid || held[56]);
    partner = pair ? in_entry[31:0] : NEGATIVE_ZERO;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else if (pair)
      held_valid <= 1'b0;
    else if (in_valid)
      held_valid <= 1'b1;
    else if (held[56])
      held_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (in_valid && !pair)
      held <= in_entry;
  end

  // ---- Adder with matching side pipeline ----

  logic [31:0] sum;
  logic        side_valid [ADDER_STAGES];
  logic [24:0] side_key   [ADDER_STAGES];

  fp32_add u_add (
    .clk (clk),
    .a   (held[31:0]),
    .b   (partner),
    .sum (sum)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ADDER_STAGES; i++)
        side_valid[i] <= 1'b0;
    end else begin
      side_valid[0] <= issue;
      for (int i = 1; i < ADDER_STAGES; i++)
        side_valid[i] <= side_valid[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    side_key[0] <= held[56:32];
    for (int i = 1; i < ADDER_STAGES; i++)
      side_key[i] <= side_key[i - 1];
  end

  always_comb begin
    out_valid = side_valid[ADDER_STAGES - 1];
    out_entry = {side_key[ADDER_STAGES - 1], sum};
    busy      = held_valid;
    for (int i = 0; i < ADDER_STAGES; i++)
      busy = busy || side_valid[i];
  end

endmodule

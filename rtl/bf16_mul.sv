// ----------------------------------------------------------------------------
// bf16_mul.sv  Exact BF16 product in FP32, one register stage
// ----------------------------------------------------------------------------

// The product register is inside; the result is packed combinationally after
// it.
module bf16_mul (
  input  logic        clk,
  input  logic        enable,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // ---- Stage 1: classify, multiply significands ----

  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;

  always_comb begin
    a_zero = (a[14:7] == 8'd0);
    b_zero = (b[14:7] == 8'd0);
    a_inf  = (a[14:7] == 8'hFF) && (a[6:0] == 7'd0);
    b_inf  = (b[14:7] == 8'hFF) && (b[6:0] == 7'd0);
    a_nan  = (a[14:7] == 8'hFF) && (a[6:0] != 7'd0);
    b_nan  = (b[14:7] == 8'hFF) && (b[6:0] != 7'd0);
  end

  logic        p_nan;
  logic        p_inf;
  logic        p_zero;
  logic        p_sign;
  logic [8:0]  p_exponent_sum;
  logic [15:0] p_significand;

  always_ff @(posedge clk) begin
    if (enable) begin
      p_nan          <= a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf);
      p_inf          <= a_inf || b_inf;
      p_zero         <= a_zero || b_zero;
      p_sign         <= a[15] ^ b[15];
      p_exponent_sum <= {1'b0, a[14:7]} + {1'b0, b[14:7]};
      p_significand  <= {8'd0, 1'b1, a[6:0]} * {8'd0, 1'b1, b[6:0]};
    end
  end

  // ---- Stage 2: normalize, range, pack ----

  // Biased exponent of the product is ea + eb - 127, plus one when the
  // significand product reaches 2.
  logic [9:0] exponent;

  always_comb begin
    exponent = {1'b0, p_exponent_sum} + {9'd0, p_significand[15]} - 10'd127;

    if (p_nan)
      product = QUIET_NAN;
    else if (p_inf)
      product = {p_sign, 8'hFF, 23'd0};
    else if (p_zero)
      product = {p_sign, 31'd0};
    else if (exponent[9] || (exponent == 10'd0))
      product = {p_sign, 31'd0};
    else if (exponent >= 10'd255)
      product = {p_sign, 8'hFF, 23'd0};
    else if (p_significand[15])
      product = {p_sign, exponent[7:0], p_significand[14:0], 8'd0};
    else
      product = {p_sign, exponent[7:0], p_significand[13:0], 9'd0};
  end

endmodule

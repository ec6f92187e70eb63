// ----------------------------------------------------------------------------
// fp32_add.sv  Three-stage pipelined FP32 adder
// ----------------------------------------------------------------------------

// Inputs with a zero exponent read as zero. Subnormal sums flush to signed
// zero, which is exact here because a sum below the normal range of two
// normal operands never needs rounding.
module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // ---- Stage 1: classify, order by magnitude ----

  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic        a_larger;
  logic [31:0] larger;
  logic [30:0] smaller;
  logic [7:0]  diff_ab;
  logic [7:0]  diff_ba;

  always_comb begin
    a_zero   = (a[30:23] == 8'd0);
    b_zero   = (b[30:23] == 8'd0);
    a_inf    = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
    b_inf    = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
    a_nan    = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
    b_nan    = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);
    a_larger = (a[30:0] >= b[30:0]);
    larger   = a_larger ? a : b;
    smaller  = a_larger ? b[30:0] : a[30:0];
    diff_ab  = a[30:23] - b[30:23];
    diff_ba  = b[30:23] - a[30:23];
  end

  // A special result is NaN, infinity or zero with the sign in s1_sign: the
  // larger operand carries the sign of an infinity, and two zeros give -0
  // only if both are -0.
  logic        s1_special;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_sign;
  logic        s1_subtract;
  logic [7:0]  s1_exponent;
  logic [22:0] s1_larger_mantissa;
  logic [23:0] s1_smaller_mantissa;
  logic [7:0]  s1_shift;

  always_ff @(posedge clk) begin
    s1_special          <= a_nan || b_nan || a_inf || b_inf || (a_zero && b_zero);
    s1_nan              <= a_nan || b_nan || (a_inf && b_inf && (a[31] != b[31]));
    s1_inf              <= a_inf || b_inf;
    s1_sign             <= (a_zero && b_zero) ? (a[31] && b[31]) : larger[31];
    s1_subtract         <= a[31] ^ b[31];
    s1_exponent         <= larger[30:23];
    s1_larger_mantissa  <= larger[22:0];
    s1_smaller_mantissa <= (smaller[30:23] == 8'd0) ? 24'd0 : {1'b1, smaller[22:0]};
    s1_shift            <= a_larger ? diff_ab : diff_ba;
  end

  // ---- Stage 2: align, add ----

  // Three extra bits below the mantissa: guard, round and sticky.
  logic [26:0] aligned;
  logic [26:0] smaller_extended;
  logic [26:0] lost_mask;
  logic        sticky;
  logic [27:0] raw_sum;

  always_comb begin
    smaller_extended = {s1_smaller_mantissa, 3'b000};
    if (s1_shift >= 8'd27) begin
      aligned   = 27'd0;
      lost_mask = {27{1'b1}};
    end else begin
      aligned   = smaller_extended >> s1_shift[4:0];
      lost_mask = ~({27{1'b1}} << s1_shift[4:0]);
    end
    sticky = |(smaller_extended & lost_mask);
    if (s1_subtract)
      raw_sum = {2'b01, s1_larger_mantissa, 3'b000} - {1'b0, aligned[26:1], aligned[0] | sticky};
    else
      raw_sum = {2'b01, s1_larger_mantissa, 3'b000} + {1'b0, aligned[26:1], aligned[0] | sticky};
  end

  logic        s2_special;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_sign;
  logic [7:0]  s2_exponent;
  logic [27:0] s2_sum;

  always_ff @(posedge clk) begin
    s2_special       <= s1_special;
    s2_nan           <= s1_nan;
    s2_inf           <= s1_inf;
    s2_sign          <= s1_sign;
    s2_exponent      <= s1_exponent;
    s2_sum           <= raw_sum;
  end

  // ---- Stage 3: normalize, round, pack ----

  // A sum with two or more leading zeros comes from a subtraction with an
  // exponent difference of at most one, which is exact: it is shifted and
  // never rounded. Every other sum needs a shift of one place at most, so its
  // rounding runs beside the leading-zero count.
  logic [23:0] near_mantissa;
  logic        guard;
  logic        rest;
  logic [9:0]  near_exponent;
  logic        round_up;
  // The hidden bit of both and the guard bits of the shifted sum are not kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] rounded;
  logic [26:0] shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  rounded_exponent;
  logic [4:0]  leading_zeros;
  logic [9:0]  shifted_exponent;
  logic        cancel;
  logic [31:0] result;

  always_comb begin
    if (s2_sum[27]) begin
      near_mantissa = s2_sum[27:4];
      guard         = s2_sum[3];
      rest          = |s2_sum[2:0];
      near_exponent = {2'b00, s2_exponent} + 10'd1;
    end else if (s2_sum[26]) begin
      near_mantissa = s2_sum[26:3];
      guard         = s2_sum[2];
      rest          = |s2_sum[1:0];
      near_exponent = {2'b00, s2_exponent};
    end else begin
      near_mantissa = s2_sum[25:2];
      guard         = s2_sum[1];
      rest          = s2_sum[0];
      near_exponent = {2'b00, s2_exponent} - 10'd1;
    end
    round_up         = guard && (rest || near_mantissa[0]);
    rounded          = {1'b0, near_mantissa} + {24'd0, round_up};
    rounded_exponent = near_exponent + {9'd0, rounded[24]};

    leading_zeros = 5'd0;
    for (int i = 0; i <= 26; i++) begin
      if (s2_sum[i])
        leading_zeros = 5'(26 - i);
    end
    shifted          = s2_sum[26:0] << leading_zeros;
    shifted_exponent = {2'b00, s2_exponent} - {5'd0, leading_zeros};
    cancel           = (s2_sum[27:25] == 3'd0);

    if (s2_special && s2_nan)
      result = QUIET_NAN;
    else if (s2_special && s2_inf)
      result = {s2_sign, 8'hFF, 23'd0};
    else if (s2_special)
      result = {s2_sign, 31'd0};
    else if (s2_sum == 28'd0)
      result = 32'd0;
    else if (cancel && (shifted_exponent[9] || (shifted_exponent == 10'd0)))
      result = {s2_sign, 31'd0};
    else if (cancel)
      result = {s2_sign, shifted_exponent[7:0], shifted[25:3]};
    else if (rounded_exponent[9] || (rounded_exponent == 10'd0))
      result = {s2_sign, 31'd0};
    else if (rounded_exponent >= 10'd255)
      result = {s2_sign, 8'hFF, 23'd0};
    else
      result = {s2_sign, rounded_exponent[7:0], rounded[22:0]};
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule

// Lane normalize
module mxu_lane_normalize (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s5_valid,
  input  logic        s5_first,
  input  logic        s5_last,
  input  logic [25:0] s5_sum,
  input  logic [11:0] s5_base,
  input  logic        s5_nan,
  input  logic        s5_pinf,
  input  logic        s5_ninf,

  input  logic [11:0] acc_exp_next,

  output logic        s6_valid,
  output logic        s6_first,
  output logic        s6_last,
  output logic [25:0] s6_term,
  output logic [11:0] s6_exp,
  output logic        s6_keep_acc,
  output logic        s6_shift_term,
  output logic        s6_shift_acc,
  output logic        s6_take_exp,
  output logic [5:0]  s6_shift,
  output logic        s6_nan,
  output logic        s6_pinf,
  output logic        s6_ninf
);

  logic [25:0] magnitude;
  logic [4:0]  leading;
  logic        zero;
  logic [29:0] term;
  logic [11:0] exponent;
  logic [12:0] gap;
  logic [12:0] ahead;
  logic [12:0] behind;
  logic        smaller;
  logic [5:0]  shift;
  logic        keep_acc;
  logic        shift_term;
  logic        shift_acc;
  logic        take_exp;

  // find the leading one of the magnitude
  assign magnitude = s5_sum[25] ? 26'd0 - s5_sum : s5_sum;

  mxu_lane_lzc u_lzc (
    .value({magnitude[24:0], 7'd0}),
    .count(leading),
    .empty(zero)
  );

  // Shift the signed sum, not the magnitude. Only redundant sign bits leave
  // at the top, so the term is the signed normalized magnitude. Its low four
  // bits are always zero and are not registered.
  assign term = {s5_sum, 4'd0} << leading;

  // give a zero sum the lowest exponent
  assign exponent = zero ? 12'h800 : s5_base - 12'(leading);

  // Compare against the exponent that the accumulator holds after the add
  // now in S7, so that rising then falling exponents align correctly.
  assign gap = {s5_base[11], s5_base} - {acc_exp_next[11], acc_exp_next};
  assign ahead = gap - 13'(leading);
  assign behind = 13'(leading) - gap;

  // A zero sum adds nothing, so it leaves the accumulator exponent alone.
  assign smaller = zero || ahead[12];

  // An idle cycle shifts by zero, so that no unknown data reaches the loop.
  always_comb begin
    if (!s5_valid || s5_first || zero) begin
      shift = 6'd0;
    end else if (ahead[12]) begin
      shift = |behind[12:6] ? 6'd63 : behind[5:0];
    end else begin
      shift = |ahead[12:6] ? 6'd63 : ahead[5:0];
    end
  end

  // Decode the S7 operand selects here, so the loop sees only flops. An idle
  // cycle adds zero to the accumulator and keeps its exponent.
  assign keep_acc = !s5_valid || (!s5_first && smaller);
  assign shift_term = s5_valid && !s5_first && smaller;
  assign shift_acc = s5_valid && !s5_first && !smaller;
  assign take_exp = s5_valid && (s5_first || !smaller);

  // register S6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_first <= 1'b0;
      s6_last <= 1'b0;
      s6_keep_acc <= 1'b1;
      s6_shift_term <= 1'b0;
      s6_shift_acc <= 1'b0;
      s6_take_exp <= 1'b0;
      s6_nan <= 1'b0;
      s6_pinf <= 1'b0;
      s6_ninf <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      s6_first <= s5_first;
      s6_last <= s5_last;
      s6_keep_acc <= keep_acc;
      s6_shift_term <= shift_term;
      s6_shift_acc <= shift_acc;
      s6_take_exp <= take_exp;
      s6_nan <= s5_nan;
      s6_pinf <= s5_pinf;
      s6_ninf <= s5_ninf;
    end
  end

  always_ff @(posedge clk) begin
    s6_term <= term[29:4];
    s6_exp <= exponent;
    s6_shift <= shift;
  end

endmodule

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
  output logic [29:0] s6_term,
  output logic [11:0] s6_exp,
  output logic        s6_smaller,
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

  // find the leading one of the magnitude
  assign magnitude = s5_sum[25] ? 26'd0 - s5_sum : s5_sum;

  mxu_lane_lzc u_lzc (
    .value({magnitude[24:0], 7'd0}),
    .count(leading),
    .empty(zero)
  );

  // Shift the signed sum, not the magnitude. Only redundant sign bits leave
  // at the top, so the term is the signed normalized magnitude.
  assign term = {s5_sum, 4'd0} << leading;

  // A zero sum gets the lowest exponent.
  assign exponent = zero ? 12'h800 : s5_base - 12'(leading);

  // Compare against the exponent that the accumulator holds after the add
  // now in S7, so that rising then falling exponents align correctly.
  assign gap = {s5_base[11], s5_base} - {acc_exp_next[11], acc_exp_next};
  assign ahead = gap - 13'(leading);
  assign behind = 13'(leading) - gap;

  // A zero sum adds nothing, so it leaves the accumulator exponent alone.
  always_comb begin
    smaller = 1'b0;
    shift = 6'd0;
    if (s5_first) begin
      smaller = 1'b0;
      shift = 6'd0;
    end else if (zero) begin
      smaller = 1'b1;
      shift = 6'd0;
    end else if (ahead[12]) begin
      smaller = 1'b1;
      shift = |behind[12:6] ? 6'd63 : behind[5:0];
    end else begin
      smaller = 1'b0;
      shift = |ahead[12:6] ? 6'd63 : ahead[5:0];
    end
  end

  // register S6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_first <= 1'b0;
      s6_last <= 1'b0;
      s6_nan <= 1'b0;
      s6_pinf <= 1'b0;
      s6_ninf <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      s6_first <= s5_first;
      s6_last <= s5_last;
      s6_nan <= s5_nan;
      s6_pinf <= s5_pinf;
      s6_ninf <= s5_ninf;
    end
  end

  always_ff @(posedge clk) begin
    s6_term <= term;
    s6_exp <= exponent;
    s6_smaller <= smaller;
    s6_shift <= shift;
  end

endmodule

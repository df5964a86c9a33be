// Lane element decoder
module mxu_lane_unpack
  import mxu_pkg::*;
(
  input  logic [2:0] fmt,
  input  logic [7:0] fp8_bits,
  input  logic [5:0] fp6_bits,
  input  logic [3:0] fp4_bits,

  output logic       sign,
  output logic [3:0] significand,
  output logic [4:0] exponent,
  output logic       nan,
  output logic       inf,
  output logic       zero
);

  logic       wide;
  logic       middle;
  logic       mantissa3;
  logic       mantissa2;
  logic       is_int4;
  logic       is_int;
  logic [6:0] field;
  logic [4:0] exp_field;
  logic       normal;
  logic [3:0] int4_magnitude;

  assign wide = (fmt == FMT_E4M3) || (fmt == FMT_E5M2);
  assign middle = (fmt == FMT_E2M3) || (fmt == FMT_E3M2);
  assign mantissa3 = (fmt == FMT_E4M3) || (fmt == FMT_E2M3);
  assign mantissa2 = (fmt == FMT_E5M2) || (fmt == FMT_E3M2);
  assign is_int4 = fmt == FMT_INT4;
  assign is_int = is_int4 || (fmt == FMT_INT8);

  // align the element below its sign bit
  always_comb begin
    if (wide) begin
      sign = fp8_bits[7];
      field = fp8_bits[6:0];
    end else if (middle) begin
      sign = fp6_bits[5];
      field = {2'd0, fp6_bits[4:0]};
    end else begin
      sign = fp4_bits[3];
      field = {4'd0, fp4_bits[2:0]};
    end
  end

  // split exponent and mantissa by the mantissa width
  always_comb begin
    if (mantissa3) begin
      exp_field = {1'b0, field[6:3]};
    end else if (mantissa2) begin
      exp_field = field[6:2];
    end else begin
      exp_field = {2'd0, field[3:1]};
    end
  end

  assign normal = |exp_field;
  assign int4_magnitude = fp4_bits[3] ? 4'd0 - fp4_bits : fp4_bits;

  always_comb begin
    if (is_int4) begin
      significand = int4_magnitude;
    end else if (mantissa3) begin
      significand = {normal, field[2:0]};
    end else if (mantissa2) begin
      significand = {1'b0, normal, field[1:0]};
    end else begin
      significand = {2'd0, normal, field[0]};
    end
  end

  // Subnormals take the exponent field 1, so every exponent is the field
  // value with a bias that depends on the format alone.
  assign exponent = is_int ? 5'd0 : {exp_field[4:1], exp_field[0] | ~normal};

  assign nan = ((fmt == FMT_E4M3) && (&fp8_bits[6:0])) || ((fmt == FMT_E5M2) && (&fp8_bits[6:2]) && (|fp8_bits[1:0]));
  assign inf = (fmt == FMT_E5M2) && (&fp8_bits[6:2]) && !(|fp8_bits[1:0]);
  assign zero = ~(|significand);

endmodule

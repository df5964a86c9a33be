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

  logic [3:0] e4m3_exp;
  logic [4:0] e5m2_exp;
  logic [1:0] e2m3_exp;
  logic [2:0] e3m2_exp;
  logic [1:0] e2m1_exp;
  logic       e4m3_normal;
  logic       e5m2_normal;
  logic       e2m3_normal;
  logic       e3m2_normal;
  logic       e2m1_normal;
  logic [3:0] int4_magnitude;

  // split the fields
  assign e4m3_exp = fp8_bits[6:3];
  assign e5m2_exp = fp8_bits[6:2];
  assign e2m3_exp = fp6_bits[4:3];
  assign e3m2_exp = fp6_bits[4:2];
  assign e2m1_exp = fp4_bits[2:1];

  assign e4m3_normal = |e4m3_exp;
  assign e5m2_normal = |e5m2_exp;
  assign e2m3_normal = |e2m3_exp;
  assign e3m2_normal = |e3m2_exp;
  assign e2m1_normal = |e2m1_exp;

  // convert INT4 to sign and magnitude
  assign int4_magnitude = fp4_bits[3] ? 4'd0 - fp4_bits : fp4_bits;

  // Subnormals take the exponent field 1, so every exponent below is the
  // field value with a bias that depends on the format alone.
  always_comb begin
    sign = 1'b0;
    significand = 4'd0;
    exponent = 5'd0;
    nan = 1'b0;
    inf = 1'b0;
    case (fmt)
      FMT_E4M3: begin
        sign = fp8_bits[7];
        significand = {e4m3_normal, fp8_bits[2:0]};
        exponent = {1'b0, e4m3_exp[3:1], e4m3_exp[0] | ~e4m3_normal};
        nan = &fp8_bits[6:0];
      end
      FMT_E5M2: begin
        sign = fp8_bits[7];
        significand = {1'b0, e5m2_normal, fp8_bits[1:0]};
        exponent = {e5m2_exp[4:1], e5m2_exp[0] | ~e5m2_normal};
        nan = (&e5m2_exp) & (|fp8_bits[1:0]);
        inf = (&e5m2_exp) & ~(|fp8_bits[1:0]);
      end
      FMT_E2M3: begin
        sign = fp6_bits[5];
        significand = {e2m3_normal, fp6_bits[2:0]};
        exponent = {3'd0, e2m3_exp[1], e2m3_exp[0] | ~e2m3_normal};
      end
      FMT_E3M2: begin
        sign = fp6_bits[5];
        significand = {1'b0, e3m2_normal, fp6_bits[1:0]};
        exponent = {2'd0, e3m2_exp[2:1], e3m2_exp[0] | ~e3m2_normal};
      end
      FMT_E2M1: begin
        sign = fp4_bits[3];
        significand = {2'd0, e2m1_normal, fp4_bits[0]};
        exponent = {3'd0, e2m1_exp[1], e2m1_exp[0] | ~e2m1_normal};
      end
      FMT_INT4: begin
        sign = fp4_bits[3];
        significand = int4_magnitude;
      end
      default: begin
      end
    endcase
  end

  assign zero = ~(|significand);

endmodule

// Lane concatenate-shift tree and exponent add
module mxu_lane_tree
  import mxu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  s2_valid,
  input  logic                  s2_first,
  input  logic                  s2_last,
  input  logic [2:0]            s2_fmt,
  input  logic [15:0][3:0][3:0] s2_primitive,
  input  logic [15:0]           s2_sign,
  input  logic [15:0]           s2_live,
  input  logic [15:0]           s2_high,
  input  logic [15:0][4:0]      s2_wexp,
  input  logic [15:0][4:0]      s2_aexp,
  input  logic [7:0]            s2_wscale_lo,
  input  logic [7:0]            s2_wscale_hi,
  input  logic [7:0]            s2_ascale_lo,
  input  logic [7:0]            s2_ascale_hi,
  input  logic                  s2_nan,
  input  logic                  s2_pinf,
  input  logic                  s2_ninf,

  output logic                  s3_valid,
  output logic                  s3_first,
  output logic                  s3_last,
  output logic [2:0]            s3_fmt,
  output logic [15:0][15:0]     s3_product,
  output logic [15:0]           s3_sign,
  output logic [15:0][9:0]      s3_exp,
  output logic [3:0][10:0]      s3_max,
  output logic                  s3_nan,
  output logic                  s3_pinf,
  output logic                  s3_ninf
);

  logic [15:0][7:0]  group_product;
  logic [3:0][15:0]  int8_product;
  logic [15:0][15:0] product;
  logic [15:0][9:0]  exponent;
  logic [15:0][10:0] key;
  logic [7:0][10:0]  level1;
  logic [3:0][10:0]  level2;
  logic              is_int8;

  assign is_int8 = s2_fmt == FMT_INT8;

  // join each group's primitives into a 4x4 product
  for (genvar g = 0; g < 16; g++) begin : g_group
    logic [4:0] middle;

    assign middle = 5'(s2_primitive[g][1]) + 5'(s2_primitive[g][2]);
    assign group_product[g] = {s2_primitive[g][3], s2_primitive[g][0]} + {1'b0, middle, 2'd0};
  end

  // join four groups into an 8x8 product
  for (genvar i = 0; i < 4; i++) begin : g_int8
    logic [8:0] middle;

    assign middle = 9'(group_product[4 * i + 1]) + 9'(group_product[4 * i + 2]);
    assign int8_product[i] = {group_product[4 * i + 3], group_product[4 * i]} + {3'd0, middle, 4'd0};
  end

  // add element exponents and both scales
  for (genvar g = 0; g < 16; g++) begin : g_exp
    logic [7:0] wscale;
    logic [7:0] ascale;

    assign wscale = s2_high[g] ? s2_wscale_hi : s2_wscale_lo;
    assign ascale = s2_high[g] ? s2_ascale_hi : s2_ascale_lo;
    assign exponent[g] = 10'(s2_wexp[g]) + 10'(s2_aexp[g]) + 10'(wscale) + 10'(ascale);
    assign key[g] = s2_live[g] ? {1'b1, exponent[g]} : 11'd0;

    if (g % 4 == 0) begin : g_wide
      assign product[g] = is_int8 ? int8_product[g / 4] : {8'd0, group_product[g]};
    end else begin : g_narrow
      assign product[g] = is_int8 ? 16'd0 : {8'd0, group_product[g]};
    end
  end

  // take the first two levels of the maximum
  for (genvar j = 0; j < 8; j++) begin : g_level1
    mxu_lane_max u_max (
      .left  (key[2 * j]),
      .right (key[2 * j + 1]),
      .larger(level1[j])
    );
  end

  for (genvar j = 0; j < 4; j++) begin : g_level2
    mxu_lane_max u_max (
      .left  (level1[2 * j]),
      .right (level1[2 * j + 1]),
      .larger(level2[j])
    );
  end

  // register S3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
      s3_last <= 1'b0;
      s3_nan <= 1'b0;
      s3_pinf <= 1'b0;
      s3_ninf <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_first <= s2_first;
      s3_last <= s2_last;
      s3_nan <= s2_nan;
      s3_pinf <= s2_pinf;
      s3_ninf <= s2_ninf;
    end
  end

  always_ff @(posedge clk) begin
    s3_fmt <= s2_fmt;
    s3_product <= product;
    s3_sign <= s2_sign;
    s3_exp <= exponent;
    s3_max <= level2;
  end

endmodule

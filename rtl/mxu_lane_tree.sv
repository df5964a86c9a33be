// Lane concatenate-shift tree and exponent add
module mxu_lane_tree (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  s2_valid,
  input  logic                  s2_first,
  input  logic                  s2_last,
  input  logic                  s2_int8,
  input  logic [15:0][3:0][3:0] s2_primitive,
  input  logic [15:0]           s2_sign,
  input  logic [15:0]           s2_live,
  input  logic [15:0]           s2_boost,
  input  logic [15:0][4:0]      s2_wexp,
  input  logic [15:0][4:0]      s2_aexp,
  input  logic [6:0]            s2_offset,
  input  logic [9:0]            s2_base_boost,
  input  logic [9:0]            s2_base_plain,
  input  logic                  s2_nan,
  input  logic                  s2_pinf,
  input  logic                  s2_ninf,

  output logic                  s3_valid,
  output logic                  s3_first,
  output logic                  s3_last,
  output logic [15:0][14:0]     s3_product,
  output logic [15:0]           s3_sign,
  output logic [15:0][7:0]      s3_exp,
  output logic [3:0][9:0]       s3_max,
  output logic [9:0]            s3_base_boost,
  output logic [9:0]            s3_base_plain,
  output logic                  s3_nan,
  output logic                  s3_pinf,
  output logic                  s3_ninf
);

  logic [15:0][7:0] group_product;
  logic [3:0][14:0] int8_product;
  logic [15:0][7:0] exponent;
  logic [15:0][9:0] key;
  logic [3:0][9:0]  partial;

  // join each group's primitives into a 4x4 product
  for (genvar g = 0; g < 16; g++) begin : g_group
    assign group_product[g] = {s2_primitive[g][3], s2_primitive[g][0]} + {2'd0, s2_primitive[g][1], 2'd0} + {2'd0, s2_primitive[g][2], 2'd0};
  end

  // join four groups into an 8x8 product, at most 2^14
  for (genvar i = 0; i < 4; i++) begin : g_int8
    assign int8_product[i] = 15'({group_product[4 * i + 3], group_product[4 * i]}) + {3'd0, group_product[4 * i + 1], 4'd0} + {3'd0, group_product[4 * i + 2], 4'd0};
  end

  // Add the element exponents and the group's scale lift. The key carries
  // the live flag above and the lift flag below the exponent, so the maximum
  // also tells which block's base applies.
  for (genvar g = 0; g < 16; g++) begin : g_exp
    assign exponent[g] = 8'(s2_wexp[g]) + 8'(s2_aexp[g]) + (s2_boost[g] ? 8'(s2_offset) : 8'd0);
    assign key[g] = s2_live[g] ? {1'b1, exponent[g], s2_boost[g]} : 10'd0;
  end

  // Register the products. Group 4i carries the INT8 product of its four
  // groups, the other groups carry at most 8 bits.
  for (genvar g = 0; g < 16; g++) begin : g_product
    if (g % 4 == 0) begin : g_wide
      logic [14:0] product_q;

      always_ff @(posedge clk) begin
        product_q <= s2_int8 ? int8_product[g / 4] : 15'(group_product[g]);
      end

      assign s3_product[g] = product_q;
    end else begin : g_narrow
      logic [7:0] product_q;

      always_ff @(posedge clk) begin
        product_q <= s2_int8 ? 8'd0 : group_product[g];
      end

      assign s3_product[g] = 15'(product_q);
    end
  end

  // take the first two levels of the maximum
  for (genvar j = 0; j < 4; j++) begin : g_max
    mxu_lane_max4 u_max (
      .key    (key[4 * j +: 4]),
      .largest(partial[j])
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
    s3_sign <= s2_sign;
    s3_exp <= exponent;
    s3_max <= partial;
    s3_base_boost <= s2_base_boost;
    s3_base_plain <= s2_base_plain;
  end

endmodule

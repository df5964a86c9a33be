// Dot-product lane
module mxu_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [2:0]  in_fmt,
  input  logic        in_half,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [63:0] in_weight,
  input  logic [63:0] in_act,
  input  logic [7:0]  in_wscale_lo,
  input  logic [7:0]  in_wscale_hi,
  input  logic [7:0]  in_ascale_lo,
  input  logic [7:0]  in_ascale_hi,
  input  logic [4:0]  in_split,

  output logic        out_valid,
  output logic [63:0] out_result
);

  logic                  s2_valid;
  logic                  s2_first;
  logic                  s2_last;
  logic                  s2_int8;
  logic [15:0][3:0][3:0] s2_primitive;
  logic [15:0]           s2_sign;
  logic [15:0]           s2_live;
  logic [15:0]           s2_boost;
  logic [15:0][4:0]      s2_wexp;
  logic [15:0][4:0]      s2_aexp;
  logic [6:0]            s2_offset;
  logic [9:0]            s2_base_boost;
  logic [9:0]            s2_base_plain;
  logic                  s2_nan;
  logic                  s2_pinf;
  logic                  s2_ninf;

  logic                  s3_valid;
  logic                  s3_first;
  logic                  s3_last;
  logic [15:0][14:0]     s3_product;
  logic [15:0]           s3_sign;
  logic [15:0][7:0]      s3_exp;
  logic [3:0][9:0]       s3_max;
  logic [9:0]            s3_base_boost;
  logic [9:0]            s3_base_plain;
  logic                  s3_nan;
  logic                  s3_pinf;
  logic                  s3_ninf;

  logic                  s4_valid;
  logic                  s4_first;
  logic                  s4_last;
  logic [15:0][22:0]     s4_term;
  logic [15:0]           s4_sign;
  logic [11:0]           s4_base;
  logic                  s4_nan;
  logic                  s4_pinf;
  logic                  s4_ninf;

  logic                  s5_valid;
  logic                  s5_first;
  logic                  s5_last;
  logic [25:0]           s5_sum;
  logic [11:0]           s5_base;
  logic                  s5_nan;
  logic                  s5_pinf;
  logic                  s5_ninf;

  logic [11:0]           acc_exp_next;

  logic                  s6_valid;
  logic                  s6_first;
  logic                  s6_last;
  logic [25:0]           s6_term;
  logic [11:0]           s6_exp;
  logic                  s6_keep_acc;
  logic                  s6_shift_term;
  logic                  s6_shift_acc;
  logic                  s6_take_exp;
  logic [5:0]            s6_shift;
  logic                  s6_nan;
  logic                  s6_pinf;
  logic                  s6_ninf;

  // unpack the words and form the primitives (S2)
  mxu_lane_organizer u_organizer (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_fmt       (in_fmt),
    .in_half      (in_half),
    .in_first     (in_first),
    .in_last      (in_last),
    .in_weight    (in_weight),
    .in_act       (in_act),
    .in_wscale_lo (in_wscale_lo),
    .in_wscale_hi (in_wscale_hi),
    .in_ascale_lo (in_ascale_lo),
    .in_ascale_hi (in_ascale_hi),
    .in_split     (in_split),
    .s2_valid     (s2_valid),
    .s2_first     (s2_first),
    .s2_last      (s2_last),
    .s2_int8      (s2_int8),
    .s2_primitive (s2_primitive),
    .s2_sign      (s2_sign),
    .s2_live      (s2_live),
    .s2_boost     (s2_boost),
    .s2_wexp      (s2_wexp),
    .s2_aexp      (s2_aexp),
    .s2_offset    (s2_offset),
    .s2_base_boost(s2_base_boost),
    .s2_base_plain(s2_base_plain),
    .s2_nan       (s2_nan),
    .s2_pinf      (s2_pinf),
    .s2_ninf      (s2_ninf)
  );

  // join the primitives and add the exponents (S3)
  mxu_lane_tree u_tree (
    .clk          (clk),
    .rst_n        (rst_n),
    .s2_valid     (s2_valid),
    .s2_first     (s2_first),
    .s2_last      (s2_last),
    .s2_int8      (s2_int8),
    .s2_primitive (s2_primitive),
    .s2_sign      (s2_sign),
    .s2_live      (s2_live),
    .s2_boost     (s2_boost),
    .s2_wexp      (s2_wexp),
    .s2_aexp      (s2_aexp),
    .s2_offset    (s2_offset),
    .s2_base_boost(s2_base_boost),
    .s2_base_plain(s2_base_plain),
    .s2_nan       (s2_nan),
    .s2_pinf      (s2_pinf),
    .s2_ninf      (s2_ninf),
    .s3_valid     (s3_valid),
    .s3_first     (s3_first),
    .s3_last      (s3_last),
    .s3_product   (s3_product),
    .s3_sign      (s3_sign),
    .s3_exp       (s3_exp),
    .s3_max       (s3_max),
    .s3_base_boost(s3_base_boost),
    .s3_base_plain(s3_base_plain),
    .s3_nan       (s3_nan),
    .s3_pinf      (s3_pinf),
    .s3_ninf      (s3_ninf)
  );

  // align the products (S4)
  mxu_lane_align u_align (
    .clk          (clk),
    .rst_n        (rst_n),
    .s3_valid     (s3_valid),
    .s3_first     (s3_first),
    .s3_last      (s3_last),
    .s3_product   (s3_product),
    .s3_sign      (s3_sign),
    .s3_exp       (s3_exp),
    .s3_max       (s3_max),
    .s3_base_boost(s3_base_boost),
    .s3_base_plain(s3_base_plain),
    .s3_nan       (s3_nan),
    .s3_pinf      (s3_pinf),
    .s3_ninf      (s3_ninf),
    .s4_valid     (s4_valid),
    .s4_first     (s4_first),
    .s4_last      (s4_last),
    .s4_term      (s4_term),
    .s4_sign      (s4_sign),
    .s4_base      (s4_base),
    .s4_nan       (s4_nan),
    .s4_pinf      (s4_pinf),
    .s4_ninf      (s4_ninf)
  );

  // add the terms (S5)
  mxu_lane_adder u_adder (
    .clk     (clk),
    .rst_n   (rst_n),
    .s4_valid(s4_valid),
    .s4_first(s4_first),
    .s4_last (s4_last),
    .s4_term (s4_term),
    .s4_sign (s4_sign),
    .s4_base (s4_base),
    .s4_nan  (s4_nan),
    .s4_pinf (s4_pinf),
    .s4_ninf (s4_ninf),
    .s5_valid(s5_valid),
    .s5_first(s5_first),
    .s5_last (s5_last),
    .s5_sum  (s5_sum),
    .s5_base (s5_base),
    .s5_nan  (s5_nan),
    .s5_pinf (s5_pinf),
    .s5_ninf (s5_ninf)
  );

  // normalize the sum (S6)
  mxu_lane_normalize u_normalize (
    .clk          (clk),
    .rst_n        (rst_n),
    .s5_valid     (s5_valid),
    .s5_first     (s5_first),
    .s5_last      (s5_last),
    .s5_sum       (s5_sum),
    .s5_base      (s5_base),
    .s5_nan       (s5_nan),
    .s5_pinf      (s5_pinf),
    .s5_ninf      (s5_ninf),
    .acc_exp_next (acc_exp_next),
    .s6_valid     (s6_valid),
    .s6_first     (s6_first),
    .s6_last      (s6_last),
    .s6_term      (s6_term),
    .s6_exp       (s6_exp),
    .s6_keep_acc  (s6_keep_acc),
    .s6_shift_term(s6_shift_term),
    .s6_shift_acc (s6_shift_acc),
    .s6_take_exp  (s6_take_exp),
    .s6_shift     (s6_shift),
    .s6_nan       (s6_nan),
    .s6_pinf      (s6_pinf),
    .s6_ninf      (s6_ninf)
  );

  // accumulate and hold the raw result (S7, S8)
  mxu_lane_accumulate u_accumulate (
    .clk          (clk),
    .rst_n        (rst_n),
    .s6_valid     (s6_valid),
    .s6_first     (s6_first),
    .s6_last      (s6_last),
    .s6_term      (s6_term),
    .s6_exp       (s6_exp),
    .s6_keep_acc  (s6_keep_acc),
    .s6_shift_term(s6_shift_term),
    .s6_shift_acc (s6_shift_acc),
    .s6_take_exp  (s6_take_exp),
    .s6_shift     (s6_shift),
    .s6_nan       (s6_nan),
    .s6_pinf      (s6_pinf),
    .s6_ninf      (s6_ninf),
    .acc_exp_next (acc_exp_next),
    .out_valid    (out_valid),
    .out_result   (out_result)
  );

endmodule

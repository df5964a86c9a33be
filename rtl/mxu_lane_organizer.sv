// Lane input organizer and primitive generator
module mxu_lane_organizer
  import mxu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic [2:0]            in_fmt,
  input  logic                  in_half,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic [63:0]           in_weight,
  input  logic [63:0]           in_act,
  input  logic [7:0]            in_wscale_lo,
  input  logic [7:0]            in_wscale_hi,
  input  logic [7:0]            in_ascale_lo,
  input  logic [7:0]            in_ascale_hi,
  input  logic [4:0]            in_split,

  output logic                  s2_valid,
  output logic                  s2_first,
  output logic                  s2_last,
  output logic                  s2_int8,
  output logic [15:0][3:0][3:0] s2_primitive,
  output logic [15:0]           s2_sign,
  output logic [15:0]           s2_live,
  output logic [15:0]           s2_boost,
  output logic [15:0][4:0]      s2_wexp,
  output logic [15:0][4:0]      s2_aexp,
  output logic [6:0]            s2_offset,
  output logic [9:0]            s2_base_boost,
  output logic [9:0]            s2_base_plain,
  output logic                  s2_nan,
  output logic                  s2_pinf,
  output logic                  s2_ninf
);

  logic                  is_int8;
  logic                  is_fp8;
  logic                  is_fp6;
  logic                  scale_nan_lo;
  logic                  scale_nan_hi;
  logic [8:0]            scale_lo;
  logic [8:0]            scale_hi;
  logic [9:0]            scale_up;
  logic [9:0]            scale_down;
  logic                  high_boost;
  logic [9:0]            scale_gap;
  logic [6:0]            offset;
  logic [9:0]            format_offset;
  logic [9:0]            base_lo;
  logic [9:0]            base_hi;
  logic [9:0]            far_lo;
  logic [9:0]            far_hi;
  logic                  saturated;
  logic [9:0]            base_plain;
  logic [9:0]            base_far;
  logic [9:0]            base_boost;
  logic [3:0]            int8_wsign;
  logic [3:0]            int8_asign;
  logic [3:0][7:0]       int8_wmag;
  logic [3:0][7:0]       int8_amag;
  logic [15:0]           group_nan;
  logic [15:0]           group_pinf;
  logic [15:0]           group_ninf;
  logic [15:0][3:0][3:0] primitives;
  logic [15:0]           sign;
  logic [15:0]           live;
  logic [15:0]           boost;

  assign is_int8 = in_fmt == FMT_INT8;
  assign is_fp8 = (in_fmt == FMT_E4M3) || (in_fmt == FMT_E5M2);
  assign is_fp6 = (in_fmt == FMT_E2M3) || (in_fmt == FMT_E3M2);

  // add each block's scale pair
  assign scale_nan_lo = (&in_wscale_lo) | (&in_ascale_lo);
  assign scale_nan_hi = (&in_wscale_hi) | (&in_ascale_hi);
  assign scale_lo = 9'(in_wscale_lo) + 9'(in_ascale_lo);
  assign scale_hi = 9'(in_wscale_hi) + 9'(in_ascale_hi);

  // Compare the products of a cycle by their element exponents alone, and
  // lift the block with the larger scale sum by the difference. The lift
  // saturates at 127: beyond it every product of the lower block lies more
  // than 24 places below the maximum and aligns to zero anyway.
  assign scale_up = 10'(scale_hi) - 10'(scale_lo);
  assign scale_down = 10'(scale_lo) - 10'(scale_hi);
  assign high_boost = !scale_up[9];
  assign scale_gap = high_boost ? scale_up : scale_down;
  assign saturated = |scale_gap[9:7];
  assign offset = saturated ? 7'd127 : scale_gap[6:0];

  // Fold the format's bias into the exponent of each block. The offset
  // holds both element biases, both scale biases of 127, the 8 fraction
  // bits of the product field and the 4 places from bit 24 of the sum to
  // bit 28 of the term.
  always_comb begin
    case (in_fmt)
      FMT_E4M3: format_offset = 10'd286;
      FMT_E5M2: format_offset = 10'd300;
      FMT_E2M3: format_offset = 10'd274;
      FMT_E3M2: format_offset = 10'd276;
      FMT_E2M1: format_offset = 10'd270;
      FMT_INT8: format_offset = 10'd278;
      default: format_offset = 10'd270;
    endcase
  end

  assign base_lo = 10'(scale_lo) - format_offset;
  assign base_hi = 10'(scale_hi) - format_offset;
  assign far_lo = 10'(scale_lo) - format_offset - 10'd127;
  assign far_hi = 10'(scale_hi) - format_offset - 10'd127;

  // Below saturation the lift is the whole scale difference, so the lifted
  // block takes the plain block's base. A saturated lift leaves the lifted
  // block its own base less 127.
  assign base_plain = high_boost ? base_lo : base_hi;
  assign base_far = high_boost ? far_hi : far_lo;
  assign base_boost = saturated ? base_far : base_plain;

  // convert the INT8 elements of the half to sign and magnitude
  for (genvar i = 0; i < 4; i++) begin : g_int8
    logic [7:0] weight_bits;
    logic [7:0] act_bits;

    assign weight_bits = in_half ? in_weight[32 + 8 * i +: 8] : in_weight[8 * i +: 8];
    assign act_bits = in_half ? in_act[32 + 8 * i +: 8] : in_act[8 * i +: 8];

    assign int8_wsign[i] = weight_bits[7];
    assign int8_asign[i] = act_bits[7];
    assign int8_wmag[i] = weight_bits[7] ? 8'd0 - weight_bits : weight_bits;
    assign int8_amag[i] = act_bits[7] ? 8'd0 - act_bits : act_bits;
  end

  for (genvar g = 0; g < 16; g++) begin : g_group
    localparam int Element = g / 4;
    localparam bit HighWeight = (g % 4) >= 2;
    localparam bit HighAct = (g % 4) % 2 == 1;

    // Register only the exponent bits that the group's formats use: five for
    // FP8 in groups 0 to 7, three for FP6 in groups 8 and 9, two for FP4.
    localparam int ExpBits = g < 8 ? 5 : (g < 10 ? 3 : 2);

    logic [7:0]         weight_fp8;
    logic [7:0]         act_fp8;
    logic [5:0]         weight_fp6;
    logic [5:0]         act_fp6;
    logic               wsign;
    logic               asign;
    logic [3:0]         wsig;
    logic [3:0]         asig;
    logic [4:0]         wexp_field;
    logic [4:0]         aexp_field;
    logic               wnan;
    logic               anan;
    logic               winf;
    logic               ainf;
    logic               wzero;
    logic               azero;
    logic               active;
    logic [4:0]         element_index;
    logic               use_high;
    logic               product_nan;
    logic               product_inf;
    logic [3:0]         wslice;
    logic [3:0]         aslice;
    logic [ExpBits-1:0] wexp_q;
    logic [ExpBits-1:0] aexp_q;

    // pick the fields of this group's element
    if (g < 8) begin : g_fp8
      assign weight_fp8 = in_weight[8 * g +: 8];
      assign act_fp8 = in_act[8 * g +: 8];
    end else begin : g_no_fp8
      assign weight_fp8 = 8'd0;
      assign act_fp8 = 8'd0;
    end

    if (g < 10) begin : g_fp6
      assign weight_fp6 = in_weight[6 * g +: 6];
      assign act_fp6 = in_act[6 * g +: 6];
    end else begin : g_no_fp6
      assign weight_fp6 = 6'd0;
      assign act_fp6 = 6'd0;
    end

    mxu_lane_unpack u_weight (
      .fmt        (in_fmt),
      .fp8_bits   (weight_fp8),
      .fp6_bits   (weight_fp6),
      .fp4_bits   (in_weight[4 * g +: 4]),
      .sign       (wsign),
      .significand(wsig),
      .exponent   (wexp_field),
      .nan        (wnan),
      .inf        (winf),
      .zero       (wzero)
    );

    mxu_lane_unpack u_act (
      .fmt        (in_fmt),
      .fp8_bits   (act_fp8),
      .fp6_bits   (act_fp6),
      .fp4_bits   (in_act[4 * g +: 4]),
      .sign       (asign),
      .significand(asig),
      .exponent   (aexp_field),
      .nan        (anan),
      .inf        (ainf),
      .zero       (azero)
    );

    // choose the low or high scales
    assign active = is_int8 || (is_fp8 && g < 8) || (is_fp6 && g < 10) || (!is_fp8 && !is_fp6);
    assign element_index = is_int8 ? {2'd0, in_half, 2'(Element)} : 5'(g);
    assign use_high = element_index >= in_split;
    assign boost[g] = use_high == high_boost;

    // classify the product
    always_comb begin
      if (is_int8) begin
        sign[g] = int8_wsign[Element] ^ int8_asign[Element];
        product_nan = use_high ? scale_nan_hi : scale_nan_lo;
        product_inf = 1'b0;
        live[g] = !product_nan && (|int8_wmag[Element]) && (|int8_amag[Element]);
        wslice = HighWeight ? int8_wmag[Element][7:4] : int8_wmag[Element][3:0];
        aslice = HighAct ? int8_amag[Element][7:4] : int8_amag[Element][3:0];
      end else begin
        sign[g] = wsign ^ asign;
        product_nan = active && (wnan || anan || (use_high ? scale_nan_hi : scale_nan_lo) || (winf && azero) || (ainf && wzero));
        product_inf = active && !product_nan && (winf || ainf);
        live[g] = active && !product_nan && !product_inf && !wzero && !azero;
        wslice = wsig;
        aslice = asig;
      end
    end

    assign group_nan[g] = product_nan;
    assign group_pinf[g] = product_inf && !sign[g];
    assign group_ninf[g] = product_inf && sign[g];

    // form the four primitives, zero for a dead product
    mxu_lane_primitives u_primitives (
      .live   (live[g]),
      .weight (wslice),
      .act    (aslice),
      .product(primitives[g])
    );

    always_ff @(posedge clk) begin
      wexp_q <= wexp_field[ExpBits-1:0];
      aexp_q <= aexp_field[ExpBits-1:0];
    end

    assign s2_wexp[g] = 5'(wexp_q);
    assign s2_aexp[g] = 5'(aexp_q);
  end

  // register S2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_last <= 1'b0;
      s2_nan <= 1'b0;
      s2_pinf <= 1'b0;
      s2_ninf <= 1'b0;
    end else begin
      s2_valid <= in_valid;
      s2_first <= in_first;
      s2_last <= in_last;
      s2_nan <= |group_nan;
      s2_pinf <= |group_pinf;
      s2_ninf <= |group_ninf;
    end
  end

  always_ff @(posedge clk) begin
    s2_int8 <= is_int8;
    s2_primitive <= primitives;
    s2_sign <= sign;
    s2_live <= live;
    s2_boost <= boost;
    s2_offset <= offset;
    s2_base_boost <= base_boost;
    s2_base_plain <= base_plain;
  end

endmodule

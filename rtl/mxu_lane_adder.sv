// Lane adder
module mxu_lane_adder (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              s4_valid,
  input  logic              s4_first,
  input  logic              s4_last,
  input  logic [15:0][22:0] s4_term,
  input  logic [15:0]       s4_sign,
  input  logic [11:0]       s4_base,
  input  logic              s4_nan,
  input  logic              s4_pinf,
  input  logic              s4_ninf,

  output logic              s5_valid,
  output logic              s5_first,
  output logic              s5_last,
  output logic [25:0]       s5_sum,
  output logic [11:0]       s5_base,
  output logic              s5_nan,
  output logic              s5_pinf,
  output logic              s5_ninf
);

  // The largest sum is four INT8 products of 2^14 placed at 2^8, so 26 bits
  // hold every sum exactly.
  localparam int W = 26;

  // A term t of m bits with sign s arrives as t ^ s and is added as
  // (~s)*2^m + (t ^ s) + s - 2^m. The constant collects -2^m of the twelve
  // 16-bit and four 23-bit terms, and each +s enters as a free carry-in of
  // the tree.
  localparam logic [W-1:0] Correction = 26'h1F4_0000;

  logic [16:0][W-1:0] operand;
  logic [11:0][W-1:0] level1;
  logic [7:0][W-1:0]  level2;
  logic [5:0][W-1:0]  level3;
  logic [3:0][W-1:0]  level4;
  logic [2:0][W-1:0]  level5;
  logic [1:0][W-1:0]  level6;

  // extend the inverted terms
  for (genvar g = 0; g < 16; g++) begin : g_term
    if (g % 4 == 0) begin : g_wide
      assign operand[g] = {2'd0, !s4_sign[g], s4_term[g]};
    end else begin : g_narrow
      assign operand[g] = {9'd0, !s4_sign[g], s4_term[g][15:0]};
    end
  end

  assign operand[16] = Correction | W'(s4_sign[15]);

  // reduce 17 operands to 12
  for (genvar j = 0; j < 5; j++) begin : g_level1
    mxu_lane_csa #(.WIDTH(W)) u_csa (
      .a       (operand[3 * j]),
      .b       (operand[3 * j + 1]),
      .c       (operand[3 * j + 2]),
      .carry_in(s4_sign[j]),
      .sum     (level1[2 * j]),
      .carry   (level1[2 * j + 1])
    );
  end

  assign level1[10] = operand[15];
  assign level1[11] = operand[16];

  // reduce 12 to 8
  for (genvar j = 0; j < 4; j++) begin : g_level2
    mxu_lane_csa #(.WIDTH(W)) u_csa (
      .a       (level1[3 * j]),
      .b       (level1[3 * j + 1]),
      .c       (level1[3 * j + 2]),
      .carry_in(s4_sign[5 + j]),
      .sum     (level2[2 * j]),
      .carry   (level2[2 * j + 1])
    );
  end

  // reduce 8 to 6
  for (genvar j = 0; j < 2; j++) begin : g_level3
    mxu_lane_csa #(.WIDTH(W)) u_csa (
      .a       (level2[3 * j]),
      .b       (level2[3 * j + 1]),
      .c       (level2[3 * j + 2]),
      .carry_in(s4_sign[9 + j]),
      .sum     (level3[2 * j]),
      .carry   (level3[2 * j + 1])
    );
  end

  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  // reduce 6 to 4
  for (genvar j = 0; j < 2; j++) begin : g_level4
    mxu_lane_csa #(.WIDTH(W)) u_csa (
      .a       (level3[3 * j]),
      .b       (level3[3 * j + 1]),
      .c       (level3[3 * j + 2]),
      .carry_in(s4_sign[11 + j]),
      .sum     (level4[2 * j]),
      .carry   (level4[2 * j + 1])
    );
  end

  // reduce 4 to 3, then 3 to 2
  mxu_lane_csa #(.WIDTH(W)) u_level5 (
    .a       (level4[0]),
    .b       (level4[1]),
    .c       (level4[2]),
    .carry_in(s4_sign[13]),
    .sum     (level5[0]),
    .carry   (level5[1])
  );

  assign level5[2] = level4[3];

  mxu_lane_csa #(.WIDTH(W)) u_level6 (
    .a       (level5[0]),
    .b       (level5[1]),
    .c       (level5[2]),
    .carry_in(s4_sign[14]),
    .sum     (level6[0]),
    .carry   (level6[1])
  );

  // register S5, with the final add
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_first <= 1'b0;
      s5_last <= 1'b0;
      s5_nan <= 1'b0;
      s5_pinf <= 1'b0;
      s5_ninf <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_first <= s4_first;
      s5_last <= s4_last;
      s5_nan <= s4_nan;
      s5_pinf <= s4_pinf;
      s5_ninf <= s4_ninf;
    end
  end

  always_ff @(posedge clk) begin
    s5_sum <= level6[0] + level6[1];
    s5_base <= s4_base;
  end

endmodule

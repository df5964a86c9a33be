// Lane adder
module mxu_lane_adder
  import mxu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              s4_valid,
  input  logic              s4_first,
  input  logic              s4_last,
  input  logic [2:0]        s4_fmt,
  input  logic [15:0][23:0] s4_term,
  input  logic [15:0]       s4_sign,
  input  logic [9:0]        s4_max,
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

  logic [16:0][W-1:0] operand;
  logic [4:0]         sign_count;
  logic [11:0][W-1:0] level1;
  logic [7:0][W-1:0]  level2;
  logic [5:0][W-1:0]  level3;
  logic [3:0][W-1:0]  level4;
  logic [2:0][W-1:0]  level5;
  logic [1:0][W-1:0]  level6;
  logic [W-1:0]       sum;
  logic [9:0]         offset;
  logic [11:0]        base;

  // invert negative terms, and count their carry-ins as one more operand
  for (genvar g = 0; g < 16; g++) begin : g_term
    assign operand[g] = {2'd0, s4_term[g]} ^ {W{s4_sign[g]}};
  end

  always_comb begin
    sign_count = 5'd0;
    for (int g = 0; g < 16; g++) begin
      sign_count = sign_count + 5'(s4_sign[g]);
    end
  end

  assign operand[16] = W'(sign_count);

  // reduce 17 operands to 12
  for (genvar j = 0; j < 5; j++) begin : g_level1
    mxu_lane_csa #(.WIDTH(W)) u_csa (
      .a    (operand[3 * j]),
      .b    (operand[3 * j + 1]),
      .c    (operand[3 * j + 2]),
      .sum  (level1[2 * j]),
      .carry(level1[2 * j + 1])
    );
  end

  assign level1[10] = operand[15];
  assign level1[11] = operand[16];

  // reduce 12 to 8
  for (genvar j = 0; j < 4; j++) begin : g_level2
    mxu_lane_csa #(.WIDTH(W)) u_csa (
      .a    (level1[3 * j]),
      .b    (level1[3 * j + 1]),
      .c    (level1[3 * j + 2]),
      .sum  (level2[2 * j]),
      .carry(level2[2 * j + 1])
    );
  end

  // reduce 8 to 6
  for (genvar j = 0; j < 2; j++) begin : g_level3
    mxu_lane_csa #(.WIDTH(W)) u_csa (
      .a    (level2[3 * j]),
      .b    (level2[3 * j + 1]),
      .c    (level2[3 * j + 2]),
      .sum  (level3[2 * j]),
      .carry(level3[2 * j + 1])
    );
  end

  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  // reduce 6 to 4
  for (genvar j = 0; j < 2; j++) begin : g_level4
    mxu_lane_csa #(.WIDTH(W)) u_csa (
      .a    (level3[3 * j]),
      .b    (level3[3 * j + 1]),
      .c    (level3[3 * j + 2]),
      .sum  (level4[2 * j]),
      .carry(level4[2 * j + 1])
    );
  end

  // reduce 4 to 3, then 3 to 2
  mxu_lane_csa #(.WIDTH(W)) u_level5 (
    .a    (level4[0]),
    .b    (level4[1]),
    .c    (level4[2]),
    .sum  (level5[0]),
    .carry(level5[1])
  );

  assign level5[2] = level4[3];

  mxu_lane_csa #(.WIDTH(W)) u_level6 (
    .a    (level5[0]),
    .b    (level5[1]),
    .c    (level5[2]),
    .sum  (level6[0]),
    .carry(level6[1])
  );

  // add the final pair
  assign sum = level6[0] + level6[1];

  // Subtract the format's offset from the maximum here, off the normalize
  // path. The offset holds both element biases, both scale biases of 127,
  // the 8 fraction bits of the product field and the 4 places from bit 24
  // of the sum to bit 28 of the term.
  always_comb begin
    case (s4_fmt)
      FMT_E4M3: offset = 10'd286;
      FMT_E5M2: offset = 10'd300;
      FMT_E2M3: offset = 10'd274;
      FMT_E3M2: offset = 10'd276;
      FMT_E2M1: offset = 10'd270;
      FMT_INT8: offset = 10'd278;
      default: offset = 10'd270;
    endcase
  end

  assign base = {2'd0, s4_max} - {2'd0, offset};

  // register S5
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
    s5_sum <= sum;
    s5_base <= base;
  end

endmodule

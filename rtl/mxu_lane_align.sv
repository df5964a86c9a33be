// Lane alignment
module mxu_lane_align
  import mxu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              s3_valid,
  input  logic              s3_first,
  input  logic              s3_last,
  input  logic [2:0]        s3_fmt,
  input  logic [15:0][15:0] s3_product,
  input  logic [15:0]       s3_sign,
  input  logic [15:0][9:0]  s3_exp,
  input  logic [3:0][10:0]  s3_max,
  input  logic              s3_nan,
  input  logic              s3_pinf,
  input  logic              s3_ninf,

  output logic              s4_valid,
  output logic              s4_first,
  output logic              s4_last,
  output logic [2:0]        s4_fmt,
  output logic [15:0][23:0] s4_term,
  output logic [15:0]       s4_sign,
  output logic [9:0]        s4_max,
  output logic              s4_nan,
  output logic              s4_pinf,
  output logic              s4_ninf
);

  logic [1:0][10:0]  level3;
  logic [10:0]       level4;
  logic [15:0][23:0] term;

  // finish the maximum
  for (genvar j = 0; j < 2; j++) begin : g_level3
    mxu_lane_max u_max (
      .left  (s3_max[2 * j]),
      .right (s3_max[2 * j + 1]),
      .larger(level3[j])
    );
  end

  mxu_lane_max u_level4 (
    .left  (level3[0]),
    .right (level3[1]),
    .larger(level4)
  );

  // shift each product right by its distance from the maximum
  for (genvar g = 0; g < 16; g++) begin : g_group
    logic [9:0]  distance;
    logic        beyond;
    logic [23:0] field;

    assign distance = level4[9:0] - s3_exp[g];
    assign beyond = (|distance[9:5]) || (&distance[4:3]);
    assign field = {s3_product[g], 8'd0} >> distance[4:0];
    assign term[g] = beyond ? 24'd0 : field;
  end

  // register S4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_first <= 1'b0;
      s4_last <= 1'b0;
      s4_nan <= 1'b0;
      s4_pinf <= 1'b0;
      s4_ninf <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_first <= s3_first;
      s4_last <= s3_last;
      s4_nan <= s3_nan;
      s4_pinf <= s3_pinf;
      s4_ninf <= s3_ninf;
    end
  end

  always_ff @(posedge clk) begin
    s4_fmt <= s3_fmt;
    s4_term <= term;
    s4_sign <= s3_sign;
    s4_max <= level4[9:0];
  end

endmodule

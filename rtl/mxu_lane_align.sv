// Lane alignment
module mxu_lane_align (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              s3_valid,
  input  logic              s3_first,
  input  logic              s3_last,
  input  logic [15:0][14:0] s3_product,
  input  logic [15:0]       s3_sign,
  input  logic [15:0][7:0]  s3_exp,
  input  logic [3:0][9:0]   s3_max,
  input  logic [9:0]        s3_base_boost,
  input  logic [9:0]        s3_base_plain,
  input  logic              s3_nan,
  input  logic              s3_pinf,
  input  logic              s3_ninf,

  output logic              s4_valid,
  output logic              s4_first,
  output logic              s4_last,
  output logic [15:0][22:0] s4_term,
  output logic [15:0]       s4_sign,
  output logic [11:0]       s4_base,
  output logic              s4_nan,
  output logic              s4_pinf,
  output logic              s4_ninf
);

  logic [9:0] maximum;
  logic [7:0] largest;
  logic [9:0] block_base;

  // finish the maximum
  mxu_lane_max4 u_max (
    .key    (s3_max),
    .largest(maximum)
  );

  assign largest = maximum[8:1];

  // Shift each product right by its distance from the maximum. Group 4i
  // holds up to 15 bits (INT8), the others 8 bits, so their fields are 23
  // and 16 bits wide and every bit below them is truncated. A dead product
  // is zero, so its distance does not matter. Negative terms leave inverted,
  // and the adder adds their ones.
  for (genvar g = 0; g < 16; g++) begin : g_group
    logic [7:0] distance;

    assign distance = largest - s3_exp[g];

    if (g % 4 == 0) begin : g_wide
      logic [22:0] field;
      logic [22:0] term_q;

      assign field = {s3_product[g], 8'd0} >> distance[4:0];

      always_ff @(posedge clk) begin
        term_q <= ((|distance[7:5]) ? 23'd0 : field) ^ {23{s3_sign[g]}};
      end

      assign s4_term[g] = term_q;
    end else begin : g_narrow
      logic [15:0] field;
      logic [15:0] term_q;

      assign field = {s3_product[g][7:0], 8'd0} >> distance[3:0];

      always_ff @(posedge clk) begin
        term_q <= ((|distance[7:4]) ? 16'd0 : field) ^ {16{s3_sign[g]}};
      end

      assign s4_term[g] = 23'(term_q);
    end
  end

  // take the base of the block that holds the maximum
  assign block_base = maximum[0] ? s3_base_boost : s3_base_plain;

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
    s4_sign <= s3_sign;
    s4_base <= 12'(largest) + {{2{block_base[9]}}, block_base};
  end

endmodule

// Lane accumulator and raw result
module mxu_lane_accumulate (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s6_valid,
  input  logic        s6_first,
  input  logic        s6_last,
  input  logic [29:0] s6_term,
  input  logic [11:0] s6_exp,
  input  logic        s6_smaller,
  input  logic [5:0]  s6_shift,
  input  logic        s6_nan,
  input  logic        s6_pinf,
  input  logic        s6_ninf,

  output logic [11:0] acc_exp_next,

  output logic        out_valid,
  output logic [63:0] out_result
);

  logic [39:0] acc;
  logic [11:0] acc_exp;
  logic        row_nan;
  logic        row_pinf;
  logic        row_ninf;
  logic        close;

  logic [39:0] term;
  logic [39:0] kept;
  logic signed [39:0] moved;
  logic signed [39:0] aligned;
  logic [39:0] acc_next;

  // pick the term that stays and the one that shifts
  assign term = {{10{s6_term[29]}}, s6_term};
  assign kept = s6_smaller ? acc : term;
  assign moved = s6_first ? 40'd0 : (s6_smaller ? term : acc);

  // shift the smaller term and add
  assign aligned = moved >>> s6_shift;
  assign acc_next = kept + aligned;

  assign acc_exp_next = (s6_valid && !s6_smaller) ? s6_exp : acc_exp;

  // accumulate
  always_ff @(posedge clk) begin
    if (s6_valid) begin
      acc <= acc_next;
      acc_exp <= acc_exp_next;
    end
  end

  // keep the row's special flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_nan <= 1'b0;
      row_pinf <= 1'b0;
      row_ninf <= 1'b0;
      close <= 1'b0;
    end else begin
      if (s6_valid) begin
        row_nan <= s6_nan || (row_nan && !s6_first);
        row_pinf <= s6_pinf || (row_pinf && !s6_first);
        row_ninf <= s6_ninf || (row_ninf && !s6_first);
      end
      close <= s6_valid && s6_last;
    end
  end

  // register the raw result in S8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= close;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      out_result <= {9'd0, row_ninf, row_pinf, row_nan, acc_exp, acc};
    end
  end

endmodule

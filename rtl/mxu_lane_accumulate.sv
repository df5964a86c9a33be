// Lane accumulator and raw result
module mxu_lane_accumulate (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s6_valid,
  input  logic        s6_first,
  input  logic        s6_last,
  input  logic [25:0] s6_term,
  input  logic [11:0] s6_exp,
  input  logic        s6_keep_acc,
  input  logic        s6_shift_term,
  input  logic        s6_shift_acc,
  input  logic        s6_take_exp,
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
  logic [54:0] result;

  logic [39:0] term;
  logic [39:0] kept;
  logic signed [39:0] moved;
  logic signed [39:0] aligned;

  // pick the term that stays and the one that shifts
  assign term = {{10{s6_term[25]}}, s6_term, 4'd0};
  assign kept = s6_keep_acc ? acc : term;
  assign moved = (term & {40{s6_shift_term}}) | (acc & {40{s6_shift_acc}});

  // shift the smaller term and add
  assign aligned = moved >>> s6_shift;

  assign acc_exp_next = s6_take_exp ? s6_exp : acc_exp;

  // accumulate
  always_ff @(posedge clk) begin
    acc <= kept + aligned;
    acc_exp <= acc_exp_next;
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
      result <= {row_ninf, row_pinf, row_nan, acc_exp, acc};
    end
  end

  assign out_result = {9'd0, result};

endmodule

// Lane unit testbench
`timescale 1ns / 1ps

module lane_tb;

  localparam int MaxCycles = 262144;
  localparam int MaxRows = 16384;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [2:0]   in_fmt;
  logic         in_half;
  logic         in_first;
  logic         in_last;
  logic [63:0]  in_weight;
  logic [63:0]  in_act;
  logic [7:0]   in_wscale_lo;
  logic [7:0]   in_wscale_hi;
  logic [7:0]   in_ascale_lo;
  logic [7:0]   in_ascale_hi;
  logic [4:0]   in_split;
  logic         out_valid;
  logic [63:0]  out_result;

  logic [175:0] stimulus [MaxCycles];
  logic [63:0]  expected [MaxRows];
  logic [31:0]  counts [2];
  string        folder;
  int           cycle_count;
  int           row_count;
  int           checked;
  int           passed;
  int           failed;

  mxu_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_fmt      (in_fmt),
    .in_half     (in_half),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_weight   (in_weight),
    .in_act      (in_act),
    .in_wscale_lo(in_wscale_lo),
    .in_wscale_hi(in_wscale_hi),
    .in_ascale_lo(in_ascale_lo),
    .in_ascale_hi(in_ascale_hi),
    .in_split    (in_split),
    .out_valid   (out_valid),
    .out_result  (out_result)
  );

  initial clk = 1'b0;
  always #0.5555 clk = ~clk;

  // Drive one stimulus line. An idle line carries unknown data, so that
  // the four-state simulator shows any data that leaks into the result.
  task automatic apply(input logic [175:0] line);
    if (!line[171]) begin
      line[167] = 1'bx;
      line[164:0] = 'x;
    end
    in_valid = line[171];
    in_fmt = line[170:168];
    in_half = line[167];
    in_first = line[166];
    in_last = line[165];
    in_split = line[164:160];
    in_wscale_lo = line[159:152];
    in_wscale_hi = line[151:144];
    in_ascale_lo = line[143:136];
    in_ascale_hi = line[135:128];
    in_weight = line[127:64];
    in_act = line[63:0];
  endtask

  // compare every result with the model
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (checked >= row_count) begin
        $error("lane: result %0d beyond the %0d expected rows", checked, row_count);
        failed++;
      end else if (out_result !== expected[checked]) begin
        $error("lane: row %0d got %016h, expected %016h", checked, out_result, expected[checked]);
        failed++;
      end else begin
        passed++;
      end
      checked++;
      if (checked % 200 == 0) begin
        $display("lane: %0d rows checked, %0d failed", checked, failed);
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/lane/vectors";
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    cycle_count = int'(counts[0]);
    row_count = int'(counts[1]);
    if (cycle_count < 1 || cycle_count > MaxCycles || row_count < 1 || row_count > MaxRows) begin
      $fatal(1, "lane: no usable vectors in %s", folder);
    end
    $display("lane: %0d cycles, %0d rows from %s", cycle_count, row_count, folder);

    // hold reset with garbage on the data inputs
    checked = 0;
    passed = 0;
    failed = 0;
    rst_n = 1'b0;
    apply({4'd0, 1'b1, 3'd5, 1'b1, 1'b1, 1'b1, 165'h0});
    repeat (4) @(negedge clk);
    apply('0);
    rst_n = 1'b1;
    @(negedge clk);

    // run the stimulus
    for (int cycle = 0; cycle < cycle_count; cycle++) begin
      apply(stimulus[cycle]);
      @(negedge clk);
    end
    apply('0);
    repeat (12) @(negedge clk);

    // close
    if (checked != row_count) begin
      $error("lane: %0d of %0d results arrived", checked, row_count);
      failed += row_count - checked;
    end
    $display("lane: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane: results differ from the model");
    end
    $finish;
  end

endmodule

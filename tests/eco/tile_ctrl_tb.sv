// Tile format decode testbench
module tile_ctrl_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 1.111;
  localparam int LANES = 4;
  localparam int WINDOW_CYCLES = 64;
  localparam real TIME_LIMIT_NS = 2000.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic             wr_valid = 1'b0;
  logic             wr_target = 1'b0;
  logic [2:0]       wr_lane = '0;
  logic [7:0]       wr_addr = '0;
  logic [255:0]     wr_data = '0;
  logic             act_valid = 1'b0;
  logic [63:0]      act_data = '0;
  logic [7:0]       act_scale_lo = 8'd127;
  logic [7:0]       act_scale_hi = 8'd127;
  logic [2:0]       job_fmt = 3'd0;
  logic [8:0]       job_k = 9'd1;
  logic [6:0]       job_entries = 7'd1;
  logic             job_go = 1'b0;
  logic             job_first = 1'b0;
  logic             mbist_run = 1'b0;
  logic             mbist_clear = 1'b0;
  logic             mbist_read = 1'b0;
  logic             mbist_write = 1'b0;
  logic [7:0]       mbist_addr = '0;
  logic             mbist_data = 1'b0;
  logic             mbist_expect = 1'b0;
  logic             scan_en = 1'b0;
  logic             scan_mode = 1'b0;
  logic [3:0]       scan_in = '0;

  logic             out_valid;
  logic [63:0]      out_data;
  logic [LANES:0]   mbist_fail;
  logic [3:0]       scan_out;

  mxu_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .wr_valid    (wr_valid),
    .wr_target   (wr_target),
    .wr_lane     (wr_lane),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .act_valid   (act_valid),
    .act_data    (act_data),
    .act_scale_lo(act_scale_lo),
    .act_scale_hi(act_scale_hi),
    .job_fmt     (job_fmt),
    .job_k       (job_k),
    .job_entries (job_entries),
    .job_go      (job_go),
    .job_first   (job_first),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .mbist_run   (mbist_run),
    .mbist_clear (mbist_clear),
    .mbist_read  (mbist_read),
    .mbist_write (mbist_write),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_expect(mbist_expect),
    .mbist_fail  (mbist_fail),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    #0.377;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  // stop a run that hangs
  initial begin
    #(TIME_LIMIT_NS);
    $display("tile_ctrl_tb: FAIL time-out after %0.0f ns", TIME_LIMIT_NS);
    $fatal(1, "tile_ctrl_tb: time-out");
  end

  // One pass of one word as pass 0 of a vector, then its results over a window: their count and the
  // cycles from job_go at the pins to the first. Inputs change on the falling edge, away from the
  // tile's boundary flops.
  task automatic run_pass(input logic [2:0] format, output int results, output int latency, output int unknown);
    int cycle = 0;
    results = 0;
    latency = -1;
    unknown = 0;
    @(negedge clk);
    job_fmt = format;
    job_k = 9'd1;
    job_entries = 7'd1;
    @(negedge clk);
    job_go = 1'b1;
    job_first = 1'b1;
    act_valid = 1'b1;
    act_data = 64'h3838_3838_3838_3838;
    @(negedge clk);
    job_go = 1'b0;
    job_first = 1'b0;
    act_valid = 1'b0;
    repeat (WINDOW_CYCLES) begin
      cycle++;
      if (out_valid === 1'b1) begin
        results++;
        if (latency < 0) begin
          latency = cycle;
        end
      end else if (out_valid !== 1'b0) begin
        unknown++;
      end
      @(negedge clk);
    end
  endtask

  int errors = 0;

  task automatic check_pass(input string name, input logic [2:0] format, input int reference,
                            input int extra, output int latency);
    int results;
    int unknown;
    run_pass(format, results, latency, unknown);
    $display("tile_ctrl_tb: %s pass (code %0d): %0d results, first after %0d cycles, %0d unknown samples",
             name, format, results, latency, unknown);
    if (results != LANES || unknown != 0) begin
      errors++;
      $display("tile_ctrl_tb: %s pass sent %0d results, expected %0d  MISMATCH", name, results, LANES);
    end
    if (reference >= 0 && latency - reference != extra) begin
      errors++;
      $display("tile_ctrl_tb: %s pass: latency of E4M3 plus %0d, expected plus %0d  MISMATCH",
               name, latency - reference, extra);
    end
  endtask

  initial begin
    int expected;
    int reference;
    int latency;

    if (!$value$plusargs("expect=%d", expected)) begin
      $display("tile_ctrl_tb: FAIL +expect=N (the extra cycles of a code 7 pass over E4M3) is needed");
      $fatal(1, "tile_ctrl_tb: no expected value");
    end
    $display("tile_ctrl_tb: a pass with format code 7 must have the latency of E4M3 plus %0d", expected);

    // reset with the inputs idle
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (out_valid !== 1'b0 || mbist_fail !== '0) begin
      errors++;
      $display("tile_ctrl_tb: out_valid %b mbist_fail %b after reset  MISMATCH", out_valid, mbist_fail);
    end

    // time E4M3 and INT8 first, so that the bench is seen to measure the half step
    check_pass("E4M3", 3'd0, -1, 0, reference);
    check_pass("INT8", 3'd5, reference, 1, latency);
    check_pass("code 7", 3'd7, reference, expected, latency);

    if (errors != 0) begin
      $display("tile_ctrl_tb: FAIL, %0d checks differ", errors);
      $fatal(1, "tile_ctrl_tb: failed");
    end
    $display("tile_ctrl_tb: PASS, a pass with format code 7 has the latency of E4M3 plus %0d", expected);
    $finish;
  end

endmodule

// BF16 converter testbench
`timescale 1ns / 1ps

module bf16_tb;

  localparam int LATENCY = 4;

  logic        clk;
  logic [63:0] raw;
  logic [15:0] bf16;

  logic [63:0] raw_queue [$];
  logic [15:0] expected_queue [$];
  logic [15:0] pending [LATENCY];
  logic        pending_valid [LATENCY];
  string       path;
  int          handle;
  int          checked;
  int          errors;

  mxu_bf16 dut (
    .clk (clk),
    .raw (raw),
    .bf16(bf16)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  // read the vectors
  initial begin
    logic [63:0] word;
    logic [15:0] code;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "bf16_tb: no +vectors=FILE");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "bf16_tb: cannot open %s", path);
    end
    while ($fscanf(handle, "%h %h\n", word, code) == 2) begin
      raw_queue.push_back(word);
      expected_queue.push_back(code);
    end
    $fclose(handle);
    $display("bf16_tb: %0d vectors from %s", raw_queue.size(), path);
  end

  // drive one word a cycle and compare the code LATENCY cycles later
  initial begin
    int total;

    checked = 0;
    errors = 0;
    for (int i = 0; i < LATENCY; i++) begin
      pending_valid[i] = 1'b0;
    end
    raw = '0;
    #1;
    total = raw_queue.size();
    for (int cycle = 0; cycle < total + LATENCY; cycle++) begin
      @(negedge clk);
      if (pending_valid[LATENCY - 1]) begin
        if (bf16 !== pending[LATENCY - 1]) begin
          errors++;
          if (errors <= 10) begin
            $display("bf16_tb: mismatch at vector %0d: got %04h, expected %04h", checked, bf16, pending[LATENCY - 1]);
          end
        end
        checked++;
        if (checked % 5000 == 0) begin
          $display("bf16_tb: %0d vectors checked", checked);
        end
      end
      for (int i = LATENCY - 1; i > 0; i--) begin
        pending[i] = pending[i - 1];
        pending_valid[i] = pending_valid[i - 1];
      end
      if (cycle < total) begin
        raw = raw_queue[cycle];
        pending[0] = expected_queue[cycle];
        pending_valid[0] = 1'b1;
      end else begin
        pending_valid[0] = 1'b0;
      end
    end

    if (errors != 0 || checked != total) begin
      $display("bf16_tb: %0d of %0d vectors wrong", errors, checked);
      $error("BF16 FAIL");
      $finish;
    end
    $display("bf16_tb: all %0d vectors match", checked);
    $display("BF16 PASS");
    $finish;
  end

endmodule

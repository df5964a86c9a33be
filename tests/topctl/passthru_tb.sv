// Pass-through stage testbench

module passthru_tb;

  logic         clk = 1'b0;
  logic         pt_in_valid = 1'b0;
  logic [255:0] pt_in_data = '0;
  logic         pt_out_valid;
  logic [255:0] pt_out_data;

  logic         sent_valid [$];
  logic [255:0] sent_data [$];
  int           errors = 0;
  int           beats = 0;

  mxu_passthru dut (
    .clk         (clk),
    .pt_in_valid (pt_in_valid),
    .pt_in_data  (pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data (pt_out_data)
  );

  always #0.5555 clk = !clk;

  // drive random beats and compare each output two cycles later
  initial begin
    $display("passthru: 2000 random cycles, latency 2");
    repeat (2000) begin
      @(negedge clk);
      if (sent_valid.size() == 2) begin
        if (pt_out_valid !== sent_valid[0] || pt_out_data !== sent_data[0]) begin
          $display("ERROR passthru: cycle %0d got %b %h, expected %b %h", beats, pt_out_valid, pt_out_data, sent_valid[0], sent_data[0]);
          errors++;
        end
        void'(sent_valid.pop_front());
        void'(sent_data.pop_front());
      end
      pt_in_valid = 1'($urandom);
      pt_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      sent_valid.push_back(pt_in_valid);
      sent_data.push_back(pt_in_data);
      beats++;
    end
    if (errors != 0) begin
      $fatal(1, "passthru: FAIL, %0d mismatches", errors);
    end
    $display("passthru: PASS, %0d cycles", beats);
    $finish;
  end

endmodule

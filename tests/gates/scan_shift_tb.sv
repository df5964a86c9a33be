// Scan shift testbench
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // tester clocks: clk and pclk at 10 ns in phase
  logic clk = 1'b1;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b0;

  // functional inputs held idle
  logic         ld_valid = 1'b0;
  logic [255:0] ld_data = '0;
  logic         ld_last = 1'b0;
  logic         res_ready = 1'b0;
  logic         pt_in_valid = 1'b0;
  logic [255:0] pt_in_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;

  // outputs
  logic         ld_ready;
  logic         res_valid;
  logic [127:0] res_data;
  logic         res_last;
  logic         pt_out_valid;
  logic [255:0] pt_out_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         jtag_tdo;

  // scan
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  mxu_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_data     (ld_data),
    .ld_last     (ld_last),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .pt_in_valid (pt_in_valid),
    .pt_in_data  (pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data (pt_out_data),
    .pclk        (clk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tck         (tck),
    .trst_n      (trst_n),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #5 clk = ~clk;

  // pattern bits of the 16 chains, one word a cycle
  logic [15:0] pattern [0:65535];
  int cycles = 0;
  string pattern_file;

  // Sample scan_out and set scan_in at each falling edge, so that word i is taken at rising edge i
  // and a chain of n flops shows it on scan_out n samples later.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +pattern=FILE and +cycles=N are needed");
    end
    $readmemb(pattern_file, pattern);
    $display("scan_shift_tb: shifting %0d cycles from %s", cycles, pattern_file);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $display("scan_out %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule

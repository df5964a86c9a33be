// Power-up reset testbench
module reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 1.111;
  localparam int WATCH_CYCLES = 64;

  // clocks with unrelated phases, resets asserted from the start
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

  // inputs held idle, the neighbor bus included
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
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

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
  logic [15:0]  scan_out;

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
    .pclk        (pclk),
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

  initial begin
    #0.377;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #2.941;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    #13.173;
    forever #20.0 tck = ~tck;
  end

  // control outputs as one word, in the order of the names below
  wire [6:0] control = {ld_ready, res_valid, res_last, apb_pready, apb_pslverr, jtag_tdo, pt_out_valid};
  string names [7] = '{"ld_ready", "res_valid", "res_last", "apb_pready", "apb_pslverr", "jtag_tdo", "pt_out_valid"};
  int unknown = 0;

  task automatic check_known(input string when, input bit print_all);
    for (int index = 0; index < 7; index++) begin
      logic value = control[6 - index];
      if (print_all || $isunknown(value)) begin
        $display("reset_tb: %-12s %b %s", names[index], value, when);
      end
      if ($isunknown(value)) begin
        unknown++;
      end
    end
  endtask

  // The pass-through stages have no reset, so pt_out_valid must follow pt_in_valid within two cycles
  initial begin
    repeat (2) @(posedge clk);
    #(CLK_PERIOD / 2.0);
    $display("reset_tb: pt_out_valid %b two clk cycles after start", pt_out_valid);
    if ($isunknown(pt_out_valid)) begin
      unknown++;
    end
  end

  // Release each reset at its own time: rst_n after 8 pclk and 24 clk cycles, the shortest hold allowed
  initial begin
    fork
      begin
        fork
          repeat (8) @(posedge pclk);
          repeat (24) @(posedge clk);
        join
        #(CLK_PERIOD * 0.43);
        rst_n = 1'b1;
        $display("reset_tb: rst_n released at %0.3f ns", $realtime);
      end
      begin
        repeat (4) @(posedge pclk);
        #2.17;
        presetn = 1'b1;
        $display("reset_tb: presetn released at %0.3f ns", $realtime);
      end
      begin
        repeat (2) @(posedge tck);
        #9.4;
        trst_n = 1'b1;
        $display("reset_tb: trst_n released at %0.3f ns", $realtime);
      end
    join

    // Let the synchronizers and the tiles' reset pipeline settle, and TDO take a falling tck edge
    fork
      repeat (8) @(posedge clk);
      repeat (2) @(posedge pclk);
      @(negedge tck);
    join
    @(negedge clk);
    check_known("after reset", 1'b1);

    // Watch every cycle after that
    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      check_known($sformatf("at %0.3f ns", $realtime), 1'b0);
    end

    if (unknown != 0) begin
      $error("reset_tb: %0d unknown control output samples", unknown);
      $display("reset_tb: FAIL");
    end else begin
      $display("reset_tb: PASS, every control output known for %0d cycles after reset", WATCH_CYCLES);
    end
    $finish;
  end

endmodule

// APB access length testbench
module apbtime_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 1.111;
  localparam real PCLK_PERIOD = 10.0;
  localparam int ACCESS_LIMIT = 100;

  localparam int ACCESSES = 720;
  localparam int PHASE_BINS = 10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_JOB_FMT = 12'h00C;
  localparam logic [11:0] ADDR_JOB_K = 12'h010;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4D58_0001;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         ld_ready;
  logic         res_valid;
  logic [127:0] res_data;
  logic         res_last;
  logic         pt_out_valid;
  logic [255:0] pt_out_data;
  logic         jtag_tdo;
  logic [15:0]  scan_out;

  mxu_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ld_valid    (1'b0),
    .ld_ready    (ld_ready),
    .ld_data     (256'd0),
    .ld_last     (1'b0),
    .res_valid   (res_valid),
    .res_ready   (1'b1),
    .res_data    (res_data),
    .res_last    (res_last),
    .pt_in_valid (1'b0),
    .pt_in_data  (256'd0),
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
    .jtag_tms    (1'b1),
    .jtag_tdi    (1'b0),
    .jtag_tdo    (jtag_tdo),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // clocks with unrelated phases
  initial begin
    #0.377;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #2.941;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    #13.173;
    forever #20.0 tck = ~tck;
  end

  int errors = 0;
  int bound = 5;
  int shortest = ACCESS_LIMIT;
  int longest = 0;
  int counts [int];
  int phase_hits [PHASE_BINS];
  realtime last_clk = 0.0;

  always @(posedge clk) begin
    last_clk = $realtime;
  end

  // report the first few errors and count the rest
  function automatic void fail(input string message);
    errors++;
    if (errors <= 5) begin
      $display("apbtime_tb: ERROR at %0t: %s", $realtime, message);
    end
  endfunction

  // Count pclk rising edges from the edge that ends the setup phase to the edge where
  // apb_pready is seen high.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input bit refused, input logic [31:0] expected);
    int cycles = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;

    // note where the first access edge falls in the clk cycle
    @(posedge pclk);
    phase_hits[int'($floor(($realtime - last_clk) / CLK_PERIOD * PHASE_BINS)) % PHASE_BINS]++;
    cycles++;
    while (apb_pready !== 1'b1 && cycles < ACCESS_LIMIT) begin
      @(posedge pclk);
      cycles++;
    end

    if (apb_pready !== 1'b1) begin
      fail($sformatf("access to 0x%03h not ended after %0d pclk cycles", address, ACCESS_LIMIT));
    end
    if (apb_pslverr !== refused) begin
      fail($sformatf("access to 0x%03h: pslverr %b, expected %b", address, apb_pslverr, refused));
    end
    if (!write && apb_prdata !== expected) begin
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", address, apb_prdata, expected));
    end
    if (cycles > bound) begin
      fail($sformatf("access to 0x%03h took %0d pclk cycles, bound %0d", address, cycles, bound));
    end

    shortest = cycles < shortest ? cycles : shortest;
    longest = cycles > longest ? cycles : longest;
    counts[cycles] = counts.exists(cycles) ? counts[cycles] + 1 : 1;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("bound=%d", bound));
    $display("apbtime_tb: bound %0d pclk cycles, %0d accesses", bound, ACCESSES);

    // power up with presetn released first
    fork
      begin
        repeat (4) @(posedge pclk);
        #2.17;
        presetn = 1'b1;
      end
      begin
        repeat (2) @(posedge tck);
        #9.4;
        trst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge pclk);
        repeat (24) @(posedge clk);
        #(CLK_PERIOD * 0.43);
        rst_n = 1'b1;
      end
    join
    repeat (16) @(posedge clk);
    @(negedge pclk);

    // run reads and writes, accepted and refused, back to back or after an idle cycle
    for (int access = 0; access < ACCESSES; access++) begin
      unique case (access % 4)
        0: apb_access(1'b0, ADDR_ID, 32'd0, 1'b0, ID_VALUE);
        1: apb_access(1'b1, ADDR_JOB_K, 32'(access % 256 + 1), 1'b0, 32'd0);
        2: apb_access(1'b0, ADDR_UNMAPPED, 32'd0, 1'b1, 32'd0);
        3: apb_access(1'b1, ADDR_JOB_FMT, 32'd7, 1'b1, 32'd0);
      endcase
      if (access % 3 == 2) begin
        @(negedge pclk);
      end
      if (access % 100 == 99) begin
        $display("apbtime_tb: %0d accesses, %0d to %0d pclk cycles", access + 1, shortest, longest);
      end
    end

    // check that the drift of the clocks swept every phase
    foreach (phase_hits[bin]) begin
      $display("apbtime_tb: %0d accesses began in tenth %0d of the clk cycle", phase_hits[bin], bin);
      if (phase_hits[bin] == 0) begin
        fail($sformatf("no access began in tenth %0d of the clk cycle", bin));
      end
    end

    foreach (counts[cycles]) begin
      $display("apbtime_tb: %0d accesses took %0d pclk cycles", counts[cycles], cycles);
    end
    if (errors != 0) begin
      $display("apbtime_tb: FAIL, %0d errors", errors);
      $fatal(1, "apbtime_tb: failed");
    end
    $display("apbtime_tb: PASS, every access within %0d pclk cycles", bound);
    $finish;
  end

endmodule

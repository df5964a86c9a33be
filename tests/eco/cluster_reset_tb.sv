// Cluster reset value testbench
module cluster_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 1.111;
  localparam real PCLK_PERIOD = 10.0;
  localparam int ACCESS_LIMIT = 200;
  localparam real TIME_LIMIT_NS = 20000.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_JOB_K = 12'h010;
  localparam logic [11:0] ADDR_JOB_V = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4D58_0001;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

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

  // stop a run that hangs
  initial begin
    #(TIME_LIMIT_NS);
    $display("cluster_reset_tb: FAIL time-out after %0.0f ns", TIME_LIMIT_NS);
    $fatal(1, "cluster_reset_tb: time-out");
  end

  // One read: the setup phase, then the access phase until apb_pready. Inputs change and
  // outputs are sampled on the falling edge, away from the edge that the bridge uses.
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int cycles = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && cycles < ACCESS_LIMIT) begin
      @(negedge pclk);
      cycles++;
    end
    data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      data = 'x;
      error = 1'bx;
      $display("cluster_reset_tb: read of 0x%03h not completed after %0d pclk cycles", address, ACCESS_LIMIT);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic check_read(input string name, input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error !== 1'b0 || (data & mask) !== (expected & mask)) begin
      errors++;
      $display("cluster_reset_tb: %s at 0x%03h read 0x%08h pslverr %b, expected 0x%08h under mask 0x%08h  MISMATCH",
               name, address, data, error, expected, mask);
    end else begin
      $display("cluster_reset_tb: %s at 0x%03h read 0x%08h, as expected", name, address, data);
    end
  endtask

  initial begin
    logic [31:0] job_v_expected;

    if (!$value$plusargs("expect=%h", job_v_expected)) begin
      $display("cluster_reset_tb: FAIL +expect=HEX (the reset value of JOB_V) is needed");
      $fatal(1, "cluster_reset_tb: no expected value");
    end
    $display("cluster_reset_tb: JOB_V expected 0x%08h after reset", job_v_expected);

    // release presetn and trst_n first, then rst_n after 8 pclk and 24 clk cycles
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
        fork
          repeat (8) @(posedge pclk);
          repeat (24) @(posedge clk);
        join
        #(CLK_PERIOD * 0.43);
        rst_n = 1'b1;
      end
    join
    $display("cluster_reset_tb: resets released at %0.3f ns", $realtime);

    // let the synchronizers and the tiles' reset pipeline settle
    repeat (16) @(posedge clk);

    // read the identity, the idle status and the job fields
    check_read("ID", ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    check_read("STATUS", ADDR_STATUS, 32'h0, 32'h0000_001F);
    check_read("JOB_K", ADDR_JOB_K, 32'h0, 32'hFFFF_FFFF);
    check_read("JOB_V", ADDR_JOB_V, job_v_expected, 32'hFFFF_FFFF);

    if (errors != 0) begin
      $display("cluster_reset_tb: FAIL, %0d of 4 reads differ", errors);
      $fatal(1, "cluster_reset_tb: failed");
    end
    $display("cluster_reset_tb: PASS, JOB_V reads 0x%08h after reset at %0.3f ns", job_v_expected, $realtime);
    $finish;
  end

endmodule

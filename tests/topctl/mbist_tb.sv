// MBIST controller and TAP testbench over 24 SRAM wrappers
module mbist_tb;

  localparam int SRAMS = 24;
  localparam int PIPE_STAGES = 3;
  localparam int MARCH_OPERATIONS = 2560;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_tdo;

  logic        scan_mode;
  logic        start_req;
  logic        start_ack;
  logic        idle = 1'b1;
  logic        busy;
  logic        running;
  logic        done;

  logic        mbist_run;
  logic        mbist_clear;
  logic        mbist_read;
  logic        mbist_write;
  logic [7:0]  mbist_addr;
  logic        mbist_data;
  logic        mbist_expect;
  logic [SRAMS-1:0] mbist_fail;

  // command bus after the cluster's pipeline stages
  logic [PIPE_STAGES:0] pipe_run;
  logic [PIPE_STAGES:0] pipe_clear;
  logic [PIPE_STAGES:0] pipe_read;
  logic [PIPE_STAGES:0] pipe_write;
  logic [7:0]           pipe_addr [PIPE_STAGES + 1];
  logic [PIPE_STAGES:0] pipe_data;
  logic [PIPE_STAGES:0] pipe_expect;

  int          errors = 0;
  int          expected_fault = -1;

  mxu_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .scan_mode      (scan_mode),
    .mbist_start_req(start_req),
    .mbist_start_ack(start_ack),
    .mbist_done     (done),
    .mbist_done_live(done && rst_n),
    .mbist_running  (running),
    .mbist_fail     (mbist_fail)
  );

  mxu_mbist u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .start_req   (start_req),
    .start_ack   (start_ack),
    .idle        (idle),
    .busy        (busy),
    .running     (running),
    .done        (done),
    .mbist_run   (mbist_run),
    .mbist_clear (mbist_clear),
    .mbist_read  (mbist_read),
    .mbist_write (mbist_write),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_expect(mbist_expect)
  );

  always #0.5555 clk = !clk;
  always #20 tck = !tck;

  assign pipe_run[0] = mbist_run;
  assign pipe_clear[0] = mbist_clear;
  assign pipe_read[0] = mbist_read;
  assign pipe_write[0] = mbist_write;
  assign pipe_addr[0] = mbist_addr;
  assign pipe_data[0] = mbist_data;
  assign pipe_expect[0] = mbist_expect;

  for (genvar stage = 1; stage <= PIPE_STAGES; stage++) begin : g_pipe
    always @(posedge clk) begin
      pipe_run[stage] <= pipe_run[stage - 1];
      pipe_clear[stage] <= pipe_clear[stage - 1];
      pipe_read[stage] <= pipe_read[stage - 1];
      pipe_write[stage] <= pipe_write[stage - 1];
      pipe_addr[stage] <= pipe_addr[stage - 1];
      pipe_data[stage] <= pipe_data[stage - 1];
      pipe_expect[stage] <= pipe_expect[stage - 1];
    end
  end

  // SRAMs, one of which may carry a stuck-at cell
  for (genvar index = 0; index < SRAMS; index++) begin : g_sram
    sram_256x64 u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_mode   (scan_mode),
      .ce          (1'b0),
      .we          (1'b0),
      .addr        (8'd0),
      .wdata       (64'd0),
      .rdata       (),
      .mbist_run   (pipe_run[PIPE_STAGES]),
      .mbist_clear (pipe_clear[PIPE_STAGES]),
      .mbist_read  (pipe_read[PIPE_STAGES]),
      .mbist_write (pipe_write[PIPE_STAGES]),
      .mbist_addr  (pipe_addr[PIPE_STAGES]),
      .mbist_data  (pipe_data[PIPE_STAGES]),
      .mbist_expect(pipe_expect[PIPE_STAGES]),
      .mbist_fail  (mbist_fail[index])
    );

    // every compare must have finished when done rises
    always @(posedge done) begin
      if (u_sram.compare_pending || u_sram.compare_valid || pipe_read != '0) begin
        $display("ERROR SRAM %0d still comparing when done rose", index);
        errors++;
      end
    end

    initial begin
      int fault;
      int stuck;
      stuck = 1;
      if ($value$plusargs("fault=%d", fault) && fault == index) begin
        void'($value$plusargs("stuck=%d", stuck));
        u_sram.u_mem.stuck_mask = 64'd1 << (2 * index + 5);
        u_sram.u_mem.stuck_address = 8'(37 + 5 * index);
        u_sram.u_mem.stuck_value = stuck[0];
      end
    end
  end

  `include "jtag_tasks.svh"

  // check every command against March C-, one operation a cycle
  int          operation = 0;
  int          clears = 0;
  logic        expect_read [MARCH_OPERATIONS];
  logic [7:0]  expect_addr [MARCH_OPERATIONS];
  logic        expect_value [MARCH_OPERATIONS];

  initial begin
    int count;
    count = 0;
    for (int element = 0; element < 6; element++) begin
      for (int step_index = 0; step_index < 256; step_index++) begin
        int address;
        address = (element == 3 || element == 4) ? 255 - step_index : step_index;
        if (element == 0) begin
          expect_read[count] = 1'b0;
          expect_addr[count] = 8'(address);
          expect_value[count] = 1'b0;
          count++;
        end else if (element == 5) begin
          expect_read[count] = 1'b1;
          expect_addr[count] = 8'(address);
          expect_value[count] = 1'b0;
          count++;
        end else begin
          expect_read[count] = 1'b1;
          expect_addr[count] = 8'(address);
          expect_value[count] = (element == 2 || element == 4);
          count++;
          expect_read[count] = 1'b0;
          expect_addr[count] = 8'(address);
          expect_value[count] = (element == 1 || element == 3);
          count++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && mbist_clear) begin
      clears++;
      operation = 0;
    end
    if (rst_n && (mbist_read || mbist_write)) begin
      if (operation >= MARCH_OPERATIONS) begin
        $display("ERROR operation %0d beyond the march", operation);
        errors++;
      end else if (!mbist_run || (mbist_read === mbist_write) || mbist_read !== expect_read[operation] || mbist_addr !== expect_addr[operation] || (mbist_read ? mbist_expect : mbist_data) !== expect_value[operation]) begin
        $display("ERROR operation %0d: run %b read %b write %b addr %0d data %b expect %b", operation, mbist_run, mbist_read, mbist_write, mbist_addr, mbist_data, mbist_expect);
        errors++;
      end
      operation++;
    end
    if (rst_n && mbist_run && !busy) begin
      $display("ERROR command bus active while not busy");
      errors++;
    end
  end

  // measure from the acknowledge to done
  realtime ack_time = 0;
  realtime done_time = 0;

  always @(posedge start_ack) ack_time = $realtime;
  always @(posedge done) done_time = $realtime;

  task automatic mbist_dr(input logic start, output logic [25:0] status);
    logic [63:0] wide;
    shift_dr(26, {63'd0, start}, wide);
    status = wide[25:0];
  endtask

  task automatic wait_done(output logic [25:0] status);
    int polls;
    polls = 0;
    mbist_dr(1'b1, status);
    while (status[0] !== 1'b1 && polls < 200) begin
      mbist_dr(1'b1, status);
      polls++;
    end
    if (status[0] !== 1'b1) begin
      $display("ERROR MBIST never reported done");
      errors++;
    end
  endtask

  task automatic check_flags(input string what, input logic [25:0] status, input logic [23:0] expected);
    if (status[25:2] !== expected || status[1] !== 1'b0) begin
      $display("ERROR %s: fail flags %h running %b, expected %h", what, status[25:2], status[1], expected);
      errors++;
    end
  endtask

  initial begin
    #2ms;
    $fatal(1, "mbist: FAIL, watchdog");
  end

  initial begin
    logic [25:0] status;
    logic [23:0] expected;
    int cycles;
    int fault;

    if ($value$plusargs("fault=%d", fault)) begin
      expected_fault = fault;
    end
    expected = expected_fault >= 0 ? 24'd1 << expected_fault : 24'd0;
    $display("mbist: fault planted in SRAM %0d", expected_fault);

    #100;
    trst_n = 1'b1;
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    move(1'b0);
    shift_ir(4'b0011, status[3:0]);
    if ($isunknown({start_ack, busy, running, done, mbist_run, mbist_clear, mbist_read, mbist_write, mbist_fail,
                    scan_mode, start_req, jtag_tdo})) begin
      $display("ERROR a control output is unknown after reset");
      errors++;
    end

    // the run waits for the cluster to go idle
    $display("mbist: start while busy elsewhere, then a full run");
    idle = 1'b0;
    mbist_dr(1'b1, status);
    #2000;
    if (busy || running || operation != 0 || clears != 0) begin
      $display("ERROR the waiting run refuses commands or started while not idle: busy %b running %b", busy, running);
      errors++;
    end
    idle = 1'b1;
    wait_done(status);
    check_flags("first run", status, expected);
    if (operation != MARCH_OPERATIONS || clears != 1) begin
      $display("ERROR %0d operations and %0d clears, expected %0d and 1", operation, clears, MARCH_OPERATIONS);
      errors++;
    end

    // a held request does not start again, and a new 0-then-1 does
    $display("mbist: held request, then a second run");
    mbist_dr(1'b1, status);
    #3000;
    if (busy || clears != 1) begin
      $display("ERROR a held request started a second run");
      errors++;
    end
    mbist_dr(1'b0, status);
    mbist_dr(1'b1, status);
    wait_done(status);
    check_flags("second run", status, expected);
    cycles = int'((done_time - ack_time) / 1.111 + 0.5);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (clears != 2) begin
      $display("ERROR %0d clears after the second run", clears);
      errors++;
    end

    // core reset mid-run: the run stops and the held request is not replayed
    $display("mbist: core reset mid-run");
    mbist_dr(1'b0, status);
    mbist_dr(1'b1, status);
    wait (operation == 1000);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    #3000;
    if (busy || done || clears != 3) begin
      $display("ERROR after the core reset: busy %b done %b clears %0d", busy, done, clears);
      errors++;
    end
    mbist_dr(1'b1, status);
    if (status[0] !== 1'b0) begin
      $display("ERROR done reads high after a core reset");
      errors++;
    end

    // TAP reset mid-run: the run finishes
    $display("mbist: TAP reset mid-run");
    mbist_dr(1'b0, status);
    mbist_dr(1'b1, status);
    wait (operation == 500);
    trst_n = 1'b0;
    #30;
    trst_n = 1'b1;
    wait (done === 1'b1);
    if (operation != MARCH_OPERATIONS || clears != 4) begin
      $display("ERROR run cut by the TAP reset: %0d operations", operation);
      errors++;
    end
    move(1'b0);
    shift_ir(4'b0011, status[3:0]);
    mbist_dr(1'b0, status);
    if (status[0] !== 1'b1) begin
      $display("ERROR done not read after the TAP reset");
      errors++;
    end
    check_flags("run across the TAP reset", status, expected);

    if (errors != 0) begin
      $fatal(1, "mbist: FAIL, %0d errors", errors);
    end
    $display("mbist: PASS, flags %h, %0d cycles from acknowledge to done", status[25:2], cycles);
    $finish;
  end

endmodule

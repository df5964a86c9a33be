// APB accesses at scan_mode entry
module scanapb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mxu_pkg::*;

  localparam real CLK_PERIOD = 1.111;
  localparam real PCLK_PERIOD = 10.0;
  localparam real TCK_PERIOD = 40.0;

  localparam logic [3:0] IR_TESTSETUP = 4'b0010;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h7F0;
  localparam logic [31:0] ID_VALUE = 32'h4D58_0001;
  localparam logic [31:0] WRITE_VALUE = 32'h5A5A_5A5A;

  // The falling tck edge in Update-DR comes 11.5 periods after the scan leaves
  // Run-Test/Idle. Accesses start from 117 clk cycles before that edge to 24
  // after it. The first end about six pclk cycles before the edge, and the last
  // start after the rising edge that follows, so the window also covers a TAP
  // that sets scan_mode on the rising edge.
  localparam int UPDATE_CLK = int'(11.5 * TCK_PERIOD / CLK_PERIOD);
  localparam int FIRST_OFFSET = -117;
  localparam int OFFSET_STEP = 3;
  localparam int OFFSETS = 48;

  // Pause tck low in Run-Test/Idle before each pass, so that its edges fall at
  // four phases of pclk (5.2, 7.7, 0.2 and 2.7 ns after a rising pclk edge).
  localparam int TCK_PHASES = 4;
  localparam real TCK_PAUSE = 2.5;

  localparam int ACCESS_LIMIT = 150;
  localparam int SETTLE_PCLK = 40;
  localparam int RESET_CLK = 40;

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

  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  logic         jtag_tdo;

  logic         ld_ready;
  logic         res_valid;
  logic [127:0] res_data;
  logic         res_last;
  logic         pt_out_valid;
  logic [255:0] pt_out_data;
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
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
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

  real tck_pause = 0.0;

  initial begin
    #13.173;
    forever begin
      #(TCK_PERIOD / 2.0) tck = 1'b1;
      #(TCK_PERIOD / 2.0) tck = 1'b0;
      if (tck_pause > 0.0) begin
        #(tck_pause);
        tck_pause = 0.0;
      end
    end
  end

  int errors = 0;
  string access_name = "power-up";

  // report the first errors and count the rest
  function automatic void fail(input string message);
    errors++;
    if (errors <= 12) begin
      $display("scanapb: ERROR at %0t, %s: %s", $realtime, access_name, message);
    end
  endfunction

  // watch apb_pready and the core's commands
  bit watching = 1'b0;
  int ready_pulses = 0;
  int commands = 0;
  realtime command_time;

  always @(posedge pclk) begin
    if (watching) begin
      if (apb_pready === 1'b1) begin
        ready_pulses++;
      end
      if (apb_pready !== 1'b0 && apb_pready !== 1'b1) begin
        fail("apb_pready unknown");
      end
      if (apb_pready !== 1'b0 && !(apb_psel === 1'b1 && apb_penable === 1'b1)) begin
        fail($sformatf("apb_pready %b with apb_psel %b and apb_penable %b (scan_mode %b, rst_n %b)",
                       apb_pready, apb_psel, apb_penable, dut.scan_mode, rst_n));
      end
    end
  end

  always @(posedge clk) begin
    if (watching) begin
      if (dut.u_regs.u_bridge.command_valid === 1'b1) begin
        commands++;
        command_time = $realtime;
      end
      if (dut.u_regs.u_bridge.command_valid !== 1'b0 && dut.u_regs.u_bridge.command_valid !== 1'b1) begin
        fail("command_valid unknown");
      end
    end
  end

  // note when scan_mode was last set and cleared
  realtime scan_set_time = 0.0;
  realtime scan_clear_time = 0.0;

  always @(dut.scan_mode) begin
    if (dut.scan_mode === 1'b1) begin
      scan_set_time = $realtime;
    end else begin
      scan_clear_time = $realtime;
    end
  end

  // count the pclk edges that have seen scan_mode set
  int scan_edges = 0;

  always @(posedge pclk) begin
    scan_edges <= dut.scan_mode === 1'b1 ? scan_edges + 1 : 0;
  end

  // JTAG, TMS and TDI on the falling edge
  task automatic jtag_step(input bit tms, input bit tdi);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
  endtask

  task automatic jtag_reset();
    repeat (5) jtag_step(1'b1, 1'b0);
    jtag_step(1'b0, 1'b0);
  endtask

  task automatic jtag_ir(input logic [3:0] code);
    jtag_step(1'b1, 1'b0);
    jtag_step(1'b1, 1'b0);
    jtag_step(1'b0, 1'b0);
    jtag_step(1'b0, 1'b0);
    for (int index = 0; index < 4; index++) begin
      jtag_step(index == 3, code[index]);
    end
    jtag_step(1'b1, 1'b0);
    jtag_step(1'b0, 1'b0);
  endtask

  // Scan the 8-bit TESTSETUP register from Run-Test/Idle back to it, and mark
  // the rising edge that leaves Run-Test/Idle
  event scan_begun;

  task automatic scan_testsetup(input bit value);
    jtag_step(1'b1, 1'b0);
    -> scan_begun;
    jtag_step(1'b0, 1'b0);
    jtag_step(1'b0, 1'b0);
    for (int index = 0; index < 8; index++) begin
      jtag_step(index == 7, index == 0 ? value : 1'b0);
    end
    jtag_step(1'b1, 1'b0);
    jtag_step(1'b0, 1'b0);
  endtask

  task automatic pulse_core_reset();
    @(posedge clk);
    #(CLK_PERIOD * 0.37);
    rst_n = 1'b0;
    repeat (RESET_CLK) @(posedge clk);
    #(CLK_PERIOD * 0.21);
    rst_n = 1'b1;
  endtask

  // results of the sweep
  int accesses = 0;
  int failed = 0;
  int ended_before = 0;
  int waited = 0;
  int held = 0;
  int answered_at_entry = 0;
  int longest_wait = 0;

  // One access, inputs changed on the falling pclk edge. scan_mode is judged
  // at the edge that loaded apb_pready, one before the edge that samples it.
  // The bridge takes scan_mode through a two-flop synchronizer, so it may
  // still answer on the first two pclk edges that see scan_mode set, and not
  // later. Such an access, or one whose answer was loaded just before
  // scan_mode rose, counts as ended before scan_mode and is noted apart.
  task automatic apb_access(input bit write, input realtime pass_start);
    int cycles = 0;
    logic scan_at_answer;
    int edges_at_answer;
    realtime answer_time;
    bit scan_at_end;

    accesses++;
    ready_pulses = 0;
    commands = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = write ? ADDR_UNMAPPED : ADDR_ID;
    apb_pwdata = write ? WRITE_VALUE : 32'd0;
    @(posedge pclk);
    scan_at_answer = dut.scan_mode;
    edges_at_answer = scan_edges;
    answer_time = $realtime;
    @(negedge pclk);
    apb_penable = 1'b1;

    forever begin
      @(posedge pclk);
      cycles++;
      if (apb_pready === 1'b1 || cycles == ACCESS_LIMIT) begin
        break;
      end
      scan_at_answer = dut.scan_mode;
      edges_at_answer = scan_edges;
      answer_time = $realtime;
    end
    scan_at_end = dut.scan_mode;

    // check the answer
    if (apb_pready !== 1'b1) begin
      fail($sformatf("not ended after %0d pclk cycles", ACCESS_LIMIT));
    end else if (scan_at_answer !== 1'b0 && edges_at_answer >= 2) begin
      fail($sformatf("answered on pclk edge %0d with scan_mode set: apb_pslverr %b, apb_prdata 0x%08h",
                     edges_at_answer + 1, apb_pslverr, apb_prdata));
    end else if (scan_at_answer === 1'b1) begin
      ended_before++;
      answered_at_entry++;
    end else if (scan_set_time > pass_start && scan_set_time < answer_time) begin
      waited++;
      held += commands != 0 && command_time < scan_set_time;
      longest_wait = cycles > longest_wait ? cycles : longest_wait;
    end else begin
      ended_before++;
      answered_at_entry += scan_at_end;
    end
    if (write && apb_pslverr !== 1'b1) begin
      fail($sformatf("write to 0x%03h ended with apb_pslverr %b", ADDR_UNMAPPED, apb_pslverr));
    end
    if (!write && (apb_pslverr !== 1'b0 || apb_prdata !== ID_VALUE)) begin
      fail($sformatf("read of ID gave 0x%08h with apb_pslverr %b", apb_prdata, apb_pslverr));
    end

    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Set scan_mode, clear it and reset the core, with one access started
  // offset clk cycles from the update edge
  task automatic run_pass(input bit write, input int offset);
    realtime pass_start = $realtime;
    int errors_at_start = errors;

    fork
      begin
        scan_testsetup(1'b1);
        scan_testsetup(1'b0);
        pulse_core_reset();
      end
      begin
        @(scan_begun);
        repeat (UPDATE_CLK + offset) @(posedge clk);
        apb_access(write, pass_start);
      end
    join
    repeat (SETTLE_PCLK) @(posedge pclk);

    // check the pass as a whole
    if (!(scan_set_time > pass_start && scan_clear_time > scan_set_time)) begin
      fail("scan_mode was not set and cleared");
    end
    if (ready_pulses != 1) begin
      fail($sformatf("%0d apb_pready pulses", ready_pulses));
    end
    if (commands != 1) begin
      fail($sformatf("performed %0d times by the core", commands));
    end
    failed += errors != errors_at_start;
  endtask

  initial begin
    int before_at_start;
    int waited_at_start;
    int failed_at_start;
    int offset;

    $timeformat(-9, 3, " ns", 0);
    $display("scanapb: LANES %0d, %0d offsets from %0d clk cycles of the update edge, %0d tck phases",
             LANES, OFFSETS, FIRST_OFFSET, TCK_PHASES);

    // power up and select TESTSETUP
    repeat (30) @(posedge clk);
    #(CLK_PERIOD * 0.4);
    presetn = 1'b1;
    trst_n = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    jtag_reset();
    jtag_ir(IR_TESTSETUP);
    repeat (4) @(posedge pclk);
    watching = 1'b1;

    // sweep reads and refused writes at every tck phase
    for (int phase = 0; phase < TCK_PHASES; phase++) begin
      if (phase > 0) begin
        tck_pause = TCK_PAUSE;
        wait (tck_pause == 0.0);
      end
      for (int kind = 0; kind < 2; kind++) begin
        before_at_start = ended_before;
        waited_at_start = waited;
        failed_at_start = failed;
        for (int step = 0; step < OFFSETS; step++) begin
          offset = FIRST_OFFSET + OFFSET_STEP * step;
          access_name = $sformatf("%s at offset %0d, tck phase %0d", kind ? "write" : "read", offset, phase);
          run_pass(kind, offset);
        end
        $display("scanapb: tck phase %0d, %0d %s: %0d ended before scan_mode, %0d waited, %0d failed",
                 phase, OFFSETS, kind ? "writes" : "reads", ended_before - before_at_start,
                 waited - waited_at_start, failed - failed_at_start);

        // check that the window met the scan_mode edge
        if (ended_before == before_at_start || waited == waited_at_start) begin
          fail("the window missed the scan_mode edge");
        end
      end
    end

    $display("scanapb: %0d accesses, %0d ended before scan_mode (%0d of them answered after it was set, before the bridge acted on it), %0d waited up to %0d pclk cycles (%0d performed before it was set), %0d failed",
             accesses, ended_before, answered_at_entry, waited, longest_wait, held, failed);
    if (errors != 0) begin
      $display("scanapb: FAIL, LANES %0d, %0d errors in %0d accesses", LANES, errors, failed);
      $fatal(1, "scanapb: FAIL");
    end
    $display("scanapb: PASS, LANES %0d", LANES);
    $finish;
  end

  initial begin
    #5ms;
    $display("scanapb: FAIL, time-out");
    $fatal(1, "scanapb: FAIL");
  end

endmodule

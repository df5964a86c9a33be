// TAP testbench
module tap_tb;

  localparam logic [31:0] IDCODE_VALUE = 32'h14D5_8001;
  localparam real TCK_HALF = 20.0;

  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_tdo;
  logic        scan_mode;
  logic        mbist_start_req;

  logic        clk = 1'b0;
  logic        mbist_start_ack = 1'b0;
  logic        mbist_done = 1'b0;
  logic        mbist_running = 1'b0;
  logic [23:0] mbist_fail = 24'd0;

  int          errors = 0;

  mxu_tap dut (
    .tck            (tck),
    .trst_n         (trst_n),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .scan_mode      (scan_mode),
    .mbist_start_req(mbist_start_req),
    .mbist_start_ack(mbist_start_ack),
    .mbist_done     (mbist_done),
    .mbist_done_live(mbist_done),
    .mbist_running  (mbist_running),
    .mbist_fail     (mbist_fail)
  );

  always #(TCK_HALF) tck = !tck;
  always #0.5555 clk = !clk;

  // stand-in for the controller in the clk domain
  logic [1:0]  request_stages = 2'd0;
  int          run_cycles = 0;
  logic [23:0] next_fail = 24'hA5_0F3C;

  always @(posedge clk) begin
    request_stages <= {request_stages[0], mbist_start_req};
    if (request_stages[1] !== 1'b1) begin
      mbist_start_ack <= 1'b0;
    end else if (!mbist_start_ack && !mbist_running) begin
      mbist_start_ack <= 1'b1;
      mbist_done <= 1'b0;
      mbist_fail <= 24'd0;
      run_cycles <= 300;
    end
    if (run_cycles > 0) begin
      run_cycles <= run_cycles - 1;
      mbist_running <= run_cycles > 1;
      if (run_cycles == 1) begin
        mbist_done <= 1'b1;
        mbist_fail <= next_fail;
      end
    end
  end

  // TDO may change only on a falling edge of tck or at trst_n
  realtime fall_time = 0;

  always @(negedge tck) fall_time = $realtime;

  always @(jtag_tdo) begin
    if (trst_n && $realtime != fall_time) begin
      $display("ERROR TDO changed at %0t, not on a falling edge", $realtime);
      errors++;
    end
  end

  // The instruction, scan_mode and the MBIST start level may change only on a
  // falling edge of tck or at trst_n.
  always @(dut.instruction or scan_mode or mbist_start_req) begin
    if (trst_n && $realtime != fall_time) begin
      $display("ERROR update at %0.1f ns, not on a falling edge: instruction %b, scan_mode %b, start %b",
               $realtime, dut.instruction, scan_mode, mbist_start_req);
      errors++;
    end
  end

  `include "jtag_tasks.svh"

  task automatic load_ir(input logic [3:0] value);
    logic [3:0] captured;
    shift_ir(value, captured);
    if (captured !== 4'b0101) begin
      $display("ERROR IR captured %b, expected 0101", captured);
      errors++;
    end
  endtask

  task automatic check_idcode(input string when);
    logic [63:0] captured;
    shift_dr(32, 64'hFFFF_FFFF_0000_0000, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      $display("ERROR IDCODE %s: %h", when, captured[31:0]);
      errors++;
    end
  endtask

  // a random pattern shifted through the selected DR comes out after its length
  task automatic check_length(input logic [3:0] instruction, input int length);
    logic [63:0] pattern;
    logic [63:0] captured;
    load_ir(instruction);
    pattern = {$urandom, $urandom};
    shift_dr(64, pattern, captured);
    if ((captured >> length) !== (pattern & (64'hFFFF_FFFF_FFFF_FFFF >> length))) begin
      $display("ERROR instruction %b: DR is not %0d bits (%h in, %h out)", instruction, length, pattern, captured);
      errors++;
    end
  endtask

  task automatic mbist_dr(input logic start, output logic [25:0] captured);
    logic [63:0] wide;
    shift_dr(26, {63'd0, start}, wide);
    captured = wide[25:0];
  endtask

  // from Run-Test/Idle, shift the IR and stop in Update-IR
  task automatic enter_update_ir(input logic [3:0] value);
    logic unused;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      step(bit_index == 3, value[bit_index], unused);
    end
    move(1'b1);
  endtask

  // from Run-Test/Idle, shift a DR and stop in Update-DR
  task automatic enter_update_dr(input int length, input logic [63:0] value);
    logic unused;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      step(bit_index == length - 1, value[bit_index], unused);
    end
    move(1'b1);
  endtask

  // Called on the rising edge that enters Update-IR, Update-DR or
  // Test-Logic-Reset. The old values must hold until the falling edge, and the
  // new ones must be there from that edge until the rising edge that leaves
  // the state for Run-Test/Idle.
  task automatic check_update(input string where, input logic [5:0] old_value, input logic [5:0] new_value);
    logic [5:0] seen;
    #(TCK_HALF - 1.0);
    seen = {dut.instruction, scan_mode, mbist_start_req};
    if (seen !== old_value) begin
      $display("ERROR %s: instruction, scan_mode, start %b before the falling edge, expected %b", where, seen, old_value);
      errors++;
    end
    @(negedge tck);
    #1;
    jtag_tms = 1'b0;
    seen = {dut.instruction, scan_mode, mbist_start_req};
    if (seen !== new_value) begin
      $display("ERROR %s: instruction, scan_mode, start %b after the falling edge, expected %b", where, seen, new_value);
      errors++;
    end
    #(TCK_HALF - 2.0);
    seen = {dut.instruction, scan_mode, mbist_start_req};
    if (seen !== new_value) begin
      $display("ERROR %s: instruction, scan_mode, start %b before the rising edge that leaves, expected %b", where, seen, new_value);
      errors++;
    end
    @(posedge tck);
  endtask

  initial begin
    #200us;
    $fatal(1, "tap: FAIL, watchdog");
  end

  initial begin
    logic [63:0] captured;
    logic [25:0] status;
    int polls;

    $display("tap: IDCODE after trst_n");
    #100;
    trst_n = 1'b1;
    move(1'b0);
    check_idcode("after trst_n");

    $display("tap: IDCODE after five TMS-high clocks");
    load_ir(4'b1111);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    move(1'b0);
    reset_by_tms();
    check_idcode("after TMS reset");

    $display("tap: register lengths and unused codes");
    check_length(4'b0001, 32);
    check_length(4'b0010, 8);
    check_length(4'b0011, 26);
    check_length(4'b1111, 1);
    check_length(4'b0000, 1);
    check_length(4'b0100, 1);
    check_length(4'b1010, 1);
    check_length(4'b1110, 1);

    $display("tap: TESTSETUP drives scan_mode, TAP resets clear it");
    load_ir(4'b0010);
    shift_dr(8, 64'h01, captured);
    #1;
    if (scan_mode !== 1'b1 || captured[7:0] !== 8'h00) begin
      $display("ERROR TESTSETUP write: scan_mode %b, captured %h", scan_mode, captured[7:0]);
      errors++;
    end
    shift_dr(8, 64'hFE, captured);
    #1;
    if (scan_mode !== 1'b0 || captured[7:0] !== 8'h01) begin
      $display("ERROR TESTSETUP rewrite: scan_mode %b, captured %h", scan_mode, captured[7:0]);
      errors++;
    end
    shift_dr(8, 64'h01, captured);
    reset_by_tms();
    if (scan_mode !== 1'b0) begin
      $display("ERROR scan_mode survived the TMS reset");
      errors++;
    end
    load_ir(4'b0010);
    shift_dr(8, 64'h01, captured);
    #7;
    trst_n = 1'b0;
    #1;
    if (scan_mode !== 1'b0) begin
      $display("ERROR scan_mode survived trst_n");
      errors++;
    end
    #50;
    trst_n = 1'b1;
    move(1'b0);
    check_idcode("after the second trst_n");

    $display("tap: MBIST start, done hidden until the acknowledge is seen");
    load_ir(4'b0011);
    mbist_dr(1'b0, status);
    if (status !== 26'd0) begin
      $display("ERROR MBIST status before any run: %h", status);
      errors++;
    end
    mbist_dr(1'b1, status);
    mbist_dr(1'b1, status);
    polls = 0;
    while (status[0] !== 1'b1 && polls < 50) begin
      if (status[25:2] !== 24'd0) begin
        $display("ERROR fail flags read before done: %h", status[25:2]);
        errors++;
      end
      mbist_dr(1'b1, status);
      polls++;
    end
    if (status !== {24'hA5_0F3C, 1'b0, 1'b1}) begin
      $display("ERROR MBIST result %h", status);
      errors++;
    end

    // A second run, read back on the fastest path from Update-DR through
    // Select-DR to Capture-DR: the old done must not show.
    mbist_dr(1'b0, status);
    repeat (4) move(1'b0);
    next_fail = 24'h00_0100;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int bit_index = 0; bit_index < 26; bit_index++) begin
      step(bit_index == 25, bit_index == 0, captured[bit_index]);
    end
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    captured = '0;
    for (int bit_index = 0; bit_index < 26; bit_index++) begin
      step(bit_index == 25, bit_index == 0, captured[bit_index]);
    end
    move(1'b1);
    move(1'b0);
    if (captured[0] !== 1'b0 || captured[25:2] !== 24'd0) begin
      $display("ERROR stale done read right after a start: %h", captured[25:0]);
      errors++;
    end
    polls = 0;
    status = 26'd0;
    while (status[0] !== 1'b1 && polls < 50) begin
      mbist_dr(1'b1, status);
      polls++;
    end
    if (status !== {24'h00_0100, 1'b0, 1'b1}) begin
      $display("ERROR second MBIST result %h", status);
      errors++;
    end
    if (mbist_start_req !== 1'b1) begin
      $display("ERROR start request dropped while held");
      errors++;
    end

    // TAP reset drops the request and the acknowledge follows
    reset_by_tms();
    repeat (4) move(1'b0);
    if (mbist_start_req !== 1'b0 || mbist_start_ack !== 1'b0) begin
      $display("ERROR TAP reset left the MBIST handshake at %b %b", mbist_start_req, mbist_start_ack);
      errors++;
    end
    check_idcode("at the end");

    $display("tap: instruction, TESTSETUP and MBIST start update on the falling edge of tck");
    enter_update_ir(4'b0010);
    check_update("Update-IR to TESTSETUP", {4'b0001, 1'b0, 1'b0}, {4'b0010, 1'b0, 1'b0});
    enter_update_dr(8, 64'h01);
    check_update("Update-DR setting scan_mode", {4'b0010, 1'b0, 1'b0}, {4'b0010, 1'b1, 1'b0});
    enter_update_dr(8, 64'h00);
    check_update("Update-DR clearing scan_mode", {4'b0010, 1'b1, 1'b0}, {4'b0010, 1'b0, 1'b0});
    enter_update_dr(8, 64'h01);
    check_update("Update-DR setting scan_mode again", {4'b0010, 1'b0, 1'b0}, {4'b0010, 1'b1, 1'b0});
    enter_update_ir(4'b0011);
    check_update("Update-IR to MBIST", {4'b0010, 1'b1, 1'b0}, {4'b0011, 1'b1, 1'b0});
    enter_update_dr(26, 64'h1);
    check_update("Update-DR raising the MBIST start", {4'b0011, 1'b1, 1'b0}, {4'b0011, 1'b1, 1'b1});
    enter_update_dr(26, 64'h0);
    check_update("Update-DR dropping the MBIST start", {4'b0011, 1'b1, 1'b1}, {4'b0011, 1'b1, 1'b0});
    enter_update_dr(26, 64'h1);
    check_update("Update-DR raising the MBIST start again", {4'b0011, 1'b1, 1'b0}, {4'b0011, 1'b1, 1'b1});

    // Select-DR, Select-IR, then Test-Logic-Reset
    move(1'b1);
    move(1'b1);
    move(1'b1);
    check_update("Test-Logic-Reset", {4'b0011, 1'b1, 1'b1}, {4'b0001, 1'b0, 1'b0});
    check_idcode("after the update edge checks");

    if (errors != 0) begin
      $fatal(1, "tap: FAIL, %0d errors", errors);
    end
    $display("tap: PASS");
    $finish;
  end

endmodule

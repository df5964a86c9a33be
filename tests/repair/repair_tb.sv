// MBIST-start, done and read-data cases on the whole cluster
module repair_tb
  import mxu_pkg::*;
;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 1.111;
  localparam real PCLK_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;

  // MBIST register: done, running, then one fail flag per SRAM; result SRAM 0 has the flag after the top activation buffers
  localparam int MBIST_BITS = CLUSTER_SRAMS + 2;
  localparam int RESULT0_FLAG = 4 * TILE_SRAMS + 2;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_JOB_FMT = 12'h00C;
  localparam logic [11:0] ADDR_JOB_K = 12'h010;
  localparam logic [11:0] ADDR_JOB_R = 12'h014;
  localparam logic [11:0] ADDR_JOB_V = 12'h018;
  localparam logic [11:0] ADDR_LD_DESC = 12'h020;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [255:0] ld_data = '0;
  logic         ld_last = 1'b0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [127:0] res_data;
  logic         res_last;
  logic         pt_out_valid;
  logic [255:0] pt_out_data;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic [15:0] scan_out;

  int errors = 0;
  string only = "";

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;
  always #(TCK_PERIOD / 2) tck = !tck;

  mxu_cluster dut (
    .clk(clk), .rst_n(rst_n),
    .ld_valid(ld_valid), .ld_ready(ld_ready), .ld_data(ld_data), .ld_last(ld_last),
    .res_valid(res_valid), .res_ready(res_ready), .res_data(res_data), .res_last(res_last),
    .pt_in_valid(1'b0), .pt_in_data(256'd0), .pt_out_valid(pt_out_valid), .pt_out_data(pt_out_data),
    .pclk(pclk), .presetn(presetn), .apb_psel(apb_psel), .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .tck(tck), .trst_n(trst_n), .jtag_tms(jtag_tms), .jtag_tdi(jtag_tdi), .jtag_tdo(jtag_tdo),
    .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  function automatic void fail(input string text);
    errors++;
    $display("repair: ERROR %s", text);
  endfunction

  // count clk edges and taken beats
  longint cycle = 0;
  int loads_taken = 0;
  int words_seen = 0;
  int lasts_seen = 0;
  int last_word = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ld_valid && ld_ready === 1'b1) begin
      loads_taken <= loads_taken + 1;
    end
    if (res_valid === 1'b1 && res_ready) begin
      words_seen = words_seen + (res_data[127:64] === 64'd0 && res_last ? 1 : 2);
      if (res_last) begin
        lasts_seen++;
        last_word = words_seen;
      end
    end
  end

  // APB master, inputs changed on the falling edge; an access ends early when cut is set
  bit apb_cut = 1'b0;
  bit apb_error;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1 || apb_cut) begin
        break;
      end
    end
    rdata = apb_prdata;
    apb_error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    apb_access(1'b1, addr, data, rdata);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_access(1'b0, addr, 32'd0, data);
  endtask

  // offer one load beat and wait until it is taken
  task automatic load_beat(input logic [255:0] data, input bit last);
    @(negedge clk);
    ld_valid = 1'b1;
    ld_data = data;
    ld_last = last;
    do @(posedge clk); while (ld_ready !== 1'b1);
    @(negedge clk);
    ld_valid = 1'b0;
    ld_last = 1'b0;
  endtask

  // load one activation vector of K words, data and scales
  task automatic load_vector(input int k);
    int beats = (k + 3) / 4;
    apb_write(ADDR_LD_DESC, {7'd0, 9'(beats), 8'd0, 8'd2});
    for (int b = 0; b < beats; b++) begin
      load_beat({4{64'h3838_3838_3838_3838}}, b == beats - 1);
    end
    apb_write(ADDR_LD_DESC, {7'd0, 9'd1, 8'd0, 8'd3});
    load_beat({32{8'd127}}, 1'b1);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    repeat (30) @(posedge clk);
    #(CLK_PERIOD * 0.4);
    presetn = 1'b1;
    trst_n = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
  endtask

  task automatic pulse_core_reset(input int cycles);
    #(CLK_PERIOD * 0.37);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(CLK_PERIOD * 0.21);
    rst_n = 1'b1;
  endtask

  task automatic job_registers(input int fmt, input int k, input int r, input int v);
    apb_write(ADDR_JOB_FMT, 32'(fmt));
    apb_write(ADDR_JOB_K, 32'(k));
    apb_write(ADDR_JOB_R, 32'(r));
    apb_write(ADDR_JOB_V, 32'(v));
  endtask

  task automatic wait_idle(input int limit, output bit idle);
    logic [31:0] status;
    idle = 1'b0;
    for (int poll = 0; poll < limit; poll++) begin
      apb_read(ADDR_STATUS, status);
      if (!status[0] && !status[2]) begin
        idle = 1'b1;
        return;
      end
      repeat (20) @(posedge clk);
    end
  endtask

  // JTAG, TMS and TDI on the falling edge
  task automatic jtag_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
  endtask

  task automatic jtag_move(input bit tms);
    bit tdo;
    jtag_step(tms, 1'b0, tdo);
  endtask

  task automatic jtag_reset();
    repeat (5) jtag_move(1'b1);
    jtag_move(1'b0);
  endtask

  task automatic jtag_ir(input logic [3:0] code);
    bit tdo;
    jtag_move(1'b1);
    jtag_move(1'b1);
    jtag_move(1'b0);
    jtag_move(1'b0);
    for (int index = 0; index < 4; index++) begin
      jtag_step(index == 3, code[index], tdo);
    end
    jtag_move(1'b1);
    jtag_move(1'b0);
  endtask

  // from Run-Test/Idle; the capture happens on the edge after the step into Capture-DR
  task automatic jtag_dr_from_capture(input int length, input logic [31:0] data, output logic [31:0] captured);
    bit tdo;
    jtag_move(1'b0);
    for (int index = 0; index < length; index++) begin
      jtag_step(index == length - 1, data[index], tdo);
      captured[index] = tdo;
    end
    jtag_move(1'b1);
    jtag_move(1'b0);
  endtask

  task automatic jtag_dr(input int length, input logic [31:0] data, output logic [31:0] captured);
    jtag_move(1'b1);
    jtag_move(1'b0);
    jtag_dr_from_capture(length, data, captured);
  endtask

  // Case 4: MBIST requested while a descriptor is armed, its beats offered later
  task automatic case_mbist_armed();
    logic [31:0] captured;
    bit done = 1'b0;
    apb_write(ADDR_LD_DESC, {7'd0, 9'd2, 8'd0, 8'd0});
    jtag_reset();
    jtag_ir(4'b0011);
    jtag_dr(MBIST_BITS, 32'd1, captured);
    repeat (3000) @(posedge clk);
    load_beat({4{64'h0202_0202_0202_0202}}, 1'b0);
    load_beat({4{64'h0303_0303_0303_0303}}, 1'b1);
    for (int poll = 0; poll < 100 && !done; poll++) begin
      repeat (1000) @(posedge clk);
      jtag_dr(MBIST_BITS, 32'd1, captured);
      done = captured[0];
    end
    if (!done) begin
      fail("MBIST with a descriptor armed: done never captured");
    end
  endtask

  // Case 4b: MBIST requested while a job waits for its second vector
  task automatic case_mbist_job();
    logic [31:0] captured;
    bit done = 1'b0;
    bit idle;
    job_registers(0, 8, 8, 2);
    load_vector(8);
    apb_write(ADDR_CTRL, 32'd1);
    jtag_dr(MBIST_BITS, 32'd0, captured);
    jtag_dr(MBIST_BITS, 32'd1, captured);
    repeat (200) @(posedge clk);
    load_vector(8);
    wait_idle(400, idle);
    if (!idle) begin
      fail("MBIST with a job waiting for a vector: the job never ended");
    end
    for (int poll = 0; poll < 100 && !done; poll++) begin
      repeat (1000) @(posedge clk);
      jtag_dr(MBIST_BITS, 32'd1, captured);
      done = captured[0];
    end
    if (!done) begin
      fail("MBIST with a job waiting for a vector: done never captured");
    end
  endtask

  // Case 5: a core reset after a failed run, captured at once
  task automatic case_done_after_reset(input real lead);
    logic [31:0] captured;
    logic [CLUSTER_SRAMS-1:0] flags;
    bit done = 1'b0;
    jtag_reset();
    jtag_ir(4'b0011);
    jtag_dr(MBIST_BITS, 32'd0, captured);
    jtag_dr(MBIST_BITS, 32'd1, captured);
    for (int poll = 0; poll < 100 && !done; poll++) begin
      repeat (1000) @(posedge clk);
      jtag_dr(MBIST_BITS, 32'd1, captured);
      done = captured[0];
    end
    flags = captured[MBIST_BITS-1:2];
    if (!done || flags != ({{(CLUSTER_SRAMS-1){1'b0}}, 1'b1} << RESULT0_FLAG)) begin
      fail($sformatf("MBIST with a stuck cell in result SRAM 0: done %b flags %07h, expected flag %0d alone",
                     done, flags, RESULT0_FLAG));
      return;
    end
    // from Run-Test/Idle to Select-DR, then the reset just ahead of the capture edge
    jtag_move(1'b1);
    @(negedge tck);
    jtag_tms = 1'b0;
    fork
      begin
        #(TCK_PERIOD / 2 - lead);
        rst_n = 1'b0;
        repeat (6) @(posedge clk);
        rst_n = 1'b1;
      end
    join_none
    @(posedge tck);
    jtag_dr_from_capture(MBIST_BITS, 32'd1, captured);
    if (captured[0] && captured[MBIST_BITS-1:2] != flags) begin
      fail($sformatf("capture %0.1f ns after rst_n fell: done 1 with flags %07h, the run gave %07h",
                     TCK_PERIOD / 2 - lead, captured[MBIST_BITS-1:2], flags));
    end
    repeat (100) @(posedge clk);
  endtask

  // Case 6: an APB reset two pclk cycles into a read
  task automatic case_apb_reset(input int width);
    logic [31:0] rdata;
    fork
      begin
        apb_cut = 1'b0;
        apb_read(ADDR_ID, rdata);
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #1.1;
        presetn = 1'b0;
        apb_cut = 1'b1;
        repeat (width) @(posedge pclk);
        #1.7;
        presetn = 1'b1;
      end
    join
    apb_cut = 1'b0;
    repeat (20) @(posedge pclk);
  endtask

  // apb_prdata is zero outside a response cycle
  bit prdata_check = 1'b0;
  int prdata_edges = 0;

  always @(posedge pclk) begin
    prdata_edges <= presetn ? prdata_edges : prdata_edges + 1;
    if ((prdata_check || (!presetn && prdata_edges >= 4)) && !(apb_psel && apb_penable && apb_pready === 1'b1)
        && apb_prdata !== 32'd0) begin
      fail($sformatf("apb_prdata 0x%08h outside a response cycle (presetn %b)", apb_prdata, presetn));
    end
  end

  initial begin
    bit idle;
    void'($value$plusargs("case=%s", only));
    $display("repair: LANES %0d, case %s", LANES, only == "" ? "all" : only);
    power_up();
    prdata_check = 1'b1;

    if (only == "" || only == "apb") begin
      $display("repair: APB resets in a read");
      for (int width = 2; width <= 12; width += 2) begin
        case_apb_reset(width);
      end
    end

    if (only == "" || only == "mbist") begin
      $display("repair: MBIST with a descriptor armed");
      case_mbist_armed();
      $display("repair: MBIST with a job waiting for a vector");
      case_mbist_job();
    end

    if (only == "" || only == "done") begin
      $display("repair: core reset after a failed run");
      dut.u_drain.g_buffer[0].u_sram.u_mem.stuck_mask = 64'd1 << 9;
      dut.u_drain.g_buffer[0].u_sram.u_mem.stuck_address = 8'd77;
      dut.u_drain.g_buffer[0].u_sram.u_mem.stuck_value = 1'b1;
      for (int step = 0; step < 8; step++) begin
        case_done_after_reset(1.0 + 2.0 * step);
      end
    end

    if (errors == 0) begin
      $display("repair: PASS");
    end else begin
      $display("repair: FAIL, %0d errors", errors);
      $fatal(1, "repair: FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("repair: FAIL, time-out");
    $fatal(1, "repair: FAIL");
  end

endmodule

// MBIST start and done across the whole cluster
module mbistwait_tb;

  import mxu_pkg::*;

  localparam real CLK_PERIOD = 1.111;
  localparam real PCLK_PERIOD = 10.0;
  localparam real TCK_PERIOD = 40.0;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_JOB_FMT = 12'h00C;
  localparam logic [11:0] REG_JOB_K = 12'h010;
  localparam logic [11:0] REG_JOB_R = 12'h014;
  localparam logic [11:0] REG_JOB_V = 12'h018;
  localparam logic [11:0] REG_LD_DESC = 12'h020;
  localparam logic [3:0] IR_MBIST = 4'b0011;
  // MBIST register: done, running, then one fail flag per SRAM; result SRAM 0 has the flag after the top activation buffers
  localparam int MBIST_BITS = CLUSTER_SRAMS + 2;
  localparam int FAULT_FLAG = 4 * TILE_SRAMS + 2;
  // First clk cycle, counted from the falling tck edge in Update-DR, in which
  // START and LD_DESC are refused with the cluster idle: two synchronizer
  // edges, the edge that takes the request, then eight idle cycles.
  localparam int HOLD_CYCLES = 2 + 1 + 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  logic         jtag_tdo;
  logic [15:0]  scan_out;

  int           errors = 0;
  longint       cycle = 0;
  int           beats_taken = 0;
  int           last_beats = 0;
  int           beats_while_running = 0;

  real          tck_stretch = 0.0;
  realtime      clk_rise_time = 0.0;
  realtime      clk_period = CLK_PERIOD;
  realtime      pclk_rise_time = 0.0;
  longint       update_fall_cycle = 0;
  longint       start_command_cycle = 0;
  bit           start_command_seen = 1'b0;

  mxu_cluster u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ld_valid   (ld_valid),
    .ld_ready   (ld_ready),
    .ld_data    (ld_data),
    .ld_last    (ld_last),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last),
    .pt_in_valid(1'b0),
    .pt_in_data ('0),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .tck        (tck),
    .trst_n     (trst_n),
    .jtag_tms   (jtag_tms),
    .jtag_tdi   (jtag_tdi),
    .jtag_tdo   (jtag_tdo),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  // Hold tck low for tck_stretch more, once, to move the TAP against clk and
  // pclk. IEEE 1149.1 lets tck stop low in any state.
  always begin
    #(TCK_PERIOD / 2) tck = 1'b1;
    #(TCK_PERIOD / 2) tck = 1'b0;
    if (tck_stretch > 0.0) begin
      #(tck_stretch);
      tck_stretch = 0.0;
    end
  end

  // track the clock edges for placing the update edge
  always @(posedge clk) begin
    if (clk_rise_time > 0.0) begin
      clk_period = $realtime - clk_rise_time;
    end
    clk_rise_time = $realtime;
  end

  always @(posedge pclk) begin
    pclk_rise_time = $realtime;
  end

  // note the cycle in which the core performs a START
  always @(posedge clk) begin
    if (u_dut.u_regs.u_bridge.command_valid && u_dut.u_regs.u_bridge.command_write &&
        u_dut.u_regs.u_bridge.command_addr == REG_CTRL && u_dut.u_regs.u_bridge.command_wdata[0]) begin
      start_command_cycle = cycle;
      start_command_seen = 1'b1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ld_valid && ld_ready) begin
      beats_taken <= beats_taken + 1;
      if (u_dut.mbist_running) begin
        beats_while_running <= beats_while_running + 1;
      end
    end
    if (res_valid && res_ready && res_last) begin
      last_beats <= last_beats + 1;
    end
  end

  `include "jtag_tasks.svh"

  task automatic fail(input string text);
    $display("ERROR %s", text);
    errors++;
  endtask

  // APB write, returning pslverr
  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output bit error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input string what);
    bit error;
    apb_write(addr, data, error);
    if (error) begin
      fail($sformatf("%s refused", what));
    end
  endtask

  // retry a write that MBIST may refuse for a while
  task automatic write_retry(input logic [11:0] addr, input logic [31:0] data, input string what);
    bit error;
    int tries = 0;
    do begin
      apb_write(addr, data, error);
      tries++;
    end while (error && tries < 40);
    if (error) begin
      fail($sformatf("%s refused on all %0d tries", what, tries));
    end else begin
      $display("mbistwait: %s taken on try %0d", what, tries);
    end
  endtask

  // offer beats until the count has passed, or give up after the timeout
  task automatic send_beats(input int count, input int timeout_cycles, input string what);
    int start = beats_taken;
    longint limit = cycle + timeout_cycles;
    @(negedge clk);
    ld_valid = 1'b1;
    ld_data = '0;
    while (beats_taken - start < count && cycle < limit) begin
      ld_last = (beats_taken - start == count - 1);
      @(negedge clk);
    end
    ld_valid = 1'b0;
    ld_last = 1'b0;
    if (beats_taken - start < count) begin
      fail($sformatf("%s: %0d of %0d beats taken in %0d cycles", what, beats_taken - start, count, timeout_cycles));
    end
  endtask

  // one FP8 vector of K = 8: two data beats and one scale beat
  task automatic load_vector(input string what);
    write_retry(REG_LD_DESC, 32'h0001_0002, {what, " data LD_DESC"});
    send_beats(2, 2000, {what, " data"});
    write_retry(REG_LD_DESC, 32'h0000_0003, {what, " scale LD_DESC"});
    send_beats(1, 2000, {what, " scales"});
  endtask

  task automatic set_job(input int vectors);
    write_expect(REG_JOB_FMT, 32'd0, "JOB_FMT");
    write_expect(REG_JOB_K, 32'd8, "JOB_K");
    write_expect(REG_JOB_R, 32'd8, "JOB_R");
    write_expect(REG_JOB_V, vectors, "JOB_V");
  endtask

  task automatic mbist_dr(input logic start, output logic [MBIST_BITS-1:0] captured);
    logic [63:0] value;
    shift_dr(MBIST_BITS, {63'd0, start}, value);
    captured = value[MBIST_BITS-1:0];
  endtask

  // raise the start bit from 0
  task automatic mbist_request();
    logic [MBIST_BITS-1:0] captured;
    mbist_dr(1'b0, captured);
    mbist_dr(1'b1, captured);
  endtask

  // poll with start 0 until done, within the cycle budget
  task automatic mbist_wait_done(input int budget, input logic [CLUSTER_SRAMS-1:0] flags, input string what);
    logic [MBIST_BITS-1:0] captured;
    longint limit = cycle + budget;
    do begin
      mbist_dr(1'b0, captured);
    end while (captured[0] !== 1'b1 && cycle < limit);
    if (captured[0] !== 1'b1) begin
      fail($sformatf("%s: done not captured in %0d cycles (running %b, ld_ready %b)", what, budget, captured[1], ld_ready));
    end else if (captured[MBIST_BITS-1:2] !== flags) begin
      fail($sformatf("%s: fail flags 0x%07h, expected 0x%07h", what, captured[MBIST_BITS-1:2], flags));
    end else begin
      $display("mbistwait: %s: done captured at cycle %0d", what, cycle);
    end
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  task automatic power_up();
    logic [3:0] ir_captured;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    trst_n = 1'b1;
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    reset_by_tms();
    shift_ir(IR_MBIST, ir_captured);
  endtask

  // A: a weight descriptor armed, beats offered long after the request
  task automatic case_armed_descriptor();
    $display("mbistwait: case A, weight descriptor armed before the request");
    write_expect(REG_LD_DESC, 32'h0001_0000, "weight LD_DESC");
    mbist_request();
    repeat (3000) @(posedge clk);
    send_beats(2, 4000, "case A weights");
    mbist_wait_done(60000, {CLUSTER_SRAMS{1'b0}}, "case A");
    if (beats_while_running != 0) begin
      fail($sformatf("case A: %0d beats taken while MBIST ran", beats_while_running));
    end
  endtask

  // B: a job waiting for its second vector when the request comes
  task automatic case_waiting_job();
    int last_before = last_beats;
    $display("mbistwait: case B, job of two vectors with one loaded");
    load_vector("case B vector 1");
    set_job(2);
    write_expect(REG_CTRL, 32'd1, "START");
    mbist_request();
    repeat (500) @(posedge clk);
    load_vector("case B vector 2");
    mbist_wait_done(60000, {CLUSTER_SRAMS{1'b0}}, "case B");
    if (last_beats != last_before + 1) begin
      fail($sformatf("case B: %0d job ends on the result stream, expected 1", last_beats - last_before));
    end
  endtask

  // C: an activation descriptor armed behind two buffered vectors, no job
  task automatic case_full_buffers();
    int last_before = last_beats;
    $display("mbistwait: case C, activation descriptor armed behind two vectors");
    load_vector("case C vector 1");
    load_vector("case C vector 2");
    write_expect(REG_LD_DESC, 32'h0001_0002, "case C vector 3 data LD_DESC");
    mbist_request();
    repeat (500) @(posedge clk);
    set_job(3);
    write_retry(REG_CTRL, 32'd1, "case C START");
    send_beats(2, 4000, "case C vector 3 data");
    write_retry(REG_LD_DESC, 32'h0000_0003, "case C vector 3 scale LD_DESC");
    send_beats(1, 4000, "case C vector 3 scales");
    mbist_wait_done(60000, {CLUSTER_SRAMS{1'b0}}, "case C");
    if (last_beats != last_before + 1) begin
      fail($sformatf("case C: %0d job ends on the result stream, expected 1", last_beats - last_before));
    end
  endtask

  // find the rising clk edge that starts the cycle holding a time
  function automatic realtime clk_cycle_start(input realtime at);
    return clk_rise_time + $floor((at - clk_rise_time) / clk_period) * clk_period;
  endfunction

  // predict the falling edge in Update-DR of a start-bit scan begun on this rising tck edge
  function automatic realtime update_fall_earliest();
    return $realtime + TCK_PERIOD / 2 + TCK_PERIOD * (MBIST_BITS + 4);
  endfunction

  // Shift the start bit as 1, with tck held low before the scan so that the
  // falling edge in Update-DR comes at fall_at. Begin on a rising tck edge.
  task automatic scan_start_bit(input realtime fall_at);
    logic unused;
    realtime fall_time;
    if (fall_at < update_fall_earliest()) begin
      fail($sformatf("update edge planned at %0.3f ns, before the scan can reach it", fall_at));
    end
    tck_stretch = fall_at - update_fall_earliest();
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < MBIST_BITS; index++) begin
      step(index == MBIST_BITS - 1, index == 0, unused);
    end
    move(1'b1);
    @(negedge tck);
    update_fall_cycle = cycle;
    fall_time = $realtime;
    jtag_tms = 1'b0;
    if (fall_time - fall_at > 0.002 || fall_at - fall_time > 0.002) begin
      fail($sformatf("update edge at %0.3f ns, planned at %0.3f ns", fall_time, fall_at));
    end
    @(posedge tck);
  endtask

  // write over APB with the setup phase ending on the pclk rising edge at setup_end
  task automatic apb_write_at(input realtime setup_end, input logic [11:0] addr, input logic [31:0] data,
                              output bit error, output longint setup_cycle);
    #(setup_end - PCLK_PERIOD / 2 - $realtime);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = addr;
    apb_pwdata = data;
    @(posedge pclk);
    setup_cycle = cycle;
    if ($realtime - setup_end > 0.002 || setup_end - $realtime > 0.002) begin
      fail($sformatf("setup phase ended at %0.3f ns, planned at %0.3f ns", $realtime, setup_end));
    end
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // count clk cycles from the falling tck edge in Update-DR to the first refusing cycle
  task automatic measure_hold(input real phase);
    logic [MBIST_BITS-1:0] captured;
    realtime fall_at;
    longint hold;
    mbist_dr(1'b0, captured);
    @(posedge tck);
    fall_at = clk_cycle_start(update_fall_earliest()) + (1.0 + phase) * clk_period;
    fork
      begin
        scan_start_bit(fall_at);
      end
      begin
        wait (u_dut.mbist_busy === 1'b1);
        @(negedge clk);
        hold = cycle - update_fall_cycle;
      end
    join
    $display("mbistwait: refusals hold from clk cycle %0d after the falling tck edge in Update-DR (edge %0.2f into a clk cycle)",
             hold, phase);
    if (hold != HOLD_CYCLES) begin
      fail($sformatf("refusals hold from clk cycle %0d after the falling tck edge in Update-DR, expected %0d",
                     hold, HOLD_CYCLES));
    end
    mbist_wait_done(60000, {CLUSTER_SRAMS{1'b0}}, "idle start");
  endtask

  // load every lane's weights and scales, buffer one vector and set the job
  task automatic prepare_idle_job();
    for (int tile = 0; tile < 4; tile++) begin
      // A weight beat carries one word for each of four lanes, so a fifth lane takes a descriptor of its own.
      for (int lane = 0; lane < LANES; lane += 4) begin
        write_expect(REG_LD_DESC, 32'h003F_0000 | (tile << 2) | (lane << 4), "weight LD_DESC");
        send_beats(64, 2000, "weights");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        write_expect(REG_LD_DESC, 32'h0000_0001 | (tile << 2) | (lane << 4), "weight scale LD_DESC");
        send_beats(1, 2000, "weight scales");
      end
    end
    write_expect(REG_LD_DESC, 32'h0001_0002, "vector data LD_DESC");
    send_beats(2, 2000, "vector data");
    write_expect(REG_LD_DESC, 32'h0000_0003, "vector scale LD_DESC");
    send_beats(1, 2000, "vector scales");
    set_job(1);
  endtask

  // Write START at every clk cycle around the update of the start bit. Trial n
  // ends the APB setup phase in the nth clk cycle after the one holding the
  // falling tck edge in Update-DR, so n = 0 shares that edge's cycle.
  task automatic case_update_edge();
    int first_refused = 1000;
    int last_accepted = -1000;
    int earliest_refused_cycle = 1000;
    int latest_accepted_cycle = -1000;
    $display("mbistwait: update edge sweep, START with its setup phase n clk cycles after the falling tck edge in Update-DR");
    core_reset(24);
    prepare_idle_job();
    for (int n = -4; n <= 22; n++) begin
      realtime setup_end;
      realtime fall_at;
      longint setup_cycle;
      int core_cycle;
      bit refused;

      // place the falling edge mid-way through its clk cycle
      @(posedge tck);
      setup_end = pclk_rise_time;
      do begin
        setup_end += PCLK_PERIOD;
        fall_at = clk_cycle_start(setup_end) - n * clk_period + clk_period / 2;
      end while (fall_at < update_fall_earliest());

      start_command_seen = 1'b0;
      fork
        begin
          scan_start_bit(fall_at);
        end
        begin
          apb_write_at(setup_end, REG_CTRL, 32'd1, refused, setup_cycle);
        end
      join

      core_cycle = start_command_cycle - update_fall_cycle;
      $display("mbistwait: n = %3d: START performed in clk cycle %3d after the update edge, %s",
               n, core_cycle, refused ? "refused" : "accepted");
      if (setup_cycle - update_fall_cycle != n) begin
        fail($sformatf("n = %0d: setup phase ended in clk cycle %0d", n, setup_cycle - update_fall_cycle));
      end
      if (!start_command_seen) begin
        fail($sformatf("n = %0d: the core performed no START", n));
      end
      if (refused && n < first_refused) begin
        first_refused = n;
      end
      if (!refused && n > last_accepted) begin
        last_accepted = n;
      end
      if (refused && core_cycle < earliest_refused_cycle) begin
        earliest_refused_cycle = core_cycle;
      end
      if (!refused && core_cycle > latest_accepted_cycle) begin
        latest_accepted_cycle = core_cycle;
      end
      if (n >= 1 && !refused) begin
        fail($sformatf("n = %0d: START accepted in clk cycle %0d after the update edge", n, core_cycle));
      end
      if (refused != (core_cycle >= HOLD_CYCLES)) begin
        fail($sformatf("n = %0d: START %s in clk cycle %0d, refusals begin in cycle %0d", n,
                       refused ? "refused" : "accepted", core_cycle, HOLD_CYCLES));
      end

      mbist_wait_done(60000, {CLUSTER_SRAMS{1'b0}}, $sformatf("n = %0d", n));
      core_reset(24);
      prepare_idle_job();
    end
    $display("mbistwait: update edge sweep: first n refused %0d, last n accepted %0d", first_refused, last_accepted);
    $display("mbistwait: update edge sweep: earliest refused START in clk cycle %0d, latest accepted in clk cycle %0d",
             earliest_refused_cycle, latest_accepted_cycle);
  endtask

  // Fault 5: a core reset placed at every phase before a capture of a failed run
  task automatic case_reset_capture();
    logic [MBIST_BITS-1:0] captured;
    int with_done = 0;
    int without_done = 0;
    $display("mbistwait: reset sweep, stuck cell behind flag %0d", FAULT_FLAG);
    for (int step_index = 0; step_index < 48; step_index++) begin
      real lead_ns;
      lead_ns = 2.0 + step_index * 2.13;
      mbist_request();
      mbist_wait_done(60000, {{(CLUSTER_SRAMS-1){1'b0}}, 1'b1} << FAULT_FLAG, $sformatf("failed run %0d", step_index));
      // From Run-Test/Idle the capture edge is the third rising edge.
      @(posedge tck);
      fork
        begin
          #(120.0 - lead_ns);
          rst_n = 1'b0;
          #(24 * CLK_PERIOD);
          rst_n = 1'b1;
        end
        begin
          mbist_dr(1'b0, captured);
        end
      join
      if (captured[0] === 1'b1) begin
        with_done++;
        if (captured[MBIST_BITS-1:2] !== ({{(CLUSTER_SRAMS-1){1'b0}}, 1'b1} << FAULT_FLAG)) begin
          fail($sformatf("reset %0.2f ns before the capture: done 1 with fail flags 0x%07h", lead_ns, captured[MBIST_BITS-1:2]));
        end
      end else begin
        without_done++;
      end
      repeat (40) @(posedge clk);
    end
    $display("mbistwait: reset sweep: %0d captures with done, %0d without", with_done, without_done);
    if (with_done == 0 || without_done == 0) begin
      fail("reset sweep did not reach both sides of the change");
    end
  endtask

  initial begin
    string only;
    if (!$value$plusargs("case=%s", only)) begin
      only = "all";
    end
    power_up();
    $display("mbistwait: LANES = %0d", LANES);
    fork
      begin
        if (only == "all" || only == "wait") begin
          case_armed_descriptor();
          core_reset(24);
          case_waiting_job();
          core_reset(24);
          case_full_buffers();
          core_reset(24);
          measure_hold(0.1);
          measure_hold(0.5);
          measure_hold(0.9);
        end
        if (only == "all" || only == "reset") begin
          case_reset_capture();
        end
        if (only == "all" || only == "edge") begin
          case_update_edge();
        end
      end
      begin
        #3ms;
        fail("time-out at 3 ms");
      end
    join_any
    if (errors == 0) begin
      $display("mbistwait: PASS");
    end else begin
      $display("mbistwait: FAIL, %0d errors", errors);
      $fatal(1, "mbistwait failed");
    end
    $finish;
  end

  // plant the stuck cell for the reset sweep
  initial begin
    if ($test$plusargs("stuck")) begin
      u_dut.u_drain.g_buffer[0].u_sram.u_mem.stuck_mask = 64'd1 << 9;
      u_dut.u_drain.g_buffer[0].u_sram.u_mem.stuck_address = 8'd77;
      u_dut.u_drain.g_buffer[0].u_sram.u_mem.stuck_value = 1'b1;
    end
  end

endmodule

// Register file, bridge and reset testbench
module regs_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_JOB_FMT = 12'h00C;
  localparam logic [11:0] ADDR_JOB_K = 12'h010;
  localparam logic [11:0] ADDR_JOB_R = 12'h014;
  localparam logic [11:0] ADDR_JOB_V = 12'h018;
  localparam logic [11:0] ADDR_LD_DESC = 12'h020;
  localparam logic [11:0] ADDR_RES_COUNT = 12'h024;

  localparam int APB_TIMEOUT = 3000;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        scan_mode = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        reset_pending;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic [3:0]  tile_rst_n;
  logic        bridge_busy;

  logic [2:0]  cfg_fmt;
  logic [8:0]  cfg_k;
  logic [8:0]  cfg_r;
  logic [15:0] cfg_v;
  logic [6:0]  cfg_entries;
  logic        job_start;
  logic        desc_write;
  logic [1:0]  desc_target;
  logic [1:0]  desc_tile;
  logic [2:0]  desc_lane;
  logic [7:0]  desc_addr;
  logic [8:0]  desc_beats;

  logic        job_busy = 1'b0;
  logic        job_done = 1'b0;
  logic        job_needs_vectors = 1'b0;
  logic        ld_armed = 1'b0;
  logic        ld_error = 1'b0;
  logic [1:0]  vectors_buffered = 2'd0;
  logic [31:0] res_count = 32'h0000_0000;
  logic        mbist_busy = 1'b0;

  int          errors = 0;
  int          performed = 0;
  int          starts = 0;
  int          descs = 0;
  realtime     perform_time = 0;
  realtime     reset_fall_time = 0;
  realtime     reset_rise_time = 0;

  mxu_rst u_rst (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .bridge_busy  (bridge_busy),
    .reset_pending(reset_pending),
    .core_rst_n   (core_rst_n),
    .apb_rst_n    (apb_rst_n),
    .tile_rst_n   (tile_rst_n)
  );

  mxu_regs u_regs (
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .reset_pending    (reset_pending),
    .bridge_busy      (bridge_busy),
    .scan_mode        (scan_mode),
    .cfg_fmt          (cfg_fmt),
    .cfg_k            (cfg_k),
    .cfg_r            (cfg_r),
    .cfg_v            (cfg_v),
    .cfg_entries      (cfg_entries),
    .job_start        (job_start),
    .desc_write       (desc_write),
    .desc_target      (desc_target),
    .desc_tile        (desc_tile),
    .desc_lane        (desc_lane),
    .desc_addr        (desc_addr),
    .desc_beats       (desc_beats),
    .job_busy         (job_busy),
    .job_done         (job_done),
    .job_needs_vectors(job_needs_vectors),
    .ld_armed         (ld_armed),
    .ld_error         (ld_error),
    .vectors_buffered (vectors_buffered),
    .res_count        (res_count),
    .mbist_busy       (mbist_busy)
  );

  // clocks, asynchronous to each other
  always #0.5555 clk = !clk;

  initial begin
    #2.3;
    forever #5 pclk = !pclk;
  end

  // count what the core side performs
  logic command_seen;
  logic start_seen;
  logic busy_seen;
  logic core_seen;
  logic [3:0] core_history;

  always @(posedge clk) begin
    if (u_regs.u_bridge.command_valid === 1'b1) begin
      performed++;
      perform_time = $realtime;
    end
    if (job_start === 1'b1) begin
      starts++;
      if (start_seen) begin
        $display("ERROR job_start longer than one cycle at %0t", $realtime);
        errors++;
      end
    end
    if (desc_write === 1'b1) begin
      descs++;
    end
    start_seen <= job_start;
    busy_seen <= bridge_busy;
    core_seen <= core_rst_n;
    core_history <= {core_history[2:0], core_rst_n};
  end

  // check the core reset against the bridge and the tile pipeline
  always @(negedge clk) begin
    if (core_seen === 1'b1 && core_rst_n === 1'b0 && busy_seen !== 1'b0) begin
      $display("ERROR core reset asserted while the bridge was busy at %0t", $realtime);
      errors++;
    end
    if (core_history[1] !== 1'bx && tile_rst_n !== {4{core_history[1]}}) begin
      $display("ERROR tile reset %b is not the core reset of two cycles ago (%b) at %0t", tile_rst_n, core_history[1], $realtime);
      errors++;
    end
  end

  realtime request_time = 0;

  always @(posedge u_regs.u_bridge.request) request_time = $realtime;
  always @(negedge core_rst_n) reset_fall_time = $realtime;
  always @(posedge core_rst_n) reset_rise_time = $realtime;

  // check pready is a single cycle inside an access phase
  logic pready_seen = 1'b0;

  always @(posedge pclk) begin
    if (apb_pready === 1'b1 && presetn && apb_rst_n && !(apb_psel && apb_penable)) begin
      $display("ERROR pready outside an access phase at %0t", $realtime);
      errors++;
    end
    if (apb_pready === 1'b1 && pready_seen) begin
      $display("ERROR pready held for two cycles at %0t", $realtime);
      errors++;
    end
    pready_seen <= apb_pready === 1'b1;
  end

  // APB master; it drops an access when presetn asserts
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output logic completed);
    completed = 1'b0;
    rdata = 'x;
    error = 1'bx;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < APB_TIMEOUT; cycle++) begin
      @(posedge pclk);
      if (!presetn) begin
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        completed = 1'b1;
        break;
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input logic expect_error);
    logic [31:0] rdata;
    logic error;
    logic completed;
    apb_access(1'b1, addr, wdata, rdata, error, completed);
    if (!completed) begin
      $display("ERROR write %h: no pready", addr);
      errors++;
    end else if (error !== expect_error) begin
      $display("ERROR write %h = %h: pslverr %b, expected %b", addr, wdata, error, expect_error);
      errors++;
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, input logic [31:0] expect_data, input logic expect_error);
    logic [31:0] rdata;
    logic error;
    logic completed;
    apb_access(1'b0, addr, 32'd0, rdata, error, completed);
    if (!completed) begin
      $display("ERROR read %h: no pready", addr);
      errors++;
    end else if (error !== expect_error || rdata !== expect_data) begin
      $display("ERROR read %h: %h pslverr %b, expected %h pslverr %b", addr, rdata, error, expect_data, expect_error);
      errors++;
    end
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic int entries_for(input int fmt, input int k);
    case (fmt)
      2, 3:    return (10 * k + 31) / 32;
      4, 6:    return (k + 1) / 2;
      default: return (k + 3) / 4;
    endcase
  endfunction

  // set up a job that START accepts
  task automatic set_job(input int fmt, input int k, input int r, input int v);
    apb_write(ADDR_JOB_FMT, 32'(fmt), 1'b0);
    apb_write(ADDR_JOB_K, 32'(k), 1'b0);
    apb_write(ADDR_JOB_R, 32'(r), 1'b0);
    apb_write(ADDR_JOB_V, 32'(v), 1'b0);
  endtask

  task automatic check_count(input string what, input int got, input int expected);
    if (got != expected) begin
      $display("ERROR %s: %0d, expected %0d", what, got, expected);
      errors++;
    end
  endtask

  // power-up, with an access in the first pclk cycle after presetn ends
  task automatic test_power_up();
    logic [31:0] rdata;
    logic error;
    logic completed;
    $display("regs: power-up, ID read issued in the first cycle after presetn");
    rst_n = 1'b0;
    presetn = 1'b0;
    #100;
    rst_n = 1'b1;
    #37;
    @(posedge pclk);
    presetn = 1'b1;
    apb_access(1'b0, ADDR_ID, 32'd0, rdata, error, completed);
    if (!completed || error !== 1'b0 || rdata !== 32'h4D58_0001) begin
      $display("ERROR first access after presetn: %b %b %h", completed, error, rdata);
      errors++;
    end
    check_count("commands after power-up", performed, 1);
    wait_clk(4);
    if ($isunknown({reset_pending, core_rst_n, apb_rst_n, tile_rst_n, bridge_busy, apb_pready, apb_pslverr, apb_prdata,
                    cfg_fmt, cfg_k, cfg_r, cfg_v, cfg_entries, job_start, desc_write,
                    desc_target, desc_tile, desc_lane, desc_addr, desc_beats})) begin
      $display("ERROR an output is unknown after power-up");
      errors++;
    end
  endtask

  task automatic test_reset_values();
    $display("regs: reset values, reads, masks and unknown addresses");
    res_count = 32'hCAFE_0123;
    apb_read(ADDR_ID, 32'h4D58_0001, 1'b0);
    apb_read(ADDR_CTRL, 32'd0, 1'b0);
    apb_read(ADDR_STATUS, 32'd0, 1'b0);
    apb_read(ADDR_JOB_FMT, 32'd0, 1'b0);
    apb_read(ADDR_JOB_K, 32'd0, 1'b0);
    apb_read(ADDR_JOB_R, 32'd0, 1'b0);
    apb_read(ADDR_JOB_V, 32'd0, 1'b0);
    apb_read(ADDR_LD_DESC, 32'd0, 1'b0);
    apb_read(ADDR_RES_COUNT, 32'hCAFE_0123, 1'b0);

    apb_write(ADDR_JOB_K, 32'hFFFF_FFFF, 1'b0);
    apb_read(ADDR_JOB_K, 32'h0000_01FF, 1'b0);
    apb_write(ADDR_JOB_R, 32'hFFFF_FE05, 1'b0);
    apb_read(ADDR_JOB_R, 32'h0000_0005, 1'b0);
    apb_write(ADDR_JOB_V, 32'hABCD_1234, 1'b0);
    apb_read(ADDR_JOB_V, 32'h0000_1234, 1'b0);
    apb_write(ADDR_JOB_FMT, 32'hFFFF_FFF6, 1'b0);
    apb_read(ADDR_JOB_FMT, 32'h0000_0006, 1'b0);
    apb_write(ADDR_LD_DESC, 32'hFFFF_FFFF, 1'b0);
    apb_read(ADDR_LD_DESC, 32'h01FF_FF7F, 1'b0);

    // unknown, unaligned and read-only addresses
    apb_read(12'h01C, 32'd0, 1'b1);
    apb_read(12'h028, 32'd0, 1'b1);
    apb_read(12'hFFC, 32'd0, 1'b1);
    apb_read(12'h011, 32'd0, 1'b1);
    apb_write(12'h012, 32'h0000_0003, 1'b1);
    apb_read(ADDR_JOB_K, 32'h0000_01FF, 1'b0);
    apb_write(12'h01C, 32'h0000_0001, 1'b1);
    apb_write(ADDR_ID, 32'h0000_0000, 1'b0);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0);
    apb_write(ADDR_RES_COUNT, 32'h0000_0000, 1'b0);
    apb_read(ADDR_ID, 32'h4D58_0001, 1'b0);
    apb_read(ADDR_STATUS, 32'd0, 1'b0);

    // reserved format code
    apb_write(ADDR_JOB_FMT, 32'h0000_0007, 1'b1);
    apb_read(ADDR_JOB_FMT, 32'h0000_0006, 1'b0);
  endtask

  task automatic test_entries();
    int k_values [] = '{1, 2, 3, 4, 5, 16, 31, 32, 33, 63, 100, 127, 128, 200, 255, 256};
    $display("regs: scale entries per row for every format");
    for (int fmt = 0; fmt < 7; fmt++) begin
      apb_write(ADDR_JOB_FMT, 32'(fmt), 1'b0);
      foreach (k_values[index]) begin
        int expected;
        expected = entries_for(fmt, k_values[index]);
        apb_write(ADDR_JOB_K, 32'(k_values[index]), 1'b0);
        wait_clk(4);
        if (expected < 128 && cfg_entries != 7'(expected)) begin
          $display("ERROR format %0d K %0d: entries %0d, expected %0d", fmt, k_values[index], cfg_entries, expected);
          errors++;
        end
        if (cfg_k != 9'(k_values[index]) || cfg_fmt != 3'(fmt)) begin
          $display("ERROR format %0d K %0d: outputs %0d %0d", fmt, k_values[index], cfg_fmt, cfg_k);
          errors++;
        end
      end
    end
  endtask

  // START bounds: R x K <= 256, R x E <= 64, K, R and V not zero
  task automatic try_start(input int fmt, input int k, input int r, input int v, input logic accepted);
    int earlier;
    earlier = starts;
    set_job(fmt, k, r, v);
    apb_write(ADDR_CTRL, 32'h0000_0001, !accepted);
    wait_clk(4);
    check_count($sformatf("START pulses for format %0d K %0d R %0d V %0d", fmt, k, r, v), starts - earlier, accepted ? 1 : 0);
    apb_read(ADDR_STATUS, accepted ? 32'h0000_0000 : 32'h0000_0010, 1'b0);
    apb_write(ADDR_CTRL, 32'h0000_0002, 1'b0);
    apb_read(ADDR_STATUS, 32'h0000_0000, 1'b0);
  endtask

  task automatic test_start_bounds();
    $display("regs: START bounds and cfg_error");
    try_start(0, 0, 1, 1, 1'b0);
    try_start(0, 4, 0, 1, 1'b0);
    try_start(0, 4, 1, 0, 1'b0);
    try_start(0, 256, 1, 1, 1'b1);
    try_start(0, 257, 1, 1, 1'b0);
    try_start(0, 129, 2, 1, 1'b0);
    try_start(0, 128, 2, 1, 1'b1);
    try_start(0, 4, 64, 65535, 1'b1);
    try_start(0, 4, 65, 1, 1'b0);
    try_start(5, 32, 8, 3, 1'b1);
    try_start(5, 32, 9, 3, 1'b0);
    try_start(2, 4, 32, 1, 1'b1);
    try_start(3, 4, 33, 1, 1'b0);
    try_start(2, 32, 6, 1, 1'b1);
    try_start(2, 32, 7, 1, 1'b0);
    try_start(4, 4, 32, 1, 1'b1);
    try_start(6, 4, 33, 1, 1'b0);
    try_start(4, 32, 4, 1, 1'b1);
    try_start(6, 32, 5, 1, 1'b0);
    try_start(4, 128, 1, 1, 1'b1);
    try_start(4, 130, 1, 1, 1'b0);
    try_start(6, 1, 256, 1, 1'b0);
    try_start(0, 1, 256, 1, 1'b0);
    try_start(0, 1, 64, 1, 1'b1);
  endtask

  task automatic test_busy();
    int earlier;
    $display("regs: refusals while a job or MBIST runs, done and status bits");
    set_job(0, 8, 4, 2);
    earlier = starts;
    apb_write(ADDR_CTRL, 32'h0000_0001, 1'b0);
    wait_clk(4);
    check_count("START pulses", starts - earlier, 1);
    job_busy = 1'b1;
    job_needs_vectors = 1'b1;
    apb_read(ADDR_STATUS, 32'h0000_0001, 1'b0);

    // job fields and START while busy
    apb_write(ADDR_JOB_K, 32'd9, 1'b1);
    apb_write(ADDR_JOB_FMT, 32'd1, 1'b1);
    apb_write(ADDR_JOB_R, 32'd1, 1'b1);
    apb_write(ADDR_JOB_V, 32'd1, 1'b1);
    apb_write(ADDR_CTRL, 32'h0000_0001, 1'b1);
    apb_read(ADDR_JOB_K, 32'd8, 1'b0);
    apb_read(ADDR_JOB_FMT, 32'd0, 1'b0);
    apb_read(ADDR_STATUS, 32'h0000_0001, 1'b0);
    wait_clk(4);
    check_count("START pulses while busy", starts - earlier, 1);

    // weight descriptors wait for the job's vectors
    earlier = descs;
    apb_write(ADDR_LD_DESC, 32'h0003_1201, 1'b1);
    apb_write(ADDR_LD_DESC, 32'h0003_1200, 1'b1);
    apb_write(ADDR_LD_DESC, 32'h0003_1202, 1'b0);
    wait_clk(2);
    check_count("LD_DESC pulses", descs - earlier, 1);
    if (desc_target != 2'd2 || desc_tile != 2'd0 || desc_lane != 3'd0 || desc_addr != 8'h12 || desc_beats != 9'd3) begin
      $display("ERROR descriptor outputs %0d %0d %0d %h %0d", desc_target, desc_tile, desc_lane, desc_addr, desc_beats);
      errors++;
    end
    apb_write(ADDR_LD_DESC, 32'h0102_345F, 1'b0);
    wait_clk(2);
    if (desc_target != 2'd3 || desc_tile != 2'd3 || desc_lane != 3'd5 || desc_addr != 8'h34 || desc_beats != 9'h102) begin
      $display("ERROR descriptor outputs %0d %0d %0d %h %0d", desc_target, desc_tile, desc_lane, desc_addr, desc_beats);
      errors++;
    end
    ld_armed = 1'b1;
    apb_write(ADDR_LD_DESC, 32'h0000_0002, 1'b1);
    apb_read(ADDR_LD_DESC, 32'h0102_345F, 1'b0);
    apb_read(ADDR_STATUS, 32'h0000_0005, 1'b0);
    job_needs_vectors = 1'b0;
    ld_armed = 1'b0;
    apb_write(ADDR_LD_DESC, 32'h00FF_AA71, 1'b0);
    wait_clk(2);
    check_count("LD_DESC pulses", descs - earlier, 3);
    if (desc_target != 2'd1 || desc_tile != 2'd0 || desc_lane != 3'd7 || desc_addr != 8'hAA || desc_beats != 9'hFF) begin
      $display("ERROR descriptor outputs %0d %0d %0d %h %0d", desc_target, desc_tile, desc_lane, desc_addr, desc_beats);
      errors++;
    end

    // end the job
    @(posedge clk);
    #0.1;
    job_done = 1'b1;
    job_busy = 1'b0;
    @(posedge clk);
    #0.1;
    job_done = 1'b0;
    vectors_buffered = 2'd2;
    apb_read(ADDR_STATUS, 32'h0000_0202, 1'b0);
    vectors_buffered = 2'd1;

    // MBIST holds START and loads off
    mbist_busy = 1'b1;
    earlier = starts;
    apb_write(ADDR_CTRL, 32'h0000_0001, 1'b1);
    apb_write(ADDR_LD_DESC, 32'h0000_0002, 1'b1);
    apb_write(ADDR_JOB_K, 32'd12, 1'b0);
    apb_read(ADDR_STATUS, 32'h0000_0102, 1'b0);
    mbist_busy = 1'b0;
    apb_write(ADDR_CTRL, 32'h0000_0001, 1'b0);
    wait_clk(4);
    check_count("START pulses after MBIST", starts - earlier, 1);
    apb_read(ADDR_STATUS, 32'h0000_0100, 1'b0);

    // load error is sticky until CLEAR_ERR
    @(posedge clk);
    #0.1;
    ld_error = 1'b1;
    @(posedge clk);
    #0.1;
    ld_error = 1'b0;
    apb_read(ADDR_STATUS, 32'h0000_0108, 1'b0);
    apb_write(ADDR_CTRL, 32'h0000_0000, 1'b0);
    apb_read(ADDR_STATUS, 32'h0000_0108, 1'b0);
    apb_write(ADDR_CTRL, 32'h0000_0002, 1'b0);
    apb_read(ADDR_STATUS, 32'h0000_0100, 1'b0);
    vectors_buffered = 2'd0;
  endtask

  // Core reset at many offsets against an LD_DESC write: the write must be
  // performed exactly once, either earlier the internal reset asserts (then
  // the reset clears it) or in the first cycle after the reset ends.
  task automatic test_core_reset_sweep();
    int waited = 0;
    int before_reset = 0;
    $display("regs: core reset alone against an access, 48 offsets");
    for (int step = 0; step < 48; step++) begin
      logic [31:0] value;
      logic [31:0] rdata;
      logic error;
      logic completed;
      int performed_before;
      int descs_before;
      realtime started;
      value = 32'h0000_0002 | (32'(step + 1) << 8);
      apb_write(ADDR_JOB_K, 32'd77, 1'b0);
      performed_before = performed;
      descs_before = descs;
      started = $realtime;
      fork
        apb_access(1'b1, ADDR_LD_DESC, value, rdata, error, completed);
        begin
          #(step * 1.37);
          rst_n = 1'b0;
          #(20 + (step % 5) * 9.1);
          rst_n = 1'b1;
        end
      join
      wait_clk(8);
      if (!completed || error !== 1'b0) begin
        $display("ERROR step %0d: access completed %b pslverr %b", step, completed, error);
        errors++;
      end
      check_count($sformatf("step %0d commands", step), performed - performed_before, 1);
      check_count($sformatf("step %0d LD_DESC pulses", step), descs - descs_before, 1);
      if (reset_fall_time < started) begin
        $display("ERROR step %0d: core reset never asserted", step);
        errors++;
      end
      if (perform_time < reset_fall_time) begin
        before_reset++;
        apb_read(ADDR_LD_DESC, 32'd0, 1'b0);
      end else if (perform_time > reset_rise_time) begin
        waited++;
        if (request_time + 3.5 < reset_rise_time && perform_time - reset_rise_time > 2.3) begin
          $display("ERROR step %0d: waiting access performed %0.3f ns after the reset ended", step, perform_time - reset_rise_time);
          errors++;
        end
        apb_read(ADDR_LD_DESC, value, 1'b0);
      end else begin
        $display("ERROR step %0d: access performed during the core reset", step);
        errors++;
      end
      apb_read(ADDR_JOB_K, 32'd0, 1'b0);
    end
    $display("regs: %0d accesses finished before the reset, %0d waited for its end", before_reset, waited);
    if (before_reset == 0 || waited == 0) begin
      $display("ERROR the sweep missed one of the two cases");
      errors++;
    end
  endtask

  // core reset with the acknowledge already high
  task automatic test_core_reset_acknowledged();
    logic [31:0] rdata;
    logic error;
    logic completed;
    int starts_before;
    int performed_before;
    $display("regs: core reset while the acknowledge is high");
    set_job(0, 8, 4, 2);
    starts_before = starts;
    performed_before = performed;
    fork
      apb_access(1'b1, ADDR_CTRL, 32'h0000_0001, rdata, error, completed);
      begin
        wait (u_regs.u_bridge.acknowledge === 1'b1);
        #0.3;
        rst_n = 1'b0;
        #60;
        rst_n = 1'b1;
      end
    join
    wait_clk(8);
    if (!completed || error !== 1'b0) begin
      $display("ERROR acknowledged START: completed %b pslverr %b", completed, error);
      errors++;
    end
    check_count("START pulses around the reset", starts - starts_before, 1);
    check_count("commands around the reset", performed - performed_before, 1);
    apb_read(ADDR_JOB_K, 32'd0, 1'b0);
    apb_read(ADDR_STATUS, 32'd0, 1'b0);
  endtask

  // a rst_n pulse shorter than the handshake still resets the core once
  task automatic test_core_reset_short_pulse();
    logic [31:0] rdata;
    logic error;
    logic completed;
    realtime started;
    $display("regs: 5 ns rst_n pulse while the acknowledge is high");
    apb_write(ADDR_JOB_K, 32'd55, 1'b0);
    started = $realtime;
    fork
      apb_access(1'b1, ADDR_JOB_R, 32'd6, rdata, error, completed);
      begin
        wait (u_regs.u_bridge.acknowledge === 1'b1);
        rst_n = 1'b0;
        #5;
        rst_n = 1'b1;
      end
    join
    wait_clk(8);
    if (!completed || error !== 1'b0 || reset_fall_time < started || reset_rise_time < reset_fall_time) begin
      $display("ERROR short pulse: completed %b pslverr %b, core reset %0t to %0t", completed, error, reset_fall_time, reset_rise_time);
      errors++;
    end
    apb_read(ADDR_JOB_K, 32'd0, 1'b0);
    apb_read(ADDR_JOB_R, 32'd0, 1'b0);
  endtask

  // an access issued in the first pclk cycle after rst_n ends
  task automatic test_core_reset_first_cycle();
    $display("regs: access in the first cycle after the core reset ends");
    apb_write(ADDR_JOB_V, 32'd99, 1'b0);
    rst_n = 1'b0;
    #40;
    @(posedge pclk);
    #0.2;
    rst_n = 1'b1;
    apb_write(ADDR_JOB_R, 32'd3, 1'b0);
    apb_read(ADDR_JOB_R, 32'd3, 1'b0);
    apb_read(ADDR_JOB_V, 32'd0, 1'b0);
  endtask

  // presetn alone at many offsets: the cut-off access takes effect once or
  // not at all, and an access in the first cycle after presetn works
  task automatic test_apb_reset_sweep();
    int dropped = 0;
    int taken = 0;
    $display("regs: presetn alone against an access, 40 offsets");
    for (int step = 0; step < 40; step++) begin
      logic [31:0] value;
      logic [31:0] rdata;
      logic error;
      logic completed;
      int performed_before;
      int descs_before;
      value = 32'h0000_0003 | (32'(step + 1) << 8);
      apb_write(ADDR_LD_DESC, 32'h0000_0002, 1'b0);
      apb_write(ADDR_JOB_V, 32'(step + 100), 1'b0);
      performed_before = performed;
      descs_before = descs;
      fork
        apb_access(1'b1, ADDR_LD_DESC, value, rdata, error, completed);
        begin
          #(step * 1.9 + 0.4);
          presetn = 1'b0;
          #(25 + (step % 3) * 10);
          @(posedge pclk);
          presetn = 1'b1;
        end
      join
      if (!presetn) begin
        @(posedge presetn);
      end
      apb_access(1'b0, ADDR_LD_DESC, 32'd0, rdata, error, completed);
      if (!completed || error !== 1'b0) begin
        $display("ERROR step %0d: first access after presetn completed %b pslverr %b", step, completed, error);
        errors++;
      end else if (descs - descs_before == 1 && rdata == value) begin
        taken++;
      end else if (descs == descs_before && rdata == 32'h0000_0002) begin
        dropped++;
      end else begin
        $display("ERROR step %0d: %0d LD_DESC pulses, reads %h", step, descs - descs_before, rdata);
        errors++;
      end
      if (performed - performed_before > 2) begin
        $display("ERROR step %0d: %0d commands for two accesses", step, performed - performed_before);
        errors++;
      end
      apb_read(ADDR_JOB_V, 32'(step + 100), 1'b0);
    end
    $display("regs: %0d cut-off accesses took effect, %0d did not", taken, dropped);
  endtask

  // scan mode holds the handshake, which resumes once it ends
  task automatic test_scan_mode();
    logic [31:0] rdata;
    logic error;
    logic completed;
    int performed_before;
    $display("regs: scan mode holds the handshake");
    performed_before = performed;
    scan_mode = 1'b1;
    fork
      apb_access(1'b1, ADDR_JOB_K, 32'd21, rdata, error, completed);
      begin
        #500;
        check_count("commands in scan mode", performed - performed_before, 0);
        scan_mode = 1'b0;
      end
    join
    if (!completed || error !== 1'b0) begin
      $display("ERROR access held by scan mode: completed %b pslverr %b", completed, error);
      errors++;
    end
    check_count("commands after scan mode", performed - performed_before, 1);
    apb_read(ADDR_JOB_K, 32'd21, 1'b0);
  endtask

  initial begin
    #2ms;
    $fatal(1, "regs: FAIL, watchdog");
  end

  initial begin
    test_power_up();
    test_reset_values();
    test_entries();
    test_start_bounds();
    test_busy();
    test_core_reset_acknowledged();
    test_core_reset_short_pulse();
    test_core_reset_first_cycle();
    test_core_reset_sweep();
    test_apb_reset_sweep();
    test_scan_mode();
    if (errors != 0) begin
      $fatal(1, "regs: FAIL, %0d errors", errors);
    end
    $display("regs: PASS, %0d commands, %0d START pulses, %0d LD_DESC pulses", performed, starts, descs);
    $finish;
  end

endmodule

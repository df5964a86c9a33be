// Core reset testbench
module resets_tb;
  import mxu_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 1.111;
  localparam real PCLK_PERIOD = 10.0;
  localparam int ACCESS_LIMIT = 300;
  localparam int WAIT_LIMIT = 20000;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_JOB_FMT = 12'h00C;
  localparam logic [11:0] ADDR_JOB_K = 12'h010;
  localparam logic [11:0] ADDR_JOB_R = 12'h014;
  localparam logic [11:0] ADDR_JOB_V = 12'h018;
  localparam logic [11:0] ADDR_LD_DESC = 12'h020;

  localparam logic [1:0] TARGET_WEIGHTS = 2'd0;
  localparam logic [1:0] TARGET_WEIGHT_SCALES = 2'd1;
  localparam logic [1:0] TARGET_ACT_DATA = 2'd2;
  localparam logic [1:0] TARGET_ACT_SCALES = 2'd3;

  // weights of K = 3 words for 64 rows, of which fault 1 uses the first three
  localparam int K = 3;
  localparam int ROWS_LOADED = 64;
  localparam logic [7:0] SCALE_ONE = 8'd127;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

  logic         ld_valid = 1'b0;
  logic [255:0] ld_data = '0;
  logic         ld_last = 1'b0;
  logic         res_ready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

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
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    $display("resets_tb: ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // stop a run that hangs
  initial begin
    #3ms;
    $display("resets_tb: FAIL time-out at %0t", $realtime);
    $fatal(1, "resets_tb: time-out");
  end

  // data that never forms an E4M3 NaN
  function automatic logic [63:0] data_word(input int seed_a, input int seed_b, input int seed_c);
    logic [31:0] mix;
    logic [63:0] word;
    mix = 32'(seed_a) * 32'h9E37_79B1 ^ 32'(seed_b) * 32'h85EB_CA77 ^ 32'(seed_c) * 32'hC2B2_AE3D;
    for (int b = 0; b < 8; b++) begin
      mix = mix ^ (mix << 13);
      mix = mix ^ (mix >> 17);
      mix = mix ^ (mix << 5);
      word[8 * b +: 8] = mix[7:0] & 8'hBF;
    end
    return word;
  endfunction

  // APB master

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int cycles = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < ACCESS_LIMIT);
    rdata = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("access to 0x%03h not completed after %0d pclk cycles", address, ACCESS_LIMIT));
      error = 1'bx;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit refused = 1'b0);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, data, rdata, error);
    if (error !== refused) begin
      fail($sformatf("write 0x%08h to 0x%03h: pslverr %b, expected %b", data, address, error, refused));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of 0x%03h: pslverr %b", address, error));
    end
  endtask

  // load stream: queued beats are offered in order, each until it passes

  logic [256:0] load_queue [$];
  int load_taken = 0;

  always @(posedge clk) begin
    if (ld_valid && ld_ready === 1'b1) begin
      void'(load_queue.pop_front());
      load_taken++;
    end
  end

  always @(negedge clk) begin
    if (load_queue.size() != 0) begin
      ld_valid <= 1'b1;
      ld_data <= load_queue[0][255:0];
      ld_last <= load_queue[0][256];
    end else begin
      ld_valid <= 1'b0;
      ld_data <= '0;
      ld_last <= 1'b0;
    end
  end

  function automatic logic [31:0] descriptor(input logic [1:0] target, input int tile, input int lane,
                                             input int address, input int beats);
    return {7'd0, 9'(beats - 1), 8'(address), 1'b0, 3'(lane), 2'(tile), target};
  endfunction

  function automatic logic [255:0] weight_beat(input int tile, input int lane, input int address);
    logic [255:0] beat;
    for (int w = 0; w < 4; w++) begin
      beat[64 * w +: 64] = data_word(tile, lane + w, address);
    end
    return beat;
  endfunction

  function automatic logic [255:0] vector_beat(input int vector);
    logic [255:0] beat;
    for (int w = 0; w < 4; w++) begin
      beat[64 * w +: 64] = data_word(1000 + vector, w, 7);
    end
    return beat;
  endfunction

  task automatic wait_load_empty(input string what);
    int cycles = 0;
    while (load_queue.size() != 0 && cycles < WAIT_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (load_queue.size() != 0) begin
      fail($sformatf("%s: %0d beats still waiting after %0d cycles", what, load_queue.size(), WAIT_LIMIT));
      load_queue.delete();
    end
  endtask

  // offer the beats, write the descriptor and wait for the last beat
  task automatic load(input logic [1:0] target, input int tile, input int lane, input int address,
                      input logic [255:0] beats [$], input string what);
    foreach (beats[b]) begin
      load_queue.push_back({b == beats.size() - 1, beats[b]});
    end
    apb_write(ADDR_LD_DESC, descriptor(target, tile, lane, address, beats.size()));
    wait_load_empty(what);
  endtask

  task automatic load_weights();
    logic [255:0] beats [$];
    for (int tile = 0; tile < 4; tile++) begin
      for (int lane = 0; lane < LANES; lane += 4) begin
        beats.delete();
        for (int address = 0; address < K * ROWS_LOADED; address++) begin
          beats.push_back(weight_beat(tile, lane, address));
        end
        load(TARGET_WEIGHTS, tile, lane, 0, beats, "weights");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        beats.delete();
        beats.push_back({32{SCALE_ONE}});
        beats.push_back({32{SCALE_ONE}});
        load(TARGET_WEIGHT_SCALES, tile, lane, 0, beats, "weight scales");
      end
    end
  endtask

  task automatic load_vector(input int vector);
    logic [255:0] beats [$];
    beats.push_back(vector_beat(vector));
    load(TARGET_ACT_DATA, 0, 0, 0, beats, "activation data");
    beats.delete();
    beats.push_back({32{SCALE_ONE}});
    load(TARGET_ACT_SCALES, 0, 0, 0, beats, "activation scales");
  endtask

  task automatic set_job(input int rows, input int vectors);
    apb_write(ADDR_JOB_FMT, 32'd0);
    apb_write(ADDR_JOB_K, 32'(K));
    apb_write(ADDR_JOB_R, 32'(rows));
    apb_write(ADDR_JOB_V, 32'(vectors));
  endtask

  // result stream, with res_ready always high

  logic [128:0] results [$];

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready) begin
      results.push_back({res_last, res_data});
    end
  end

  // Bar each port from the fourth edge after rst_n falls, which leaves the
  // pin's synchronizer and the output flop three edges to act.
  bit load_barred = 1'b0;
  bit results_barred = 1'b0;
  int load_edges = 0;
  int result_edges = 0;
  int load_last_high = 0;
  int result_last_high = 0;
  int load_violations = 0;
  int result_violations = 0;

  always @(posedge clk) begin
    if (load_barred) begin
      load_edges = load_edges + 1;
      if (ld_ready === 1'b1) begin
        load_last_high = load_edges;
      end
      if (load_edges >= 4 && ld_valid && ld_ready !== 1'b0) begin
        load_violations++;
      end
    end
    if (results_barred) begin
      result_edges = result_edges + 1;
      if (res_valid === 1'b1) begin
        result_last_high = result_edges;
      end
      if (result_edges >= 4 && res_valid !== 1'b0) begin
        result_violations++;
      end
    end
  end

  task automatic bar_ports(input bit loads, input bit results);
    if (loads) begin
      load_barred = 1'b1;
      load_edges = 0;
      load_last_high = 0;
      load_violations = 0;
    end
    if (results) begin
      results_barred = 1'b1;
      result_edges = 0;
      result_last_high = 0;
      result_violations = 0;
    end
  endtask

  // a descriptor written by the core after rst_n fell is a new one
  longint reset_fall_cycle = 0;
  longint desc_write_cycle = -1;

  always @(posedge clk) begin
    if (dut.desc_write === 1'b1) begin
      desc_write_cycle = cycle;
    end
  end

  // every internal core reset lasts four cycles or more
  int core_low_cycles = 0;
  int core_resets = 0;
  int core_short = 0;

  always @(posedge clk) begin
    if (dut.core_rst_n === 1'b0) begin
      core_low_cycles++;
    end else if (dut.core_rst_n === 1'b1 && core_low_cycles != 0) begin
      core_resets++;
      if (core_low_cycles < 4) begin
        core_short++;
        fail($sformatf("core reset of %0d cycles", core_low_cycles));
      end
      core_low_cycles = 0;
    end
  end

  // drop rst_n between clk edges and raise it after width edges
  task automatic pulse_rst(input int width);
    #(CLK_PERIOD * 0.37);
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    repeat (width) @(posedge clk);
    #(CLK_PERIOD * 0.21);
    rst_n = 1'b1;
  endtask

  task automatic pulse_rst_barred(input int width, input bit loads, input bit results);
    #(CLK_PERIOD * 0.37);
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    bar_ports(loads, results);
    repeat (width) @(posedge clk);
    #(CLK_PERIOD * 0.21);
    rst_n = 1'b1;
  endtask

  // wait for a job's beat with res_last, then for stray beats after it
  task automatic collect_job(output logic [128:0] beats [$]);
    int cycles = 0;
    while (!(results.size() != 0 && results[$][128]) && cycles < WAIT_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    repeat (200) @(posedge clk);
    beats = results;
    results.delete();
  endtask

  function automatic int beats_of_job(input int rows, input int vectors);
    return (rows * vectors * LANES + 1) / 2;
  endfunction

  // fault 1: a short core reset just after START, then a new job

  logic [128:0] reference [$];
  int fault1_fails = 0;
  int fault1_runs = 0;

  task automatic fault1_trial(input int offset, input int width);
    logic [128:0] beats [$];
    string problem;

    load_vector(10);
    load_vector(11);
    set_job(3, 2);
    results.delete();
    fork
      apb_write(ADDR_CTRL, 32'h1);
      begin
        @(posedge pclk iff apb_pready === 1'b1);
        @(posedge clk);
        repeat (offset) @(posedge clk);
        pulse_rst_barred(width, 1'b0, 1'b1);
      end
    join
    repeat (20) @(posedge clk);

    load_vector(20);
    load_vector(21);
    set_job(3, 2);
    results_barred = 1'b0;
    results.delete();
    apb_write(ADDR_CTRL, 32'h1);
    collect_job(beats);

    problem = "";
    if (result_violations != 0) begin
      problem = $sformatf("%s, result beat offered on %0d edges with no job running (last at edge %0d)",
                          problem, result_violations, result_last_high);
    end
    if (beats.size() != reference.size()) begin
      problem = $sformatf("%s, %0d beats where %0d belong to the job", problem, beats.size(), reference.size());
    end
    foreach (beats[b]) begin
      if (b < reference.size() && beats[b] !== reference[b]) begin
        problem = $sformatf("%s, beat %0d last %b 0x%032h expected last %b 0x%032h", problem, b,
                            beats[b][128], beats[b][127:0], reference[b][128], reference[b][127:0]);
        break;
      end
    end
    fault1_runs++;
    if (problem != "") begin
      fault1_fails++;
      fail($sformatf("fault 1, rst_n low %0d cycles at START + %0d%s", width, offset, problem));
    end else begin
      $display("resets_tb: fault 1, rst_n low %0d cycles at START + %0d: %0d beats as the job's own",
               width, offset, beats.size());
    end
  endtask

  // fault 2 A: a descriptor cut while its write is finishing

  int fault2a_fails = 0;
  int fault2a_runs = 0;
  int ld_ready_edge_most = 0;

  task automatic fault2a_trial(input int pclk_offset, input int width);
    logic [31:0] status;
    int beats_before;
    int taken_after;
    bit written_after;
    string problem;

    for (int b = 0; b < 40; b++) begin
      load_queue.push_back({1'b0, weight_beat(0, 0, b)});
    end
    beats_before = load_taken;
    desc_write_cycle = -1;
    fork
      apb_write(ADDR_LD_DESC, descriptor(TARGET_WEIGHTS, 0, 0, 0, 40));
      begin
        wait (apb_psel === 1'b1);
        repeat (pclk_offset) @(posedge pclk);
        @(posedge clk);
        pulse_rst_barred(width, 1'b1, 1'b0);
      end
    join
    repeat (100) @(posedge clk);
    apb_read(ADDR_STATUS, status);
    written_after = desc_write_cycle >= reset_fall_cycle;
    taken_after = load_violations;
    load_barred = 1'b0;
    load_queue.delete();
    @(posedge clk);

    problem = "";
    if (written_after) begin
      problem = $sformatf("%s, the descriptor write reached the core after rst_n fell", problem);
    end
    if (taken_after != 0) begin
      problem = $sformatf("%s, %0d beats taken after the reset", problem, taken_after);
    end
    if (status[2] !== 1'b0) begin
      problem = $sformatf("%s, STATUS 0x%08h shows a descriptor armed", problem, status);
    end
    if (load_last_high > ld_ready_edge_most) begin
      ld_ready_edge_most = load_last_high;
    end
    fault2a_runs++;
    if (problem != "") begin
      fault2a_fails++;
      fail($sformatf("fault 2A, rst_n low %0d cycles at pclk %0d of LD_DESC%s", width, pclk_offset, problem));
    end else begin
      $display("resets_tb: fault 2A, rst_n low %0d cycles at pclk %0d of LD_DESC: %0d beats before, none after, ld_ready last high at edge %0d",
               width, pclk_offset, load_taken - beats_before, load_last_high);
    end
  endtask

  // fault 2 B: results streaming, JOB_K written, rst_n during the write

  int fault2b_fails = 0;
  int fault2b_runs = 0;
  int res_valid_edge_most = 0;

  task automatic fault2b_trial(input int pclk_offset, input int width);
    int cycles;
    int beats_before;
    logic [31:0] rdata;
    logic error;
    string problem;

    load_vector(30);
    load_vector(31);
    set_job(ROWS_LOADED, 2);
    results.delete();
    apb_write(ADDR_CTRL, 32'h1);
    results_barred = 1'b0;

    // check the stream of the job before the reset against its first rows
    cycles = 0;
    while (results.size() == 0 && cycles < WAIT_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (results.size() == 0) begin
      fail("fault 2B: no result beat before the reset");
    end

    // the write is refused before the reset or taken on the reset state
    fork
      apb_access(1'b1, ADDR_JOB_K, 32'(K), rdata, error);
      begin
        wait (apb_psel === 1'b1);
        repeat (pclk_offset) @(posedge pclk);
        @(posedge clk);
        beats_before = results.size();
        pulse_rst_barred(width, 1'b0, 1'b1);
      end
    join
    repeat (100) @(posedge clk);

    problem = "";
    if (result_violations != 0) begin
      problem = $sformatf("%s, result beat offered on %0d edges after the reset, the last at edge %0d",
                          problem, result_violations, result_last_high);
    end
    if (result_last_high > res_valid_edge_most) begin
      res_valid_edge_most = result_last_high;
    end
    fault2b_runs++;
    if (problem != "") begin
      fault2b_fails++;
      fail($sformatf("fault 2B, rst_n low %0d cycles at pclk %0d of JOB_K%s", width, pclk_offset, problem));
    end else begin
      $display("resets_tb: fault 2B, rst_n low %0d cycles at pclk %0d of JOB_K: %0d beats before, none after, res_valid last high at edge %0d",
               width, pclk_offset, beats_before, result_last_high);
    end
  endtask

  initial begin
    logic [128:0] beats [$];
    int only;

    only = 0;
    void'($value$plusargs("fault=%d", only));
    $display("resets_tb: LANES = %0d", LANES);

    // power-up with all resets, rst_n last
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

    $display("resets_tb: loading weights and scales of %0d rows", ROWS_LOADED);
    load_weights();

    // the new job of fault 1, run once from a long reset
    pulse_rst(24);
    repeat (20) @(posedge clk);
    load_vector(20);
    load_vector(21);
    set_job(3, 2);
    results.delete();
    apb_write(ADDR_CTRL, 32'h1);
    collect_job(reference);
    if (reference.size() != beats_of_job(3, 2) || reference[$][128] !== 1'b1) begin
      fail($sformatf("reference job gave %0d beats, expected %0d ending with res_last",
                     reference.size(), beats_of_job(3, 2)));
    end
    foreach (reference[b]) begin
      if (b != reference.size() - 1 && reference[b][128] !== 1'b0) begin
        fail($sformatf("reference job has res_last on beat %0d", b));
      end
    end
    $display("resets_tb: reference job of %0d words in %0d beats", 3 * 2 * LANES, reference.size());

    if (only == 0 || only == 1) begin
      $display("resets_tb: fault 1, short rst_n after START");
      for (int width = 2; width <= 3; width++) begin
        for (int offset = 0; offset <= 12; offset++) begin
          fault1_trial(offset, width);
        end
      end
    end

    if (only == 0 || only == 2) begin
      $display("resets_tb: fault 2B, rst_n during a write while results stream");
      for (int pclk_offset = 2; pclk_offset <= 4; pclk_offset++) begin
        for (int width = 4; width <= 24; width++) begin
          fault2b_trial(pclk_offset, width);
        end
      end

      $display("resets_tb: fault 2A, rst_n during an LD_DESC write with beats offered");
      for (int pclk_offset = 3; pclk_offset <= 4; pclk_offset++) begin
        for (int width = 4; width <= 16; width++) begin
          fault2a_trial(pclk_offset, width);
        end
      end
    end

    $display("resets_tb: fault 1 failed %0d of %0d, fault 2A %0d of %0d, fault 2B %0d of %0d",
             fault1_fails, fault1_runs, fault2a_fails, fault2a_runs, fault2b_fails, fault2b_runs);
    $display("resets_tb: %0d internal core resets, %0d of them shorter than four cycles", core_resets, core_short);
    $display("resets_tb: after rst_n falls, ld_ready was last high at rising edge %0d and res_valid at edge %0d",
             ld_ready_edge_most, res_valid_edge_most);
    if (errors != 0) begin
      $display("resets_tb: FAIL, %0d errors", errors);
      $fatal(1, "resets_tb: failed");
    end
    $display("resets_tb: PASS");
    $finish;
  end

endmodule

// Sequencer and drain testbench
`timescale 1ns / 1ps

module seq_tb;
  import mxu_pkg::*;

  typedef struct {
    int fmt;
    int k;
    int r;
    int v;
  } job_t;

  typedef struct {
    logic [127:0] data;
    logic         last;
    logic         first;
    int           words;
  } beat_t;

  localparam int CAPACITY = 256 / LANES * LANES;
  localparam int RATE_ROWS = LANES == 4 ? 64 : 32;

  logic clk;
  logic rst_n;

  logic [2:0]  cfg_fmt;
  logic [8:0]  cfg_k;
  logic [8:0]  cfg_r;
  logic [15:0] cfg_v;
  logic [6:0]  cfg_entries;
  logic        job_start;
  logic        job_busy;
  logic        job_done;
  logic        job_needs_vectors;

  logic         write_valid;
  logic [7:0]   write_addr;
  logic [63:0]  write_data;
  logic         write_last;
  logic         scale_write;
  logic         scale_half;
  logic [255:0] scale_data;
  logic         scale_last;
  logic         fill_ready;
  logic         vector_complete;
  logic [1:0]   vectors_buffered;

  logic [2:0]   read_fmt;
  logic         read_word;
  logic         read_last;
  logic         vector_ready;
  logic         word_valid;
  logic [63:0]  word_data;
  logic [7:0]   word_scale_lo;
  logic [7:0]   word_scale_hi;

  logic         pass_room;
  logic         pass_reserve;
  logic         pass_final;

  logic [3:0]       act_valid;
  logic [3:0][63:0] act_data;
  logic [3:0][7:0]  act_scale_lo;
  logic [3:0][7:0]  act_scale_hi;
  logic [3:0]       job_go;
  logic [3:0]       job_first;
  logic [3:0][2:0]  job_fmt;
  logic [3:0][8:0]  job_k;
  logic [3:0][6:0]  job_entries;
  logic [3:0]       out_valid;
  logic [3:0][63:0] out_data;

  logic [31:0]  res_count;
  logic         drain_idle;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;
  logic         res_last;
  logic [1:0]   act_fail;
  logic [1:0]   result_fail;

  job_t   jobs [$];
  job_t   vector_jobs [$];
  beat_t  expected [$];
  int     errors;
  int     cycle;
  int     passes_before;
  int     vectors_loaded;
  int     words_since_start;
  int     stall_mode;
  int     seed;
  int     room_waits;
  bit     corrupt;
  bit     rate_suite;
  int     start_cycle;
  int     done_cycle;
  int     go_cycles [$];
  int     send_cycles [$];
  logic         held_valid;
  logic [127:0] held_data;
  logic         held_last;

  mxu_act_buf u_act_buf (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .write_valid     (write_valid),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_last      (write_last),
    .scale_write     (scale_write),
    .scale_half      (scale_half),
    .scale_data      (scale_data),
    .scale_last      (scale_last),
    .fill_ready      (fill_ready),
    .vector_complete (vector_complete),
    .vectors_buffered(vectors_buffered),
    .read_fmt        (read_fmt),
    .read_word       (read_word),
    .read_last       (read_last),
    .vector_ready    (vector_ready),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_scale_lo   (word_scale_lo),
    .word_scale_hi   (word_scale_hi),
    .mbist_run       (1'b0),
    .mbist_clear     (1'b0),
    .mbist_read      (1'b0),
    .mbist_write     (1'b0),
    .mbist_addr      (8'd0),
    .mbist_data      (1'b0),
    .mbist_expect    (1'b0),
    .mbist_fail      (act_fail)
  );

  mxu_seq u_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_fmt          (cfg_fmt),
    .cfg_k            (cfg_k),
    .cfg_r            (cfg_r),
    .cfg_v            (cfg_v),
    .cfg_entries      (cfg_entries),
    .job_start        (job_start),
    .job_done         (job_done),
    .job_busy         (job_busy),
    .job_needs_vectors(job_needs_vectors),
    .vector_ready     (vector_ready),
    .vector_complete  (vector_complete),
    .vectors_buffered (vectors_buffered),
    .read_fmt         (read_fmt),
    .read_word        (read_word),
    .read_last        (read_last),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_scale_lo    (word_scale_lo),
    .word_scale_hi    (word_scale_hi),
    .pass_room        (pass_room),
    .pass_reserve     (pass_reserve),
    .pass_final       (pass_final),
    .act_valid        (act_valid),
    .act_data         (act_data),
    .act_scale_lo     (act_scale_lo),
    .act_scale_hi     (act_scale_hi),
    .job_go           (job_go),
    .job_first        (job_first),
    .job_fmt          (job_fmt),
    .job_k            (job_k),
    .job_entries      (job_entries)
  );

  mxu_drain u_drain (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_reset  (1'b0),
    .scan_hold   (1'b0),
    .scan_mode   (1'b0),
    .tile_valid  (out_valid),
    .tile_data   (out_data),
    .job_start   (job_start),
    .pass_reserve(pass_reserve),
    .pass_final  (pass_final),
    .pass_room   (pass_room),
    .job_done    (job_done),
    .res_count   (res_count),
    .drain_idle  (drain_idle),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .mbist_run   (1'b0),
    .mbist_clear (1'b0),
    .mbist_read  (1'b0),
    .mbist_write (1'b0),
    .mbist_addr  (8'd0),
    .mbist_data  (1'b0),
    .mbist_expect(1'b0),
    .mbist_fail  (result_fail)
  );

  for (genvar t = 0; t < 4; t++) begin : g_tile
    tile_model #(.TILE(t)) u_tile (
      .clk         (clk),
      .rst_n       (rst_n),
      .act_valid   (act_valid[t]),
      .act_data    (act_data[t]),
      .act_scale_lo(act_scale_lo[t]),
      .act_scale_hi(act_scale_hi[t]),
      .job_fmt     (job_fmt[t]),
      .job_k       (job_k[t]),
      .job_entries (job_entries[t]),
      .job_go      (job_go[t]),
      .job_first   (job_first[t]),
      .out_valid   (out_valid[t]),
      .out_data    (out_data[t])
    );
  end

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  function automatic int elements_of(int fmt);
    return (fmt == 2 || fmt == 3) ? 10 : (fmt == 4 || fmt == 6) ? 16 : 8;
  endfunction

  function automatic int entries_of(int fmt, int k);
    return (k * elements_of(fmt) + 31) / 32;
  endfunction

  // the model tiles run in lockstep and see the same inputs
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      for (int t = 1; t < 4; t++) begin
        if (job_go[t] !== job_go[0] || act_valid[t] !== act_valid[0] || out_valid[t] !== out_valid[0]) begin
          errors++;
          $display("seq_tb: tile %0d out of step at cycle %0d", t, cycle);
        end
      end
      if (job_go[0]) begin
        go_cycles.push_back(cycle);
      end
      if (job_busy && !pass_room) begin
        room_waits++;
      end
      if (job_start) begin
        start_cycle <= cycle;
      end
      if (job_done) begin
        done_cycle <= cycle;
      end
    end
  end

  // load vectors in order whenever a buffer is free, data and scales in either order
  initial begin
    write_valid = 1'b0;
    write_last = 1'b0;
    scale_write = 1'b0;
    scale_last = 1'b0;
    vectors_loaded = 0;
    wait (rst_n);
    forever begin
      job_t job;
      int entries;
      @(negedge clk);
      if (vector_jobs.size() != 0 && fill_ready) begin
        job = vector_jobs.pop_front();
        entries = entries_of(job.fmt, job.k);
        if (vectors_loaded % 2 == 1) begin
          load_scales(vectors_loaded, entries);
        end
        for (int w = 0; w < job.k; w++) begin
          write_valid = 1'b1;
          write_addr = 8'(w);
          write_data = g_tile[0].u_tile.vector_word(vectors_loaded, w);
          write_last = w == job.k - 1;
          @(negedge clk);
        end
        write_valid = 1'b0;
        write_last = 1'b0;
        if (vectors_loaded % 2 == 0) begin
          load_scales(vectors_loaded, entries);
        end
        vectors_loaded++;
      end
    end
  end

  task automatic load_scales(int vector, int entries);
    for (int half = 0; half < 2 && 32 * half < entries; half++) begin
      scale_write = 1'b1;
      scale_half = half[0];
      for (int b = 0; b < 32; b++) begin
        scale_data[8 * b +: 8] = g_tile[0].u_tile.vector_scale(vector, 32 * half + b);
      end
      scale_last = 32 * (half + 1) >= entries;
      @(negedge clk);
    end
    scale_write = 1'b0;
    scale_last = 1'b0;
  endtask

  // expect the job's words buffer by buffer, padded to whole beats
  task automatic expect_job(job_t job);
    logic [63:0] words [$];
    int passes;
    passes = job.v * job.r;
    for (int p = 0; p < passes; p++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [63:0] word;
        for (int t = 0; t < 4; t++) begin
          word[16 * t +: 16] = g_tile[0].u_tile.result_code(passes_before + p, lane, t);
        end
        words.push_back(word);
      end
    end
    passes_before += passes;
    for (int start = 0; start < words.size(); start += CAPACITY) begin
      int count;
      count = words.size() - start < CAPACITY ? words.size() - start : CAPACITY;
      for (int index = 0; index < count; index += 2) begin
        beat_t beat;
        beat.words = index + 1 < count ? 2 : 1;
        beat.data = {beat.words == 2 ? words[start + index + 1] : 64'd0, words[start + index]};
        beat.last = start + CAPACITY >= words.size() && index + 2 >= count;
        beat.first = index == 0;
        if (corrupt && expected.size() == 100) begin
          beat.data[3] = !beat.data[3];
        end
        expected.push_back(beat);
      end
    end
  endtask

  // drive res_ready: always high, low for long random stretches after one of 3,000 cycles, or low in 30% of cycles
  initial begin
    res_ready = 1'b1;
    wait (rst_n);
    process::self().srandom(seed + 1);
    if (stall_mode == 2) begin
      forever begin
        @(negedge clk);
        res_ready = $urandom_range(99) >= 30;
      end
    end else if (stall_mode != 0) begin
      repeat (200) @(negedge clk);
      res_ready = 1'b0;
      repeat (3000) @(negedge clk);
      forever begin
        res_ready = 1'b1;
        repeat ($urandom_range(400, 20)) @(negedge clk);
        res_ready = $urandom_range(3) == 0;
        repeat ($urandom_range(900, 50)) @(negedge clk);
      end
    end
  end

  // check every beat and the stream protocol
  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && (!res_valid || res_data !== held_data || res_last !== held_last)) begin
        errors++;
        $display("seq_tb: a waiting beat changed at cycle %0d", cycle);
      end
      held_valid <= res_valid && !res_ready;
      held_data <= res_data;
      held_last <= res_last;
      if (res_valid && res_ready) begin
        if (expected.size() == 0) begin
          errors++;
          $display("seq_tb: unexpected beat %h", res_data);
        end else begin
          beat_t want;
          want = expected.pop_front();
          // a beat that goes in the START cycle is the previous job's, and RES_COUNT restarts after it
          if (!job_start) begin
            words_since_start += want.words;
          end
          if (want.first) begin
            send_cycles.push_back(cycle);
          end
          if (res_data !== want.data || res_last !== want.last) begin
            errors++;
            if (errors < 20) begin
              $display("seq_tb: beat %h last %0b, expected %h last %0b", res_data, res_last, want.data, want.last);
            end
          end
        end
      end
    end else begin
      held_valid <= 1'b0;
    end
  end

  // run one job from START to the fall of busy
  task automatic run_job(job_t job);
    int first_go;
    int ideal;
    int spent;
    int length;
    int spacing;
    int passes;

    while (job_busy) begin
      @(negedge clk);
    end
    if (rate_suite) begin
      wait_for_stream();
    end
    for (int v = 0; v < job.v; v++) begin
      vector_jobs.push_back(job);
    end

    // Start a rate job only with both activation buffers loaded and the drain idle, because
    // the cycle count from START must not depend on the job before it.
    if (rate_suite) begin
      while (vectors_buffered != 2'(job.v < 2 ? job.v : 2)) begin
        @(negedge clk);
      end
      repeat (4) @(negedge clk);
    end else begin
      repeat ($urandom_range(3)) @(negedge clk);
    end
    go_cycles.delete();
    send_cycles.delete();
    cfg_fmt = 3'(job.fmt);
    cfg_k = 9'(job.k);
    cfg_r = 9'(job.r);
    cfg_v = 16'(job.v);
    cfg_entries = 7'(entries_of(job.fmt, job.k));
    job_start = 1'b1;
    expect_job(job);
    words_since_start = 0;
    @(negedge clk);
    job_start = 1'b0;
    @(negedge clk);
    while (job_busy) begin
      @(negedge clk);
      if (cycle > 3000000) begin
        $fatal(1, "seq_tb: job never ended");
      end
    end

    // report the pass rate, and hold a full-rate job to it exactly
    passes = job.v * job.r;
    length = job.k * (job.fmt == FMT_INT8 ? 2 : 1);
    spacing = length > LANES ? length : LANES;
    if (go_cycles.size() != passes) begin
      errors++;
      $display("seq_tb: %0d passes, expected %0d", go_cycles.size(), passes);
    end else begin
      first_go = go_cycles[0];
      ideal = (passes - 1) * spacing;
      spent = go_cycles[passes - 1] - first_go;
      $display("seq_tb: format %0d K %0d R %0d V %0d: %0d passes in %0d cycles, %0d at full rate", job.fmt, job.k,
               job.r, job.v, passes, spent, ideal);
      if (stall_mode == 0 && job.r >= 2 && length > LANES && spent != ideal) begin
        errors++;
        $display("seq_tb: the job left bubbles between passes");
      end
    end
    if (job_needs_vectors) begin
      errors++;
      $display("seq_tb: a finished job still needs vectors");
    end
  endtask

  // wait until every expected beat has arrived and the drain is idle
  task automatic wait_for_stream();
    for (int guard = 0; guard < 100000 && (expected.size() != 0 || !drain_idle); guard++) begin
      @(negedge clk);
    end
    if (expected.size() != 0 || !drain_idle) begin
      $fatal(1, "seq_tb: the stream never drained, %0d beats outstanding", expected.size());
    end
  endtask

  function automatic string format_name(int fmt);
    return fmt == FMT_INT8 ? "INT8" : fmt == FMT_E5M2 ? "E5M2" : "E4M3";
  endfunction

  // run a row length at V = 4 and V = 12, and hold the 8 extra vectors to the full pass rate
  task automatic run_rate(int fmt, int k);
    int counts [2];
    int spent [2];
    int length;
    int ideal;
    int extra;
    int products;
    int gap_low;
    int gap_high;
    real rate;
    real full_rate;

    counts = '{4, 12};
    foreach (counts[i]) begin
      run_job('{fmt, k, RATE_ROWS, counts[i]});
      spent[i] = done_cycle - start_cycle;
      wait_for_stream();

      // count the job's words
      if (words_since_start != counts[i] * RATE_ROWS * LANES || res_count != 32'(words_since_start)) begin
        errors++;
        $display("seq_tb: %0d words and RES_COUNT %0d, expected %0d", words_since_start, res_count,
                 counts[i] * RATE_ROWS * LANES);
      end

      // report the spacing of buffer sends
      gap_low = 0;
      gap_high = 0;
      for (int b = 1; b < send_cycles.size(); b++) begin
        int gap;
        gap = send_cycles[b] - send_cycles[b - 1];
        gap_low = b == 1 || gap < gap_low ? gap : gap_low;
        gap_high = gap > gap_high ? gap : gap_high;
      end
      $display("seq_tb: %s K %0d R %0d V %0d: done %0d cycles from START, %0d words, %0d buffers %0d to %0d cycles apart",
               format_name(fmt), k, RATE_ROWS, counts[i], spent[i], words_since_start, send_cycles.size(),
               gap_low, gap_high);
    end

    // compare the extra cycles with the full rate
    length = k * (fmt == FMT_INT8 ? 2 : 1);
    ideal = (counts[1] - counts[0]) * RATE_ROWS * (length > LANES ? length : LANES);
    extra = spent[1] - spent[0];
    products = (counts[1] - counts[0]) * RATE_ROWS * LANES * 4 * k * elements_of(fmt);
    rate = real'(products) / real'(extra);
    full_rate = real'(products) / real'(ideal);
    $display("seq_tb: %s K %0d: %0d more vectors took %0d cycles, %0d at full rate, %0.1f of %0.1f products a cycle%s",
             format_name(fmt), k, counts[1] - counts[0], extra, ideal, rate, full_rate,
             stall_mode == 0 ? "" : " with res_ready stalled");
    if (stall_mode == 0 && (extra > ideal + 2 || extra < ideal - 2)) begin
      errors++;
      $display("seq_tb: %s K %0d runs below the full rate", format_name(fmt), k);
    end
  endtask

  initial begin
    stall_mode = 0;
    seed = 1;
    void'($value$plusargs("stall=%d", stall_mode));
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    corrupt = $test$plusargs("corrupt");
    rate_suite = $test$plusargs("rate");
    errors = 0;
    room_waits = 0;
    cycle = 0;
    start_cycle = 0;
    done_cycle = 0;
    passes_before = 0;
    words_since_start = 0;
    held_valid = 1'b0;
    rst_n = 1'b0;
    job_start = 1'b0;
    cfg_fmt = 3'd0;
    cfg_k = 9'd1;
    cfg_r = 9'd1;
    cfg_v = 16'd1;
    cfg_entries = 7'd1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Run passes of exactly LANES cycles in FP8 and INT8, which make one result word a cycle,
    // and passes of twice that length as a control.
    if (rate_suite) begin
      run_rate(FMT_E4M3, LANES);
      if (LANES % 2 == 0) begin
        run_rate(FMT_INT8, LANES / 2);
      end else begin
        $display("seq_tb: no INT8 rate job, K = LANES / 2 is not whole");
      end
      run_rate(FMT_E4M3, 2 * LANES);
    end else begin
      // short rows, every format, INT8 at half rate, and the longest row
      jobs.push_back('{FMT_E4M3, 1, 64, 5});
      jobs.push_back('{FMT_E4M3, 2, 60, 4});
      jobs.push_back('{FMT_E2M3, 3, 21, 3});
      jobs.push_back('{FMT_E2M1, 4, 32, 4});
      jobs.push_back('{FMT_INT8, 1, 50, 6});
      jobs.push_back('{FMT_INT8, 3, 10, 5});
      jobs.push_back('{FMT_E4M3, 8, 8, 6});
      jobs.push_back('{FMT_E2M1, 1, 1, 20});
      jobs.push_back('{FMT_INT4, 16, 4, 3});
      jobs.push_back('{FMT_E4M3, 256, 1, 2});
      jobs.push_back('{FMT_E5M2, 5, 32, 2});
      jobs.push_back('{FMT_E3M2, 2, 64, 3});
    end

    foreach (jobs[j]) begin
      run_job(jobs[j]);
    end

    // let the stream drain
    res_ready = 1'b1;
    for (int guard = 0; guard < 5000 && expected.size() != 0; guard++) begin
      @(negedge clk);
      res_ready = 1'b1;
    end
    repeat (10) @(negedge clk);
    if (expected.size() != 0) begin
      errors++;
      $display("seq_tb: %0d beats never sent", expected.size());
    end
    if (res_count != 32'(words_since_start)) begin
      errors++;
      $display("seq_tb: RES_COUNT %0d, expected %0d", res_count, words_since_start);
    end
    if (!drain_idle) begin
      errors++;
      $display("seq_tb: the drain is not idle at the end");
    end
    for (int t = 0; t < 4; t++) begin
      errors += t == 0 ? g_tile[0].u_tile.errors : t == 1 ? g_tile[1].u_tile.errors :
                t == 2 ? g_tile[2].u_tile.errors : g_tile[3].u_tile.errors;
    end

    if (errors != 0) begin
      $display("seq_tb: %0d errors", errors);
      $error("SEQ FAIL");
    end else begin
      $display("seq_tb: %0d passes, all results in order, %0d cycles spent waiting for result space", passes_before,
               room_waits);
      $display("SEQ PASS");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #4000000;
    $display("seq_tb: timeout with %0d beats outstanding", expected.size());
    $error("SEQ FAIL");
    $finish;
  end

endmodule

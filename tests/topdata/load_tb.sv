// Load routing testbench
`timescale 1ns / 1ps

module load_tb;
  import mxu_pkg::*;

  typedef struct {
    int          tile;
    logic        target;
    logic [2:0]  lane;
    logic [7:0]  addr;
    logic [255:0] data;
  } tile_write_t;

  logic clk;
  logic rst_n;

  logic         ld_valid;
  logic         ld_ready;
  logic [255:0] ld_data;
  logic         ld_last;

  logic         desc_write;
  logic [1:0]   desc_target;
  logic [1:0]   desc_tile;
  logic [2:0]   desc_lane;
  logic [7:0]   desc_addr;
  logic [8:0]   desc_beats;
  logic         ld_armed;
  logic         ld_error;

  logic         job_busy;
  logic         mbist_busy;
  logic         fill_ready;

  logic [3:0]        wr_valid;
  logic [3:0]        wr_target;
  logic [3:0][2:0]   wr_lane;
  logic [3:0][7:0]   wr_addr;
  logic [3:0][255:0] wr_data;

  logic         act_write;
  logic [7:0]   act_write_addr;
  logic [63:0]  act_write_data;
  logic         act_write_last;
  logic         scale_write;
  logic         scale_half;
  logic [255:0] scale_data;
  logic         scale_last;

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
  logic [1:0]   mbist_fail;

  tile_write_t  expected_writes [$];
  logic [79:0]  expected_reads [$];
  int           errors;
  int           accepted;
  int           errors_seen;
  int           last_data_accept;
  int           cycle;
  logic         job_busy_before;
  logic         mbist_busy_before;
  logic         rst_n_before;
  logic         data_target;
  bit           corrupt;
  bit           abort;

  mxu_load u_load (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_hold     (1'b0),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_data       (ld_data),
    .ld_last       (ld_last),
    .desc_write    (desc_write),
    .desc_target   (desc_target),
    .desc_tile     (desc_tile),
    .desc_lane     (desc_lane),
    .desc_addr     (desc_addr),
    .desc_beats    (desc_beats),
    .ld_armed      (ld_armed),
    .ld_error      (ld_error),
    .job_busy      (job_busy),
    .mbist_busy    (mbist_busy),
    .fill_ready    (fill_ready),
    .wr_valid      (wr_valid),
    .wr_target     (wr_target),
    .wr_lane       (wr_lane),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .act_write     (act_write),
    .act_write_addr(act_write_addr),
    .act_write_data(act_write_data),
    .act_write_last(act_write_last),
    .scale_write   (scale_write),
    .scale_half    (scale_half),
    .scale_data    (scale_data),
    .scale_last    (scale_last)
  );

  mxu_act_buf u_act_buf (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .write_valid     (act_write),
    .write_addr      (act_write_addr),
    .write_data      (act_write_data),
    .write_last      (act_write_last),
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
    .mbist_fail      (mbist_fail)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  // give every beat and scale a value that names its place
  function automatic logic [255:0] beat_value(int stream, int beat);
    logic [255:0] value;
    for (int w = 0; w < 4; w++) begin
      value[64 * w +: 64] = {16'(stream), 16'(beat), 16'(w), 16'hA5C3 ^ 16'(stream * 7 + beat)};
    end
    return value;
  endfunction

  function automatic logic [255:0] scale_beat(int stream, int beat);
    logic [255:0] value;
    for (int b = 0; b < 32; b++) begin
      value[8 * b +: 8] = 8'(stream * 17 + beat * 32 + b);
    end
    return value;
  endfunction

  // check each tile write against the descriptor that caused it
  always @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (rst_n && wr_valid[t]) begin
        if (expected_writes.size() == 0) begin
          errors++;
          $display("load_tb: unexpected write to tile %0d", t);
        end else begin
          tile_write_t want;
          want = expected_writes.pop_front();
          if (want.tile != t || want.target !== wr_target[t] || want.lane !== wr_lane[t] ||
              want.addr !== wr_addr[t] || want.data !== wr_data[t]) begin
            errors++;
            $display("load_tb: tile %0d write target %0b lane %0d addr %0d, expected tile %0d target %0b lane %0d addr %0d",
                     t, wr_target[t], wr_lane[t], wr_addr[t], want.tile, want.target, want.lane, want.addr);
          end
        end
      end
    end
  end

  // hold the stream rules at the pins
  always @(posedge clk) begin
    cycle <= cycle + 1;
    job_busy_before <= job_busy;
    mbist_busy_before <= mbist_busy;
    rst_n_before <= rst_n;
    if (!rst_n_before && ld_ready) begin
      errors++;
      $display("load_tb: ld_ready high in reset");
    end
    if (ld_ready && mbist_busy_before) begin
      errors++;
      $display("load_tb: ld_ready high while MBIST is busy");
    end
    if (ld_ready && job_busy_before && !desc_target[1]) begin
      errors++;
      $display("load_tb: ld_ready high for weights during a job");
    end
    if (ld_valid && ld_ready) begin
      accepted++;
      if (data_target) begin
        if (cycle - last_data_accept < 4) begin
          errors++;
          $display("load_tb: activation beats %0d cycles apart", cycle - last_data_accept);
        end
        last_data_accept <= cycle;
      end
    end
    if (ld_error) begin
      errors_seen++;
    end
  end

  assign data_target = desc_target == 2'd2;

  // write a descriptor as the register file would
  task automatic describe(int target, int tile, int lane, int addr, int beats);
    @(negedge clk);
    desc_write = 1'b1;
    desc_target = 2'(target);
    desc_tile = 2'(tile);
    desc_lane = 3'(lane);
    desc_addr = 8'(addr);
    desc_beats = 9'(beats - 1);
    @(negedge clk);
    desc_write = 1'b0;
  endtask

  // stream beats with random gaps, ld_last on beat last_at (none if negative)
  task automatic stream(int stream_id, int beats, int last_at, bit scales);
    accepted = 0;
    for (int beat = 0; beat < beats; beat++) begin
      while ($urandom_range(3) == 0) begin
        @(negedge clk);
      end
      ld_valid = 1'b1;
      ld_data = scales ? scale_beat(stream_id, beat) : beat_value(stream_id, beat);
      ld_last = beat == last_at;
      @(posedge clk);
      while (!ld_ready && !abort) begin
        @(posedge clk);
      end
      @(negedge clk);
      ld_valid = 1'b0;
      ld_last = 1'b0;
      ld_data = 'x;
    end
  endtask

  task automatic wait_unarmed();
    int guard;
    guard = 0;
    while (ld_armed) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) begin
        $fatal(1, "load_tb: descriptor never ended");
      end
    end
  endtask

  // load weights or weight scales and expect them at the tile
  task automatic load_tile(int target, int tile, int lane, int addr, int beats, int stream_id);
    for (int beat = 0; beat < beats; beat++) begin
      tile_write_t want;
      want.tile = tile;
      want.target = target[0];
      want.lane = 3'(lane);
      want.addr = target == 0 ? 8'(addr + beat) : 8'(addr + 32 * beat);
      want.data = target == 0 ? beat_value(stream_id, beat) : scale_beat(stream_id, beat);
      if (corrupt && stream_id == 10 && beat == 1) begin
        want.addr = want.addr ^ 8'h01;
      end
      expected_writes.push_back(want);
    end
    describe(target, tile, lane, addr, beats);
    stream(stream_id, beats, beats - 1, target == 1);
    wait_unarmed();
    repeat (4) @(negedge clk);
    if (expected_writes.size() != 0) begin
      errors++;
      $display("load_tb: %0d tile writes missing", expected_writes.size());
      expected_writes.delete();
    end
  endtask

  // load one activation vector, data first or scales first
  task automatic load_vector(int stream_id, int words, int entries, bit scales_first);
    int data_beats;
    int scale_beats;
    data_beats = (words + 3) / 4;
    scale_beats = (entries + 31) / 32;
    if (scales_first) begin
      describe(3, 0, 0, 0, scale_beats);
      stream(stream_id, scale_beats, scale_beats - 1, 1);
      wait_unarmed();
    end
    describe(2, 0, 0, 0, data_beats);
    stream(stream_id, data_beats, data_beats - 1, 0);
    wait_unarmed();
    if (!scales_first) begin
      describe(3, 0, 0, 0, scale_beats);
      stream(stream_id, scale_beats, scale_beats - 1, 1);
      wait_unarmed();
    end
  endtask

  // read a vector back as the sequencer would and expect its words and scales
  task automatic read_vector(int stream_id, int fmt, int words, bit int8);
    int elements;
    int guard;
    logic [255:0] scales0;
    logic [255:0] scales1;

    elements = (fmt == 2 || fmt == 3) ? 10 : (fmt == 4 || fmt == 6) ? 16 : 8;
    scales0 = scale_beat(stream_id, 0);
    scales1 = scale_beat(stream_id, 1);
    for (int w = 0; w < words; w++) begin
      int low_entry;
      int high_entry;
      low_entry = w * elements / 32;
      high_entry = (w * elements + elements - 1) / 32;
      expected_reads.push_back({beat_value(stream_id, w / 4)[64 * (w % 4) +: 64],
                                low_entry < 32 ? scales0[8 * low_entry +: 8] : scales1[8 * (low_entry - 32) +: 8],
                                high_entry < 32 ? scales0[8 * high_entry +: 8] : scales1[8 * (high_entry - 32) +: 8]});
    end

    guard = 0;
    while (!vector_ready) begin
      @(negedge clk);
      guard++;
      if (guard > 100) begin
        $fatal(1, "load_tb: vector %0d never became ready", stream_id);
      end
    end
    read_fmt = 3'(fmt);
    for (int w = 0; w < words; w++) begin
      read_word = 1'b1;
      read_last = w == words - 1;
      @(negedge clk);
      if (int8) begin
        read_word = 1'b0;
        read_last = 1'b0;
        @(negedge clk);
      end
    end
    read_word = 1'b0;
    read_last = 1'b0;
    repeat (4) @(negedge clk);
    if (expected_reads.size() != 0) begin
      errors++;
      $display("load_tb: vector %0d lost %0d words", stream_id, expected_reads.size());
      expected_reads.delete();
    end
  endtask

  // compare each word out of the buffer
  always @(posedge clk) begin
    if (rst_n && word_valid) begin
      if (expected_reads.size() == 0) begin
        errors++;
        $display("load_tb: unexpected word out of the buffer");
      end else begin
        logic [79:0] want;
        want = expected_reads.pop_front();
        if ({word_data, word_scale_lo, word_scale_hi} !== want) begin
          errors++;
          $display("load_tb: word %h scales %h %h, expected %h scales %h %h",
                   word_data, word_scale_lo, word_scale_hi, want[79:16], want[15:8], want[7:0]);
        end
      end
    end
  end

  initial begin
    corrupt = $test$plusargs("corrupt");
    abort = 1'b0;
    errors = 0;
    errors_seen = 0;
    cycle = 0;
    last_data_accept = -100;
    rst_n = 1'b0;
    ld_valid = 1'b0;
    ld_last = 1'b0;
    ld_data = '0;
    desc_write = 1'b0;
    desc_target = 2'd0;
    desc_tile = 2'd0;
    desc_lane = 3'd0;
    desc_addr = 8'd0;
    desc_beats = 9'd0;
    job_busy = 1'b0;
    mbist_busy = 1'b0;
    read_fmt = 3'd0;
    read_word = 1'b0;
    read_last = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // route weights and weight scales to every tile
    $display("load_tb: weights and weight scales to each tile");
    for (int t = 0; t < 4; t++) begin
      load_tile(0, t, t, 16 * t, 5 + t, 10 + t);
      load_tile(1, t, 3 - t, 32 * (t % 2), 2, 20 + t);
    end

    // hold weight beats while a job runs
    $display("load_tb: weights wait for the job to end");
    job_busy = 1'b1;
    fork
      load_tile(0, 2, 1, 200, 3, 30);
      begin
        repeat (40) @(negedge clk);
        if (expected_writes.size() != 3) begin
          errors++;
          $display("load_tb: weights moved during a job");
        end
        job_busy = 1'b0;
      end
    join

    // hold beats while MBIST is busy
    $display("load_tb: beats wait for MBIST");
    fork
      load_tile(0, 1, 0, 0, 6, 31);
      begin
        repeat (6) @(negedge clk);
        mbist_busy = 1'b1;
        repeat (30) @(negedge clk);
        mbist_busy = 1'b0;
      end
    join

    // flag descriptors whose ld_last disagrees with the count
    $display("load_tb: early ld_last and missing ld_last");
    errors_seen = 0;
    expected_writes.push_back(tile_write_t'{0, 1'b0, 3'd2, 8'd8, beat_value(40, 0)});
    expected_writes.push_back(tile_write_t'{0, 1'b0, 3'd2, 8'd9, beat_value(40, 1)});
    describe(0, 0, 2, 8, 4);
    stream(40, 2, 1, 0);
    wait_unarmed();
    repeat (4) @(negedge clk);
    if (errors_seen != 1) begin
      errors++;
      $display("load_tb: early ld_last gave %0d errors", errors_seen);
    end
    load_tile(0, 3, 0, 0, 2, 41);
    errors_seen = 0;
    for (int b = 0; b < 3; b++) begin
      expected_writes.push_back(tile_write_t'{1, 1'b0, 3'd1, 8'(b), beat_value(42, b)});
    end
    describe(0, 1, 1, 0, 3);
    stream(42, 3, -1, 0);
    wait_unarmed();
    repeat (4) @(negedge clk);
    if (errors_seen != 1 || expected_writes.size() != 0) begin
      errors++;
      $display("load_tb: a count without ld_last gave %0d errors", errors_seen);
    end

    // fill both buffers, then see the third vector wait
    $display("load_tb: activation vectors through the ping-pong pair");
    load_vector(50, 13, 4, 0);
    load_vector(51, 32, 10, 1);
    if (vectors_buffered != 2 || fill_ready) begin
      errors++;
      $display("load_tb: two full buffers show %0d buffered, fill_ready %0b", vectors_buffered, fill_ready);
    end
    fork
      load_vector(52, 256, 64, 0);
      begin
        repeat (20) @(negedge clk);
        if (accepted != 0) begin
          errors++;
          $display("load_tb: a beat went into a full buffer");
        end
        read_vector(50, 0, 13, 0);
      end
    join
    read_vector(51, 2, 32, 0);
    read_vector(52, 0, 256, 0);

    // every format's scale walk, INT8 at half rate
    $display("load_tb: scale walk in each format");
    for (int fmt = 0; fmt < 7; fmt++) begin
      int words;
      words = 24 + 13 * fmt;
      load_vector(60 + fmt, words, 64, fmt % 2);
      read_vector(60 + fmt, fmt, words, fmt == 5);
    end

    // ld_ready falls in reset
    $display("load_tb: reset in mid-stream");
    for (int b = 0; b < 10; b++) begin
      expected_writes.push_back(tile_write_t'{0, 1'b0, 3'd0, 8'(b), beat_value(70, b)});
    end
    describe(0, 0, 0, 0, 100);
    fork
      stream(70, 10, -1, 0);
      begin
        repeat (8) @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        if (ld_ready || ld_armed) begin
          errors++;
          $display("load_tb: reset left the descriptor armed");
        end
        abort = 1'b1;
        rst_n = 1'b1;
      end
    join
    ld_valid = 1'b0;
    expected_writes.delete();
    repeat (4) @(negedge clk);
    if (ld_ready || ld_armed || vectors_buffered != 0) begin
      errors++;
      $display("load_tb: state left after reset");
    end

    if (errors != 0) begin
      $display("load_tb: %0d errors", errors);
      $error("LOAD FAIL");
    end else begin
      $display("LOAD PASS");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #200000;
    $display("load_tb: timeout");
    $error("LOAD FAIL");
    $finish;
  end

endmodule

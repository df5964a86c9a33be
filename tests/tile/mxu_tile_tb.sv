// Tile unit testbench
`timescale 1ns / 1ps

module mxu_tile_tb;
  import mxu_pkg::*;

  localparam int MAX_VECTORS = 4;

  logic             clk = 1'b0;
  logic             rst_n;
  logic             wr_valid;
  logic             wr_target;
  logic [2:0]       wr_lane;
  logic [7:0]       wr_addr;
  logic [255:0]     wr_data;
  logic             act_valid;
  logic [63:0]      act_data;
  logic [7:0]       act_scale_lo;
  logic [7:0]       act_scale_hi;
  logic [2:0]       job_fmt;
  logic [8:0]       job_k;
  logic [6:0]       job_entries;
  logic             job_go;
  logic             job_first;
  logic             out_valid;
  logic [63:0]      out_data;
  logic             mbist_run;
  logic             mbist_clear;
  logic             mbist_read;
  logic             mbist_write;
  logic [7:0]       mbist_addr;
  logic             mbist_data;
  logic             mbist_expect;
  logic [LANES:0]   mbist_fail;
  logic             scan_en;
  logic             scan_mode;
  logic [3:0]       scan_in;
  logic [3:0]       scan_out;

  mxu_tile dut (.*);

  always #0.5555 clk = !clk;

  // lane ports seen from outside
  logic [LANES-1:0] probe_valid;
  logic [LANES-1:0] probe_half;
  logic [LANES-1:0] probe_first;
  logic [LANES-1:0] probe_last;
  logic [2:0]       probe_fmt [LANES];
  logic [63:0]      probe_weight [LANES];
  logic [63:0]      probe_act [LANES];
  logic [7:0]       probe_wscale_lo [LANES];
  logic [7:0]       probe_wscale_hi [LANES];
  logic [7:0]       probe_ascale_lo [LANES];
  logic [7:0]       probe_ascale_hi [LANES];
  logic [4:0]       probe_split [LANES];
  logic [LANES-1:0] probe_out_valid;
  logic [63:0]      probe_out_result [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_probe
    assign probe_valid[l] = dut.g_lane[l].u_lane.in_valid;
    assign probe_half[l] = dut.g_lane[l].u_lane.in_half;
    assign probe_first[l] = dut.g_lane[l].u_lane.in_first;
    assign probe_last[l] = dut.g_lane[l].u_lane.in_last;
    assign probe_fmt[l] = dut.g_lane[l].u_lane.in_fmt;
    assign probe_weight[l] = dut.g_lane[l].u_lane.in_weight;
    assign probe_act[l] = dut.g_lane[l].u_lane.in_act;
    assign probe_wscale_lo[l] = dut.g_lane[l].u_lane.in_wscale_lo;
    assign probe_wscale_hi[l] = dut.g_lane[l].u_lane.in_wscale_hi;
    assign probe_ascale_lo[l] = dut.g_lane[l].u_lane.in_ascale_lo;
    assign probe_ascale_hi[l] = dut.g_lane[l].u_lane.in_ascale_hi;
    assign probe_split[l] = dut.g_lane[l].u_lane.in_split;
    assign probe_out_valid[l] = dut.g_lane[l].u_lane.out_valid;
    assign probe_out_result[l] = dut.g_lane[l].u_lane.out_result;
  end

  // contents the tile should hold
  logic [63:0] weight_shadow [LANES][256];
  logic [7:0]  scale_shadow [LANES][64];

  typedef struct packed {
    logic [7:0]  row;
    logic [7:0]  word;
    logic        half;
    logic        first;
    logic        last;
    logic [63:0] act;
    logic [7:0]  act_low;
    logic [7:0]  act_high;
    logic [5:0]  low_entry;
    logic [5:0]  high_entry;
    logic [4:0]  split;
  } word_event_t;

  typedef struct packed {
    logic        known;
    logic [63:0] value;
  } model_result_t;

  word_event_t   expected_words [$];
  model_result_t model_results [$];
  logic [63:0]   drain_values [$];
  longint        drain_due [$];

  int          current_fmt;
  int          current_k;
  int          current_entries;
  longint      cycle = 0;
  int          errors = 0;
  int          words_checked = 0;
  int          results_checked = 0;
  int          model_checked = 0;

  logic [63:0] vector_words [MAX_VECTORS][256];
  logic [7:0]  vector_scales [MAX_VECTORS][64];

  function automatic int elements_per_word(int fmt);
    case (fmt)
      2, 3: return 10;
      4, 6: return 16;
      default: return 8;
    endcase
  endfunction

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // check the lane inputs against the expected word order
  always @(negedge clk) begin
    if (rst_n) begin
      for (int l = 1; l < LANES; l++) begin
        if (probe_valid[l] !== probe_valid[0]) begin
          fail($sformatf("lane %0d in_valid differs from lane 0", l));
        end
      end

      if (probe_valid[0] === 1'b1) begin
        if (expected_words.size() == 0) begin
          fail("lane word without a pass");
        end else begin
          word_event_t expected;
          int address;
          expected = expected_words.pop_front();
          address = expected.row * current_k + expected.word;
          words_checked++;
          for (int l = 0; l < LANES; l++) begin
            logic [7:0] weight_low;
            logic [7:0] weight_high;
            weight_low = scale_shadow[l][expected.row * current_entries + expected.low_entry];
            weight_high = scale_shadow[l][expected.row * current_entries + expected.high_entry];
            if (probe_weight[l] !== weight_shadow[l][address]
                || probe_act[l] !== expected.act
                || probe_wscale_lo[l] !== weight_low
                || probe_wscale_hi[l] !== weight_high
                || probe_ascale_lo[l] !== expected.act_low
                || probe_ascale_hi[l] !== expected.act_high
                || probe_split[l] !== expected.split
                || probe_half[l] !== expected.half
                || probe_first[l] !== expected.first
                || probe_last[l] !== expected.last
                || probe_fmt[l] !== 3'(current_fmt)) begin
              fail($sformatf({"lane %0d row %0d word %0d half %0d: weight %h/%h act %h/%h",
                              " wscale %h %h/%h %h ascale %h %h/%h %h split %0d/%0d first %b/%b last %b/%b"},
                             l, expected.row, expected.word, expected.half,
                             probe_weight[l], weight_shadow[l][address], probe_act[l], expected.act,
                             probe_wscale_lo[l], probe_wscale_hi[l], weight_low, weight_high,
                             probe_ascale_lo[l], probe_ascale_hi[l], expected.act_low, expected.act_high,
                             probe_split[l], expected.split, probe_first[l], expected.first,
                             probe_last[l], expected.last));
            end
          end
        end
      end else if (probe_first[0] === 1'b1 || probe_last[0] === 1'b1) begin
        fail("in_first or in_last without in_valid");
      end
    end
  end

  // check the result order and timing at the tile output
  always @(negedge clk) begin
    if (rst_n) begin
      for (int l = 1; l < LANES; l++) begin
        if (probe_out_valid[l] !== probe_out_valid[0]) begin
          fail($sformatf("lane %0d out_valid differs from lane 0", l));
        end
      end

      if (probe_out_valid[0] === 1'b1) begin
        for (int l = 0; l < LANES; l++) begin
          drain_values.push_back(probe_out_result[l]);
          drain_due.push_back(cycle + 1 + l);
        end
      end

      if (out_valid === 1'b1) begin
        if (drain_values.size() == 0) begin
          fail("out_valid with no lane result");
        end else begin
          logic [63:0] value;
          longint due;
          model_result_t model;
          value = drain_values.pop_front();
          due = drain_due.pop_front();
          results_checked++;
          if (out_data !== value || cycle != due) begin
            fail($sformatf("out_data %h at cycle %0d, lane result %h due at %0d", out_data, cycle, value, due));
          end
          if (model_results.size() == 0) begin
            fail("more results than the vectors list");
          end else begin
            model = model_results.pop_front();
            if (model.known) begin
              model_checked++;
              if (out_data !== model.value) begin
                fail($sformatf("out_data %h, model %h", out_data, model.value));
              end
            end
          end
        end
      end else if (out_valid !== 1'b0) begin
        fail("out_valid unknown");
      end else if (drain_due.size() != 0 && drain_due[0] <= cycle) begin
        fail("lane result not sent in its cycle");
      end
    end
  end

  // drive idle inputs with noise so that only the valid strobes count
  task automatic idle_inputs();
    wr_valid <= 1'b0;
    wr_target <= 1'($urandom);
    wr_lane <= 3'($urandom);
    wr_addr <= 8'($urandom);
    wr_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    act_valid <= 1'b0;
    act_data <= {$urandom, $urandom};
    act_scale_lo <= 8'($urandom);
    act_scale_hi <= 8'($urandom);
    job_go <= 1'b0;
    job_first <= 1'($urandom);
  endtask

  task automatic mbist_idle();
    mbist_clear <= 1'b0;
    mbist_read <= 1'b0;
    mbist_write <= 1'b0;
    mbist_addr <= 8'd0;
    mbist_data <= 1'b0;
    mbist_expect <= 1'b0;
  endtask

  task automatic mbist_access(logic write, logic [7:0] address, logic value);
    @(posedge clk);
    mbist_idle();
    mbist_read <= !write;
    mbist_write <= write;
    mbist_addr <= address;
    mbist_data <= value;
    mbist_expect <= value;
  endtask

  task automatic mbist_settle();
    @(posedge clk);
    mbist_idle();
    repeat (6) @(posedge clk);
  endtask

  // write and read back through the test port of every bank
  task automatic run_mbist();
    $display("mbist: write, read and compare on all %0d banks", LANES + 1);
    @(posedge clk);
    mbist_run <= 1'b1;
    mbist_idle();
    mbist_clear <= 1'b1;
    for (int a = 0; a < 4; a++) begin
      mbist_access(1'b1, 8'(a), a[0]);
    end
    for (int a = 0; a < 4; a++) begin
      mbist_access(1'b0, 8'(a), a[0]);
    end
    mbist_settle();
    if (mbist_fail !== '0) begin
      fail($sformatf("mbist_fail %b after matching reads", mbist_fail));
    end

    mbist_access(1'b0, 8'd1, 1'b0);
    mbist_settle();
    if (mbist_fail !== '1) begin
      fail($sformatf("mbist_fail %b after a mismatching read", mbist_fail));
    end

    @(posedge clk);
    mbist_clear <= 1'b1;
    mbist_settle();
    if (mbist_fail !== '0) begin
      fail($sformatf("mbist_fail %b after clear", mbist_fail));
    end
    mbist_run <= 1'b0;
    @(posedge clk);
  endtask

  // apply one load beat and keep the shadow copy in step
  task automatic load_beat(int target, int lane, int address, logic [255:0] beat);
    @(posedge clk);
    idle_inputs();
    wr_valid <= 1'b1;
    wr_target <= 1'(target);
    wr_lane <= 3'(lane);
    wr_addr <= 8'(address);
    wr_data <= beat;
    if (target == 0) begin
      for (int w = 0; w < 4; w++) begin
        if (lane + w < LANES) begin
          weight_shadow[lane + w][address] = beat[64 * w +: 64];
        end
      end
    end else if (lane < LANES) begin
      for (int b = 0; b < 32; b++) begin
        scale_shadow[lane][(address & 32) + b] = beat[8 * b +: 8];
      end
    end
  endtask

  // one pass: the go, the broadcast in pass 0, and the words the lanes must see
  task automatic run_pass(int vector, int row, int gap);
    int elements;
    int steps;
    int cycles;
    int spacing;
    elements = elements_per_word(current_fmt);
    steps = current_fmt == 5 ? 2 : 1;
    cycles = current_k * steps;
    spacing = (cycles > LANES ? cycles : LANES) + gap;

    for (int w = 0; w < current_k; w++) begin
      for (int h = 0; h < steps; h++) begin
        word_event_t expected;
        int first_slot;
        first_slot = w * elements;
        expected.row = 8'(row);
        expected.word = 8'(w);
        expected.half = 1'(h);
        expected.first = (w == 0) && (h == 0);
        expected.last = (w == current_k - 1) && (h == steps - 1);
        expected.act = vector_words[vector][w];
        expected.low_entry = 6'(first_slot / 32);
        expected.high_entry = 6'((first_slot + elements - 1) / 32);
        expected.act_low = vector_scales[vector][expected.low_entry];
        expected.act_high = vector_scales[vector][expected.high_entry];
        expected.split = expected.low_entry == expected.high_entry ? 5'(elements) : 5'(32 * (expected.low_entry + 1) - first_slot);
        expected_words.push_back(expected);
      end
    end

    for (int c = 0; c < spacing; c++) begin
      @(posedge clk);
      idle_inputs();
      if (c == 0) begin
        job_go <= 1'b1;
        job_first <= row == 0;
      end
      if (row == 0 && c < cycles && c % steps == 0) begin
        act_valid <= 1'b1;
        act_data <= vector_words[vector][c / steps];
        act_scale_lo <= vector_scales[vector][(c / steps * elements) / 32];
        act_scale_hi <= vector_scales[vector][(c / steps * elements + elements - 1) / 32];
      end
    end
  endtask

  // read a job and its vectors, then run every pass
  task automatic run_job(int fd);
    int fmt;
    int words;
    int rows;
    int entries;
    int vectors;
    int gap;
    int known;
    string keyword;
    logic [63:0] value;
    logic [7:0] scale;

    void'($fscanf(fd, "%d %d %d %d %d %d", fmt, words, rows, entries, vectors, gap));
    $display("job: format %0d, K %0d, R %0d, E %0d, V %0d, gap %0d", fmt, words, rows, entries, vectors, gap);
    if (vectors > MAX_VECTORS) begin
      fail("too many vectors in one job");
      return;
    end

    for (int v = 0; v < vectors; v++) begin
      void'($fscanf(fd, "%s", keyword));
      for (int e = 0; e < entries; e++) begin
        void'($fscanf(fd, "%h", scale));
        vector_scales[v][e] = scale;
      end
      for (int w = 0; w < words; w++) begin
        void'($fscanf(fd, "%s %h", keyword, value));
        vector_words[v][w] = value;
      end
      for (int i = 0; i < rows * LANES; i++) begin
        model_result_t model;
        void'($fscanf(fd, "%s %d %h", keyword, known, value));
        model.known = known != 0;
        model.value = value;
        model_results.push_back(model);
      end
    end

    @(posedge clk);
    idle_inputs();
    job_fmt <= 3'(fmt);
    job_k <= 9'(words);
    job_entries <= 7'(entries);
    current_fmt = fmt;
    current_k = words;
    current_entries = entries;
    repeat (2) @(posedge clk);

    for (int v = 0; v < vectors; v++) begin
      for (int r = 0; r < rows; r++) begin
        run_pass(v, r, gap);
      end
    end

    // let the last results drain before loads may follow
    repeat (20 + 2 * LANES) begin
      @(posedge clk);
      idle_inputs();
    end
    if (expected_words.size() != 0 || drain_values.size() != 0) begin
      fail($sformatf("%0d words and %0d results still pending after the job", expected_words.size(), drain_values.size()));
      expected_words.delete();
      drain_values.delete();
      drain_due.delete();
    end
  endtask

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    string path;
    string keyword;
    int fd;
    int lanes;
    int target;
    int lane;
    int address;
    logic [255:0] beat;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/tile/vectors.txt";
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $finish;
    end

    // reset with noise on the inputs
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 4'd0;
    mbist_run = 1'b0;
    mbist_idle();
    idle_inputs();
    job_fmt = 3'd0;
    job_k = 9'd1;
    job_entries = 7'd1;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (out_valid !== 1'b0 || mbist_fail !== '0 || scan_out !== 4'd0) begin
      fail("outputs not idle after reset");
    end

    while ($fscanf(fd, "%s", keyword) == 1) begin
      if (keyword == "lanes") begin
        void'($fscanf(fd, "%d", lanes));
        if (lanes != LANES) begin
          fail($sformatf("vectors are for %0d lanes, the tile has %0d", lanes, LANES));
        end
      end else if (keyword == "mbist") begin
        run_mbist();
      end else if (keyword == "load") begin
        void'($fscanf(fd, "%d %d %d %h", target, lane, address, beat));
        load_beat(target, lane, address, beat);
      end else if (keyword == "job") begin
        run_job(fd);
      end else if (keyword == "end") begin
        break;
      end else begin
        fail($sformatf("unknown record %s", keyword));
        break;
      end
    end
    $fclose(fd);

    $display("checked %0d lane words, %0d results in order, %0d against the model", words_checked, results_checked, model_checked);
    if (model_results.size() != 0) begin
      fail($sformatf("%0d listed results never came out", model_results.size()));
    end
    if (words_checked == 0 || results_checked == 0) begin
      fail("nothing was checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

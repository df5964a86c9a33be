// Test vector replay testbench
module vector_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks, periods in ns as the vectors set them
  real clk_period = 1.111;
  real pclk_period = 10.0;
  real tck_period = 40.0;
  bit pclk_follows_clk = 1'b0;

  logic clk = 1'b0;
  logic pclk_free = 1'b0;
  logic tck = 1'b0;
  wire  pclk = pclk_follows_clk ? clk : pclk_free;

  // resets asserted and test pins idle until the vectors drive them
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // functional inputs held idle
  logic         ld_valid = 1'b0;
  logic [255:0] ld_data = '0;
  logic         ld_last = 1'b0;
  logic         res_ready = 1'b0;
  logic         pt_in_valid = 1'b0;
  logic [255:0] pt_in_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

  // outputs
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
    .pt_in_valid (pt_in_valid),
    .pt_in_data  (pt_in_data),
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Start tck and pclk off the clk grid, so that no edges of unrelated clocks
  // fall in the same time step.
  initial begin
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(pclk_period / 2.0) pclk_free = ~pclk_free;
  end

  initial begin
    #1.3;
    forever #(tck_period / 2.0) tck = ~tck;
  end

  longint clk_cycle = 0;
  longint tck_cycle = 0;
  longint scan_cycle = 0;

  always @(posedge clk) clk_cycle++;
  always @(posedge tck) tck_cycle++;

  string lines [$];
  string vector_file;
  int compares = 0;
  int mismatches = 0;
  int loop_misses = 0;
  int in_loop = 0;
  int errors = 0;

  localparam int PRINT_LIMIT = 25;

  task automatic error(input int index, input string text);
    errors++;
    $display("vector_tb: ERROR line %0d: %s", index + 1, text);
  endtask

  // Compare one output bit with a vector character: 0, 1, or X for no compare.
  // An unknown output never matches 0 or 1.
  task automatic compare(input int index, input byte expected, input logic observed, input string what);
    bit good;
    if (expected == "X" || expected == "x") begin
      return;
    end
    good = (expected == "0") ? (observed === 1'b0) : (observed === 1'b1);
    compares++;
    if (good) begin
      return;
    end
    if (in_loop != 0) begin
      loop_misses++;
      return;
    end
    mismatches++;
    if (mismatches <= PRINT_LIMIT) begin
      $display("vector_tb: MISMATCH line %0d %s expected %s got %b at %0.3f ns", index + 1, what,
               string'(expected), observed, $realtime);
    end
  endtask

  function automatic bit bits_valid(input string text, input bit outputs);
    for (int position = 0; position < text.len(); position++) begin
      if (!(text[position] inside {"0", "1"}) && !(outputs && (text[position] inside {"X", "x"}))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // one TCK cycle a character: TMS and TDI after the falling edge, TDO at the rising edge
  task automatic run_jtag(input int index, input string tms, input string tdi, input string tdo, input string name);
    string seen = "";
    if (tms.len() == 0 || tdi.len() != tms.len() || tdo.len() != tms.len()
        || !bits_valid(tms, 1'b0) || !bits_valid(tdi, 1'b0) || !bits_valid(tdo, 1'b1)) begin
      error(index, "jtag needs TMS, TDI and TDO strings of one length");
      return;
    end
    for (int position = 0; position < tms.len(); position++) begin
      @(negedge tck);
      jtag_tms = (tms[position] == "1");
      jtag_tdi = (tdi[position] == "1");
      @(posedge tck);
      seen = {seen, $sformatf("%b", jtag_tdo)};
      compare(index, tdo[position], jtag_tdo, $sformatf("jtag_tdo bit %0d", position));
    end
    if (name != "") begin
      $display("tdo %s %s", name, seen);
    end
  endtask

  // one clk cycle a repeat: scan_out compared and scan_in driven at the falling edge
  task automatic run_scan(input int index, input string pins, input string expected, input int count);
    if (pins.len() != 16 || expected.len() != 16 || !bits_valid(pins, 1'b0) || !bits_valid(expected, 1'b1)
        || count < 1) begin
      error(index, "scan needs 16 scan_in and 16 scan_out characters and a positive count");
      return;
    end
    repeat (count) begin
      @(negedge clk);
      $display("scan_out %0d %b", scan_cycle, scan_out);
      for (int chain = 0; chain < 16; chain++) begin
        compare(index, expected[15 - chain], scan_out[chain], $sformatf("scan cycle %0d scan_out[%0d]", scan_cycle,
                                                                       chain));
        scan_in[chain] = (pins[15 - chain] == "1");
      end
      scan_cycle++;
    end
  endtask

  task automatic set_pin(input int index, input string pin, input string value);
    logic level;
    if (value != "0" && value != "1") begin
      error(index, $sformatf("set %s needs 0 or 1", pin));
      return;
    end
    level = (value == "1");
    @(negedge clk);
    case (pin)
      "rst_n":   rst_n = level;
      "presetn": presetn = level;
      "trst_n":  trst_n = level;
      "scan_en": scan_en = level;
      default:   error(index, $sformatf("no pin %s to set", pin));
    endcase
  endtask

  task automatic set_clock(input int index, input string name, input string value);
    real period;
    if (name == "pclk" && value == "clk") begin
      pclk_follows_clk = 1'b1;
      return;
    end
    period = value.atoreal();
    if (period <= 0.0) begin
      error(index, $sformatf("clock %s needs a period in ns", name));
      return;
    end
    case (name)
      "clk":   clk_period = period;
      "pclk": begin
        pclk_period = period;
        pclk_follows_clk = 1'b0;
      end
      "tck":   tck_period = period;
      default: error(index, $sformatf("no clock %s", name));
    endcase
  endtask

  // matching endloop of the loop at first
  function automatic int loop_end(input int first);
    string word;
    for (int index = first + 1; index < lines.size(); index++) begin
      word = "";
      void'($sscanf(lines[index], "%s", word));
      if (word == "endloop") begin
        return index;
      end
      if (word == "loop" || word == "end" || word == "block") begin
        return -1;
      end
    end
    return -1;
  endfunction

  // Replay lines first to last. A loop repeats its body until a pass has no
  // mismatch, at most its count of times.
  task automatic run_lines(input int first, input int last);
    string word;
    string field [4];
    int fields;
    int count;
    int index = first;
    while (index <= last) begin
      word = "";
      foreach (field[position]) begin
        field[position] = "";
      end
      fields = $sscanf(lines[index], "%s %s %s %s %s", word, field[0], field[1], field[2], field[3]);
      if (fields <= 0 || word.substr(0, 0) == "#") begin
        index++;
        continue;
      end
      case (word)
        "clock": set_clock(index, field[0], field[1]);
        "set":   set_pin(index, field[0], field[1]);
        "wait": begin
          count = field[1].atoi();
          if (field[0] == "clk" && count > 0) begin
            repeat (count) @(posedge clk);
          end else if (field[0] == "tck" && count > 0) begin
            repeat (count) @(posedge tck);
          end else begin
            error(index, "wait needs clk or tck and a count");
          end
        end
        "jtag":  run_jtag(index, field[0], field[1], field[2], field[3]);
        "scan":  run_scan(index, field[0], field[1], fields > 3 ? field[2].atoi() : 1);
        "mark": begin
          $display("mark %s clk %0d tck %0d time %0.3f", field[0], clk_cycle, tck_cycle, $realtime);
        end
        "loop": begin
          int stop = loop_end(index);
          int passes = 0;
          count = field[0].atoi();
          if (stop < 0 || count < 1 || in_loop != 0) begin
            error(index, "loop needs a count and an endloop, and may not nest");
            return;
          end
          in_loop = 1;
          do begin
            loop_misses = 0;
            run_lines(index + 1, stop - 1);
            passes++;
          end while (loop_misses != 0 && passes < count);
          in_loop = 0;
          $display("loop line %0d: %0d passes, %s", index + 1, passes, loop_misses == 0 ? "matched" : "no match");
          if (loop_misses != 0) begin
            mismatches++;
            $display("vector_tb: MISMATCH line %0d loop without a matching pass in %0d", index + 1, count);
          end
          index = stop;
        end
        default: error(index, $sformatf("unknown statement %s", word));
      endcase
      index++;
    end
  endtask

  function automatic int block_start(input string name);
    string word;
    string label;
    foreach (lines[index]) begin
      word = "";
      label = "";
      void'($sscanf(lines[index], "%s %s", word, label));
      if (word == "block" && label == name) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int block_end(input int first);
    string word;
    for (int index = first + 1; index < lines.size(); index++) begin
      word = "";
      void'($sscanf(lines[index], "%s", word));
      if (word == "end") begin
        return index;
      end
    end
    return -1;
  endfunction

  // time limit of the run
  real limit_us = 2000.0;

  initial begin
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("vector_tb: FAIL time-out after %0.1f us", limit_us);
    $fatal(1, "vector_tb: time-out");
  end

  initial begin
    int file;
    string line;
    string blocks;
    string name;
    int first;
    int last;

    // read the vectors
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("blocks=%s", blocks)) begin
      $display("vector_tb: FAIL +vectors=FILE and +blocks=NAME,... are needed");
      $fatal(1, "vector_tb: no vectors");
    end
    file = $fopen(vector_file, "r");
    if (file == 0) begin
      $display("vector_tb: FAIL cannot open %s", vector_file);
      $fatal(1, "vector_tb: no vectors");
    end
    while ($fgets(line, file)) begin
      lines.push_back(line);
    end
    $fclose(file);
    $display("vector_tb: %0d lines from %s", lines.size(), vector_file);

    // replay the blocks in the order given
    blocks = {blocks, ","};
    name = "";
    for (int position = 0; position < blocks.len(); position++) begin
      if (blocks[position] != ",") begin
        name = {name, blocks.substr(position, position)};
        continue;
      end
      first = block_start(name);
      last = first < 0 ? -1 : block_end(first);
      if (last < 0) begin
        errors++;
        $display("vector_tb: ERROR no block %s with an end", name);
        break;
      end
      $display("vector_tb: block %s, lines %0d to %0d, at %0.3f ns", name, first + 1, last + 1, $realtime);
      run_lines(first + 1, last - 1);
      name = "";
      if (errors != 0) begin
        break;
      end
    end

    $display("vector_tb: %0d compares, %0d mismatches, %0d errors, clk %0d tck %0d scan %0d cycles",
             compares, mismatches, errors, clk_cycle, tck_cycle, scan_cycle);
    if (compares == 0 || mismatches != 0 || errors != 0) begin
      $display("vector_tb: FAIL");
      $fatal(1, "vector_tb: failed");
    end
    $display("vector_tb: PASS");
    $finish;
  end

endmodule

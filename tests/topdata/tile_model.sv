// Tile model for the data path tests
`timescale 1ns / 1ps

module tile_model
  import mxu_pkg::*;
#(
  parameter int TILE = 0,
  parameter int LATENCY = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        act_valid,
  input  logic [63:0] act_data,
  input  logic [7:0]  act_scale_lo,
  input  logic [7:0]  act_scale_hi,
  input  logic [2:0]  job_fmt,
  input  logic [8:0]  job_k,
  input  logic [6:0]  job_entries,
  input  logic        job_go,
  input  logic        job_first,
  output logic        out_valid,
  output logic [63:0] out_data
);

  int          errors;
  int          cycle;
  int          last_go;
  int          passes;
  int          vectors;
  int          word;
  int          word_due;
  bit          receiving;
  int          step;
  int          elements;
  int          result_due [int];
  logic [63:0] result_word [int];

  // word and scales that the buffer holds for a vector, the same rule as the testbench
  function automatic logic [63:0] vector_word(int vector, int index);
    return {16'hD00D, 16'(vector), 16'(index), 16'(vector * 31 + index)};
  endfunction

  function automatic logic [7:0] vector_scale(int vector, int entry);
    return 8'(vector * 5 + entry * 3 + 1);
  endfunction

  // BF16 code that names a result, encoded so the conversion is exact
  function automatic logic [15:0] result_code(int pass, int lane, int tile);
    int id;
    id = ((pass * LANES + lane) * 4 + tile) % (254 * 128);
    return {1'b0, 8'(1 + id / 128), 7'(id % 128)};
  endfunction

  function automatic logic [63:0] raw_of(logic [15:0] code);
    logic [39:0] value;
    logic [11:0] exponent;
    value = 40'(128 + code[6:0]);
    exponent = 12'(int'(code[14:7]) - 134);
    return {9'd0, 3'd0, exponent, value};
  endfunction

  initial begin
    errors = 0;
    cycle = 0;
    last_go = -1000;
    passes = 0;
    vectors = 0;
    receiving = 0;
  end

  always_comb begin
    unique case (job_fmt)
      FMT_E2M3, FMT_E3M2: elements = 10;
      FMT_E2M1, FMT_INT4: elements = 16;
      default: elements = 8;
    endcase
    step = job_fmt == FMT_INT8 ? 2 : 1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      receiving <= 0;
    end else begin
      // check the pass spacing at every go
      if (job_go) begin
        int length;
        int spacing;
        length = int'(job_k) * step;
        spacing = length > LANES ? length : LANES;
        if (cycle - last_go < spacing) begin
          errors++;
          $display("tile_model %0d: go %0d cycles after the last, at least %0d needed", TILE, cycle - last_go, spacing);
        end
        if (receiving) begin
          errors++;
          $display("tile_model %0d: go before the vector's words were all taken", TILE);
        end
        last_go <= cycle;
        result_due[cycle + length + LATENCY] = passes;
        passes <= passes + 1;
        if (job_first) begin
          receiving <= 1;
          word = 0;
          word_due = cycle;
        end
      end

      // take the broadcast words at their cadence
      if (act_valid) begin
        if (!(receiving || (job_go && job_first)) || cycle != word_due) begin
          errors++;
          $display("tile_model %0d: word at cycle %0d, expected at %0d", TILE, cycle, word_due);
        end else begin
          int low_entry;
          int high_entry;
          int vector;
          vector = vectors;
          low_entry = word * elements / 32;
          high_entry = (word * elements + elements - 1) / 32;
          if (act_data !== vector_word(vector, word) || act_scale_lo !== vector_scale(vector, low_entry) ||
              act_scale_hi !== vector_scale(vector, high_entry)) begin
            errors++;
            $display("tile_model %0d: vector %0d word %0d is %h scales %h %h, expected %h scales %h %h", TILE, vector, word,
                     act_data, act_scale_lo, act_scale_hi, vector_word(vector, word), vector_scale(vector, low_entry),
                     vector_scale(vector, high_entry));
          end
          word = word + 1;
          word_due = cycle + step;
          if (word == int'(job_k)) begin
            receiving <= 0;
            vectors <= vectors + 1;
          end
        end
      end else if ((receiving || (job_go && job_first)) && cycle == word_due) begin
        errors++;
        $display("tile_model %0d: word %0d missing at cycle %0d", TILE, word, cycle);
      end
    end
  end

  // send lane j's result j cycles after the close
  always @(posedge clk) begin
    out_valid <= 1'b0;
    out_data <= 64'hDEAD_BEEF_DEAD_BEEF;
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (result_due.exists(cycle - lane)) begin
          out_valid <= 1'b1;
          out_data <= raw_of(result_code(result_due[cycle - lane], lane, TILE));
        end
      end
      for (int lane = 1; lane < LANES; lane++) begin
        if (result_due.exists(cycle) && result_due.exists(cycle - lane)) begin
          errors++;
          $display("tile_model %0d: row closes %0d cycles apart", TILE, lane);
        end
      end
    end
  end

endmodule

// Tile controller
module mxu_tile_ctrl
  import mxu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             wr_valid,
  input  logic             wr_target,
  input  logic [2:0]       wr_lane,
  input  logic [7:0]       wr_addr,

  input  logic [2:0]       job_fmt,
  input  logic [8:0]       job_k,
  input  logic [6:0]       job_entries,
  input  logic             job_go,
  input  logic             job_first,

  output logic [LANES-1:0] weight_ce,
  output logic [LANES-1:0] weight_we,
  output logic [7:0]       weight_addr,
  output logic [LANES-1:0] weight_scale_beat,

  output logic             act_ce,
  output logic             act_we,
  output logic [7:0]       act_addr,

  output logic             scale_load,
  output logic             scale_shift,
  output logic             scale_low_upcoming,
  output logic             scale_high_upcoming,
  output logic [5:0]       weight_scale_index,
  output logic [5:0]       act_scale_index,
  output logic             act_scale_write,
  output logic [5:0]       act_scale_entry,
  output logic             act_direct,

  output logic             lane_valid,
  output logic             lane_half,
  output logic             lane_first,
  output logic             lane_last,
  output logic [4:0]       lane_split
);

  logic [5:0] elements;
  logic       int8;

  logic       run;
  logic       half;
  logic       start;
  logic       first_pass;
  logic [7:0] word;
  logic [4:0] slot;
  logic       word_done;
  logic       word_final;
  logic       run_next;
  logic       half_next;
  logic       read_next;
  logic       first_pass_next;
  logic       weight_load;

  logic       slot_fresh;
  logic       slot_straddle;

  logic       stage_valid;
  logic       stage_done;
  logic       stage_half;
  logic       stage_first;
  logic       stage_last;
  logic       stage_first_pass;
  logic [4:0] stage_slot;
  logic       stage_fresh;
  logic       stage_straddle;
  logic       stage_advance;

  logic [5:0] weight_scale_base;
  logic [5:0] weight_scale_following;

  // decode the format
  always_comb begin
    unique case (job_fmt)
      FMT_E2M3, FMT_E3M2: elements = 6'd10;
      FMT_E2M1, FMT_INT4: elements = 6'd16;
      default: elements = 6'd8;
    endcase
  end

  assign int8 = job_fmt == FMT_INT8;

  // step through the words of a pass
  assign word_done = run && (half || !int8);
  assign word_final = {1'b0, word} + 9'd1 == job_k;

  always_comb begin
    run_next = run;
    half_next = half;
    if (job_go) begin
      run_next = 1'b1;
      half_next = 1'b0;
    end else if (run && int8 && !half) begin
      half_next = 1'b1;
    end else if (word_done) begin
      run_next = !word_final;
      half_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      half <= 1'b0;
      start <= 1'b0;
    end else begin
      run <= run_next;
      half <= half_next;
      start <= job_go;
    end
  end

  always_ff @(posedge clk) begin
    if (job_go) begin
      word <= 8'd0;
      slot <= 5'd0;
    end else if (word_done && !word_final) begin
      word <= word + 8'd1;
      slot <= slot + elements[4:0];
    end
  end

  assign first_pass_next = job_go ? job_first : first_pass;

  always_ff @(posedge clk) begin
    first_pass <= first_pass_next;
  end

  // address the weight banks for loads and passes
  assign weight_load = wr_valid && !wr_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_addr <= 8'd0;
    end else if (weight_load) begin
      weight_addr <= wr_addr;
    end else if (job_go) begin
      weight_addr <= job_first ? 8'd0 : weight_addr + 8'd1;
    end else if (word_done && !word_final) begin
      weight_addr <= weight_addr + 8'd1;
    end
  end

  // enable the banks once a word
  assign read_next = run_next && !half_next;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_write;

    assign lane_write = weight_load && ({1'b0, wr_lane} <= 4'(l)) && ({1'b0, wr_lane} + 4'd4 > 4'(l));
    assign weight_scale_beat[l] = wr_valid && wr_target && (wr_lane == 3'(l));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        weight_ce[l] <= 1'b0;
        weight_we[l] <= 1'b0;
      end else begin
        weight_ce[l] <= lane_write || read_next;
        weight_we[l] <= lane_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_ce <= 1'b0;
      act_we <= 1'b0;
    end else begin
      act_ce <= read_next;
      act_we <= read_next && first_pass_next;
    end
  end

  assign act_addr = word;

  // follow each word through the bank read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_done <= 1'b0;
    end else begin
      stage_valid <= run;
      stage_done <= word_done;
    end
  end

  // place the word against the scale blocks
  assign slot_fresh = slot == 5'd0;
  assign slot_straddle = {1'b0, slot} + elements > 6'd32;

  always_ff @(posedge clk) begin
    stage_half <= half;
    stage_first <= (word == 8'd0) && !half;
    stage_last <= word_final && (half || !int8);
    stage_first_pass <= first_pass;
    stage_slot <= slot;
    stage_fresh <= slot_fresh;
    stage_straddle <= slot_straddle;
  end

  assign stage_advance = stage_done && (stage_fresh || stage_straddle);

  assign scale_load = start || stage_advance;
  assign scale_shift = stage_advance;
  assign scale_low_upcoming = stage_fresh;
  assign scale_high_upcoming = stage_fresh || stage_straddle;

  // find the first weight scale entry of each row
  always_ff @(posedge clk) begin
    if (job_go) begin
      weight_scale_base <= job_first ? 6'd0 : weight_scale_following;
    end
  end

  always_ff @(posedge clk) begin
    weight_scale_following <= weight_scale_base + job_entries[5:0];
  end

  // Keep the index of the next read in a register, one step ahead, because
  // the store's 64-way read leaves no time for an adder in front of it.
  always_ff @(posedge clk) begin
    if (job_go) begin
      weight_scale_index <= job_first ? 6'd0 : weight_scale_following;
      act_scale_index <= 6'd0;
    end else if (scale_load) begin
      weight_scale_index <= weight_scale_index + 6'd1;
      act_scale_index <= act_scale_index + 6'd1;
    end
  end

  // record the high scale of every word that opens an entry
  always_ff @(posedge clk) begin
    if (scale_load) begin
      act_scale_entry <= act_scale_index;
    end
  end

  assign act_scale_write = stage_advance && stage_first_pass;
  assign act_direct = stage_first_pass;

  // drive the lane inputs beside the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
    end else begin
      lane_valid <= stage_valid;
      lane_first <= stage_valid && stage_first;
      lane_last <= stage_valid && stage_last;
    end
  end

  always_ff @(posedge clk) begin
    lane_half <= stage_half;
    lane_split <= stage_straddle ? 5'(6'd32 - {1'b0, stage_slot}) : elements[4:0];
  end

endmodule

// MXU tile
module mxu_tile
  import mxu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             wr_valid,
  input  logic             wr_target,
  input  logic [2:0]       wr_lane,
  input  logic [7:0]       wr_addr,
  input  logic [255:0]     wr_data,

  input  logic             act_valid,
  input  logic [63:0]      act_data,
  input  logic [7:0]       act_scale_lo,
  input  logic [7:0]       act_scale_hi,

  input  logic [2:0]       job_fmt,
  input  logic [8:0]       job_k,
  input  logic [6:0]       job_entries,
  input  logic             job_go,
  input  logic             job_first,

  output logic             out_valid,
  output logic [63:0]      out_data,

  input  logic             mbist_run,
  input  logic             mbist_clear,
  input  logic             mbist_read,
  input  logic             mbist_write,
  input  logic [7:0]       mbist_addr,
  input  logic             mbist_data,
  input  logic             mbist_expect,
  output logic [LANES:0]   mbist_fail,

  input  logic             scan_en,
  input  logic             scan_mode,
  input  logic [3:0]       scan_in,
  output logic [3:0]       scan_out
);

  logic             wr_valid_q;
  logic             wr_target_q;
  logic [2:0]       wr_lane_q;
  logic [7:0]       wr_addr_q;
  logic [255:0]     wr_data_q;
  logic             act_valid_q;
  logic [63:0]      act_data_q;
  logic [7:0]       act_scale_lo_q;
  logic [7:0]       act_scale_hi_q;
  logic [2:0]       job_fmt_q;
  logic [8:0]       job_k_q;
  logic [6:0]       job_entries_q;
  logic             job_go_q;
  logic             job_first_q;
  logic             mbist_run_q;
  logic             mbist_clear_q;
  logic             mbist_read_q;
  logic             mbist_write_q;
  logic [7:0]       mbist_addr_q;
  logic             mbist_data_q;
  logic             mbist_expect_q;

  logic [LANES-1:0] weight_ce;
  logic [LANES-1:0] weight_we;
  logic [7:0]       weight_addr;
  logic [LANES-1:0] weight_scale_beat;
  logic             act_ce;
  logic             act_we;
  logic [7:0]       act_addr;
  logic             scale_load;
  logic             scale_shift;
  logic             scale_low_upcoming;
  logic             scale_high_upcoming;
  logic [5:0]       weight_scale_index;
  logic [5:0]       act_scale_index;
  logic             act_scale_write;
  logic [5:0]       act_scale_entry;
  logic             act_direct;
  logic             lane_valid;
  logic             lane_half;
  logic             lane_first;
  logic             lane_last;
  logic [4:0]       lane_split;

  logic [63:0]      act_word;
  logic [7:0]       act_low;
  logic [7:0]       act_high;
  logic [7:0]       act_stage_low;
  logic [7:0]       act_stage_high;
  logic [63:0]      act_bank_word;
  logic [7:0]       act_scale_low;
  logic [7:0]       act_scale_high;
  logic             act_fail;

  logic [63:0]      weight_bank_word [LANES];
  logic [7:0]       weight_scale_low [LANES];
  logic [7:0]       weight_scale_high [LANES];
  logic [LANES-1:0] weight_fail;

  logic [LANES-1:0] result_valid;
  logic [63:0]      result [LANES];
  logic [LANES-1:0] drain_select;
  logic [63:0]      drain_word;

  // land the inputs on boundary flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid_q <= 1'b0;
      act_valid_q <= 1'b0;
      job_go_q <= 1'b0;
      mbist_run_q <= 1'b0;
      mbist_clear_q <= 1'b0;
      mbist_read_q <= 1'b0;
      mbist_write_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
      act_valid_q <= act_valid;
      job_go_q <= job_go;
      mbist_run_q <= mbist_run;
      mbist_clear_q <= mbist_clear;
      mbist_read_q <= mbist_read;
      mbist_write_q <= mbist_write;
    end
  end

  always_ff @(posedge clk) begin
    wr_target_q <= wr_target;
    wr_lane_q <= wr_lane;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
    act_data_q <= act_data;
    act_scale_lo_q <= act_scale_lo;
    act_scale_hi_q <= act_scale_hi;
    job_fmt_q <= job_fmt;
    job_k_q <= job_k;
    job_entries_q <= job_entries;
    job_first_q <= job_first;
    mbist_addr_q <= mbist_addr;
    mbist_data_q <= mbist_data;
    mbist_expect_q <= mbist_expect;
  end

  mxu_tile_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .wr_valid           (wr_valid_q),
    .wr_target          (wr_target_q),
    .wr_lane            (wr_lane_q),
    .wr_addr            (wr_addr_q),
    .job_fmt            (job_fmt_q),
    .job_k              (job_k_q),
    .job_entries        (job_entries_q),
    .job_go             (job_go_q),
    .job_first          (job_first_q),
    .weight_ce          (weight_ce),
    .weight_we          (weight_we),
    .weight_addr        (weight_addr),
    .weight_scale_beat  (weight_scale_beat),
    .act_ce             (act_ce),
    .act_we             (act_we),
    .act_addr           (act_addr),
    .scale_load         (scale_load),
    .scale_shift        (scale_shift),
    .scale_low_upcoming (scale_low_upcoming),
    .scale_high_upcoming(scale_high_upcoming),
    .weight_scale_index (weight_scale_index),
    .act_scale_index    (act_scale_index),
    .act_scale_write    (act_scale_write),
    .act_scale_entry    (act_scale_entry),
    .act_direct         (act_direct),
    .lane_valid         (lane_valid),
    .lane_half          (lane_half),
    .lane_first         (lane_first),
    .lane_last          (lane_last),
    .lane_split         (lane_split)
  );

  // hold the broadcast word for the bank write
  always_ff @(posedge clk) begin
    if (act_valid_q) begin
      act_word <= act_data_q;
      act_low <= act_scale_lo_q;
      act_high <= act_scale_hi_q;
    end
  end

  always_ff @(posedge clk) begin
    act_stage_low <= act_low;
    act_stage_high <= act_high;
  end

  // The bank passes the word it writes in pass 0 to its read register, so the
  // lanes take the activation straight from that register in every pass.
  sram_256x64 #(
    .WRITE_THROUGH(1'b1)
  ) u_act_bank (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .ce          (act_ce),
    .we          (act_we),
    .addr        (act_addr),
    .wdata       (act_word),
    .rdata       (act_bank_word),
    .mbist_run   (mbist_run_q),
    .mbist_clear (mbist_clear_q),
    .mbist_read  (mbist_read_q),
    .mbist_write (mbist_write_q),
    .mbist_addr  (mbist_addr_q),
    .mbist_data  (mbist_data_q),
    .mbist_expect(mbist_expect_q),
    .mbist_fail  (act_fail)
  );

  mxu_tile_scale u_act_scale (
    .clk          (clk),
    .scan_en      (scan_en),
    .beat_write   (1'b0),
    .beat_half    (1'b0),
    .beat_data    (256'd0),
    .entry_write  (act_scale_write),
    .entry_index  (act_scale_entry),
    .entry_data   (act_stage_high),
    .read_index   (act_scale_index),
    .read_load    (scale_load),
    .read_shift   (scale_shift),
    .low_upcoming (scale_low_upcoming),
    .high_upcoming(scale_high_upcoming),
    .direct       (act_direct),
    .direct_low   (act_stage_low),
    .direct_high  (act_stage_high),
    .scale_low    (act_scale_low),
    .scale_high   (act_scale_high)
  );

  // lanes with their weight banks and scales
  for (genvar l = 0; l < LANES; l++) begin : g_lane

    logic [63:0] routed_word;
    logic [63:0] weight_word;
    logic [2:0]  lane_format;

    // route word l - wr_lane of a weight beat to this bank
    always_comb begin
      routed_word = '0;
      for (int w = 0; w < 4; w++) begin
        if ({1'b0, wr_lane_q} + 4'(w) == 4'(l)) begin
          routed_word = wr_data_q[64 * w +: 64];
        end
      end
    end

    always_ff @(posedge clk) begin
      weight_word <= routed_word;
    end

    sram_256x64 u_weight_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_mode   (scan_mode),
      .ce          (weight_ce[l]),
      .we          (weight_we[l]),
      .addr        (weight_addr),
      .wdata       (weight_word),
      .rdata       (weight_bank_word[l]),
      .mbist_run   (mbist_run_q),
      .mbist_clear (mbist_clear_q),
      .mbist_read  (mbist_read_q),
      .mbist_write (mbist_write_q),
      .mbist_addr  (mbist_addr_q),
      .mbist_data  (mbist_data_q),
      .mbist_expect(mbist_expect_q),
      .mbist_fail  (weight_fail[l])
    );

    mxu_tile_scale u_weight_scale (
      .clk          (clk),
      .scan_en      (scan_en),
      .beat_write   (weight_scale_beat[l]),
      .beat_half    (wr_addr_q[5]),
      .beat_data    (wr_data_q),
      .entry_write  (1'b0),
      .entry_index  (6'd0),
      .entry_data   (8'd0),
      .read_index   (weight_scale_index),
      .read_load    (scale_load),
      .read_shift   (scale_shift),
      .low_upcoming (scale_low_upcoming),
      .high_upcoming(scale_high_upcoming),
      .direct       (1'b0),
      .direct_low   (8'd0),
      .direct_high  (8'd0),
      .scale_low    (weight_scale_low[l]),
      .scale_high   (weight_scale_high[l])
    );

    // copy the format beside the lane to keep the boundary flop off its decode
    always_ff @(posedge clk) begin
      lane_format <= job_fmt_q;
    end

    mxu_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_valid    (lane_valid),
      .in_fmt      (lane_format),
      .in_half     (lane_half),
      .in_first    (lane_first),
      .in_last     (lane_last),
      .in_weight   (weight_bank_word[l]),
      .in_act      (act_bank_word),
      .in_wscale_lo(weight_scale_low[l]),
      .in_wscale_hi(weight_scale_high[l]),
      .in_ascale_lo(act_scale_low),
      .in_ascale_hi(act_scale_high),
      .in_split    (lane_split),
      .out_valid   (result_valid[l]),
      .out_result  (result[l])
    );
  end

  // send lane j's result j cycles after the close
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_select[LANES-1:1] <= '0;
    end else begin
      drain_select[LANES-1:1] <= drain_select[LANES-2:0];
    end
  end

  assign drain_select[0] = result_valid[0];

  always_comb begin
    drain_word = '0;
    for (int j = 0; j < LANES; j++) begin
      drain_word = drain_word | (result[j] & {64{drain_select[j]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= |drain_select;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= drain_word;
  end

  // report the bank flags
  assign mbist_fail = {act_fail, weight_fail};

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule

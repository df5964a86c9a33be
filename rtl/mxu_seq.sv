// Job sequencer and broadcast
module mxu_seq
  import mxu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [2:0]       cfg_fmt,
  input  logic [8:0]       cfg_k,
  input  logic [8:0]       cfg_r,
  input  logic [15:0]      cfg_v,
  input  logic [6:0]       cfg_entries,
  input  logic             job_start,
  input  logic             job_done,
  output logic             job_busy,
  output logic             job_needs_vectors,

  input  logic             vector_ready,
  input  logic             vector_complete,
  input  logic [1:0]       vectors_buffered,
  output logic [2:0]       read_fmt,
  output logic             read_word,
  output logic             read_last,
  input  logic             word_valid,
  input  logic [63:0]      word_data,
  input  logic [7:0]       word_scale_lo,
  input  logic [7:0]       word_scale_hi,

  input  logic             pass_room,
  output logic             pass_reserve,
  output logic             pass_final,

  output logic [3:0]       act_valid,
  output logic [3:0][63:0] act_data,
  output logic [3:0][7:0]  act_scale_lo,
  output logic [3:0][7:0]  act_scale_hi,
  output logic [3:0]       job_go,
  output logic [3:0]       job_first,
  output logic [3:0][2:0]  job_fmt,
  output logic [3:0][8:0]  job_k,
  output logic [3:0][6:0]  job_entries
);

  logic [2:0]  fmt;
  logic [8:0]  words;
  logic [8:0]  rows;
  logic [6:0]  entries;
  logic        int8;
  logic [9:0]  spacing;
  logic [9:0]  pass_length;

  logic [1:0]  arrived;
  logic [15:0] missing;
  logic [15:0] vectors_left;
  logic        last_vector;
  logic [8:0]  rows_left;
  logic        all_issued;
  logic [9:0]  gap;

  logic        can_issue;
  logic        issue_replay;
  logic        issue_first;
  logic        issue;
  logic        issue_final;

  logic        broadcast;
  logic        broadcast_hold;
  logic [8:0]  words_left;

  logic [2:0]  go_delay;
  logic [2:0]  first_delay;

  logic        link_valid;
  logic [63:0] link_data;
  logic [7:0]  link_lo;
  logic [7:0]  link_hi;
  logic        link_go;
  logic        link_first;

  // take the job settings at START
  assign pass_length = cfg_fmt == FMT_INT8 ? {cfg_k, 1'b0} : {1'b0, cfg_k};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fmt <= FMT_E4M3;
      words <= 9'd1;
      rows <= 9'd1;
      entries <= 7'd1;
      int8 <= 1'b0;
      spacing <= 10'(LANES - 1);
    end else if (job_start) begin
      fmt <= cfg_fmt;
      words <= cfg_k;
      rows <= cfg_r;
      entries <= cfg_entries;
      int8 <= cfg_fmt == FMT_INT8;
      spacing <= (pass_length > 10'(LANES) ? pass_length : 10'(LANES)) - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_busy <= 1'b0;
    end else if (job_start) begin
      job_busy <= 1'b1;
    end else if (job_done) begin
      job_busy <= 1'b0;
    end
  end

  // count the vectors the job still has to receive
  assign arrived = vectors_buffered + 2'(vector_complete);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      missing <= 16'd0;
    end else if (job_start) begin
      missing <= cfg_v > 16'(arrived) ? cfg_v - 16'(arrived) : 16'd0;
    end else if (job_busy && vector_complete && missing != 16'd0) begin
      missing <= missing - 16'd1;
    end
  end

  assign job_needs_vectors = job_busy && missing != 16'd0;

  // start a pass at a boundary with room for its results
  assign can_issue = job_busy && !all_issued && gap == 10'd0 && pass_room;
  assign issue_replay = can_issue && rows_left != 9'd0;
  assign issue_first = can_issue && rows_left == 9'd0 && vector_ready;
  assign issue = issue_replay || issue_first;
  assign issue_final = issue_first ? (vectors_left == 16'd1 && rows == 9'd1) : (last_vector && rows_left == 9'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vectors_left <= 16'd0;
      last_vector <= 1'b0;
      rows_left <= 9'd0;
      all_issued <= 1'b0;
      gap <= 10'd0;
    end else if (job_start) begin
      vectors_left <= cfg_v;
      last_vector <= 1'b0;
      rows_left <= 9'd0;
      all_issued <= 1'b0;
      gap <= 10'd0;
    end else begin
      if (issue_first) begin
        vectors_left <= vectors_left - 16'd1;
        last_vector <= vectors_left == 16'd1;
        rows_left <= rows - 9'd1;
      end else if (issue_replay) begin
        rows_left <= rows_left - 9'd1;
      end

      if (issue && issue_final) begin
        all_issued <= 1'b1;
      end

      if (issue) begin
        gap <= spacing;
      end else if (gap != 10'd0) begin
        gap <= gap - 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_reserve <= 1'b0;
      pass_final <= 1'b0;
    end else begin
      pass_reserve <= issue;
      pass_final <= issue && issue_final;
    end
  end

  // read the vector one word a cycle, every second cycle in INT8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast <= 1'b0;
      broadcast_hold <= 1'b0;
      words_left <= 9'd0;
      read_word <= 1'b0;
      read_last <= 1'b0;
    end else if (issue_first) begin
      broadcast <= words != 9'd1;
      broadcast_hold <= int8;
      words_left <= words - 9'd1;
      read_word <= 1'b1;
      read_last <= words == 9'd1;
    end else if (broadcast && broadcast_hold) begin
      broadcast_hold <= 1'b0;
      read_word <= 1'b0;
      read_last <= 1'b0;
    end else if (broadcast) begin
      broadcast <= words_left != 9'd1;
      broadcast_hold <= int8;
      words_left <= words_left - 9'd1;
      read_word <= 1'b1;
      read_last <= words_left == 9'd1;
    end else begin
      read_word <= 1'b0;
      read_last <= 1'b0;
    end
  end

  assign read_fmt = fmt;

  // delay the go to meet word 0 out of the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_delay <= 3'b000;
    end else begin
      go_delay <= {go_delay[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    first_delay <= {first_delay[1:0], issue_first};
  end

  // register the broadcast in the north band
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_go <= 1'b0;
    end else begin
      link_valid <= word_valid;
      link_go <= go_delay[2];
    end
  end

  always_ff @(posedge clk) begin
    link_first <= first_delay[2];
    link_data <= word_data;
    link_lo <= word_scale_lo;
    link_hi <= word_scale_hi;
  end

  // register again beside each tile, so the south tiles are reached in the same cycle
  for (genvar t = 0; t < 4; t++) begin : g_tile
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        act_valid[t] <= 1'b0;
        job_go[t] <= 1'b0;
      end else begin
        act_valid[t] <= link_valid;
        job_go[t] <= link_go;
      end
    end

    always_ff @(posedge clk) begin
      job_first[t] <= link_first;
      job_fmt[t] <= fmt;
      job_k[t] <= words;
      job_entries[t] <= entries;
      act_data[t] <= link_data;
      act_scale_lo[t] <= link_lo;
      act_scale_hi[t] <= link_hi;
    end
  end

endmodule

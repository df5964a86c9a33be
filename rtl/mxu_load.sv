// Load stream unit
module mxu_load (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_hold,

  input  logic              ld_valid,
  output logic              ld_ready,
  input  logic [255:0]      ld_data,
  input  logic              ld_last,

  input  logic              desc_write,
  input  logic [1:0]        desc_target,
  input  logic [1:0]        desc_tile,
  input  logic [2:0]        desc_lane,
  input  logic [7:0]        desc_addr,
  input  logic [8:0]        desc_beats,
  output logic              ld_armed,
  output logic              ld_error,

  input  logic              job_busy,
  input  logic              mbist_busy,
  input  logic              fill_ready,

  output logic [3:0]        wr_valid,
  output logic [3:0]        wr_target,
  output logic [3:0][2:0]   wr_lane,
  output logic [3:0][7:0]   wr_addr,
  output logic [3:0][255:0] wr_data,

  output logic              act_write,
  output logic [7:0]        act_write_addr,
  output logic [63:0]       act_write_data,
  output logic              act_write_last,

  output logic              scale_write,
  output logic              scale_half,
  output logic [255:0]      scale_data,
  output logic              scale_last
);

  localparam logic [1:0] TARGET_WEIGHTS = 2'd0;
  localparam logic [1:0] TARGET_ACT_DATA = 2'd2;
  localparam logic [1:0] TARGET_ACT_SCALES = 2'd3;

  logic         armed;
  logic [1:0]   target;
  logic [1:0]   tile;
  logic [2:0]   lane;
  logic [7:0]   next_addr;
  logic [7:0]   addr_step;
  logic [9:0]   beats_left;
  logic         final_beat;

  logic         accept;
  logic         ending;
  logic [1:0]   gap;
  logic [1:0]   gap_next;
  logic         target_free;
  logic         ready_next;

  logic         in_valid;
  logic [255:0] in_data;
  logic         in_last;
  logic         in_final;
  logic         in_end;
  logic [7:0]   in_addr;

  logic         tile_beat;
  logic         word_active;
  logic [1:0]   word_index;
  logic         word_end;
  logic [63:0]  word_data;

  logic [1:0]   pair_target;
  logic [1:0][2:0]   pair_lane;
  logic [1:0][7:0]   pair_addr;
  logic [1:0][255:0] pair_data;

  // hold the descriptor
  always_ff @(posedge clk) begin
    if (desc_write) begin
      target <= desc_target;
      tile <= desc_tile;
      lane <= desc_lane;
    end
  end

  always_comb begin
    unique case (target)
      TARGET_WEIGHTS: addr_step = 8'd1;
      TARGET_ACT_DATA: addr_step = 8'd4;
      default: addr_step = 8'd32;
    endcase
  end

  // count beats at the pins
  assign accept = ld_valid && ld_ready;
  assign ending = accept && (ld_last || final_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (desc_write) begin
      armed <= 1'b1;
    end else if (ending) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_write) begin
      beats_left <= {1'b0, desc_beats} + 10'd1;
      final_beat <= desc_beats == 9'd0;
      next_addr <= desc_addr;
    end else if (accept) begin
      beats_left <= beats_left - 10'd1;
      final_beat <= beats_left == 10'd2;
      next_addr <= next_addr + addr_step;
    end
  end

  // pace activation data to one beat in four cycles
  always_comb begin
    if (accept && target == TARGET_ACT_DATA) begin
      gap_next = 2'd3;
    end else if (gap != 2'd0) begin
      gap_next = gap - 2'd1;
    end else begin
      gap_next = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= 2'd0;
    end else begin
      gap <= gap_next;
    end
  end

  // offer a beat only where the target can take it
  always_comb begin
    unique case (target)
      TARGET_ACT_DATA: target_free = fill_ready && gap_next == 2'd0;
      TARGET_ACT_SCALES: target_free = fill_ready;
      default: target_free = !job_busy;
    endcase
  end

  assign ready_next = armed && !ending && target_free && !mbist_busy;

  // Drop ld_ready on the synchronized pin reset or in scan mode, because the
  // core reset can be held back while an APB access finishes.
  always_ff @(posedge clk) begin
    if (!rst_n || port_hold) begin
      ld_ready <= 1'b0;
    end else begin
      ld_ready <= ready_next;
    end
  end

  // land the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_end <= 1'b0;
    end else begin
      in_valid <= accept;
      in_end <= ending;
    end
  end

  always_ff @(posedge clk) begin
    if (ld_ready) begin
      in_data <= ld_data;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_last <= ld_last;
      in_final <= final_beat;
      in_addr <= next_addr;
    end
  end

  // flag a count that disagrees with ld_last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_error <= 1'b0;
    end else begin
      ld_error <= in_valid && in_end && (in_last != in_final);
    end
  end

  // send weight beats to the tile pair, with one register for the north and one for the south pair
  assign tile_beat = in_valid && !target[1];

  always_ff @(posedge clk) begin
    pair_target <= {2{target[0]}};
    pair_lane <= {2{lane}};
    pair_addr <= {2{in_addr}};
    pair_data <= {2{in_data}};
  end

  for (genvar t = 0; t < 4; t++) begin : g_tile
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_valid[t] <= 1'b0;
      end else begin
        wr_valid[t] <= tile_beat && tile == 2'(t);
      end
    end

    assign wr_target[t] = pair_target[t / 2];
    assign wr_lane[t] = pair_lane[t / 2];
    assign wr_addr[t] = pair_addr[t / 2];
    assign wr_data[t] = pair_data[t / 2];
  end

  // write activation scales straight from the landed beat
  assign scale_write = in_valid && target == TARGET_ACT_SCALES;
  assign scale_half = in_addr[5];
  assign scale_data = in_data;
  assign scale_last = in_end;

  // split activation data into four word writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_active <= 1'b0;
      word_index <= 2'd0;
    end else if (in_valid && target == TARGET_ACT_DATA) begin
      word_active <= 1'b1;
      word_index <= 2'd1;
    end else if (word_active) begin
      word_active <= word_index != 2'd3;
      word_index <= word_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      word_end <= in_end;
    end
  end

  always_comb begin
    word_data = in_data[63:0];
    for (int w = 1; w < 4; w++) begin
      if (word_active && word_index == 2'(w)) begin
        word_data = in_data[64 * w +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_write <= 1'b0;
    end else begin
      act_write <= word_active || (in_valid && target == TARGET_ACT_DATA);
    end
  end

  always_ff @(posedge clk) begin
    act_write_addr <= in_addr + {6'd0, word_active ? word_index : 2'd0};
    act_write_data <= word_data;
    act_write_last <= word_active && word_index == 2'd3 && word_end;
  end

  // stay armed until the last write has left
  assign ld_armed = armed || in_valid || word_active || act_write;

endmodule

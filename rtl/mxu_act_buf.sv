// Activation ping-pong buffers
module mxu_act_buf
  import mxu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,

  input  logic         write_valid,
  input  logic [7:0]   write_addr,
  input  logic [63:0]  write_data,
  input  logic         write_last,
  input  logic         scale_write,
  input  logic         scale_half,
  input  logic [255:0] scale_data,
  input  logic         scale_last,
  output logic         fill_ready,
  output logic         vector_complete,
  output logic [1:0]   vectors_buffered,

  input  logic [2:0]   read_fmt,
  input  logic         read_word,
  input  logic         read_last,
  output logic         vector_ready,
  output logic         word_valid,
  output logic [63:0]  word_data,
  output logic [7:0]   word_scale_lo,
  output logic [7:0]   word_scale_hi,

  input  logic         mbist_run,
  input  logic         mbist_clear,
  input  logic         mbist_read,
  input  logic         mbist_write,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_data,
  input  logic         mbist_expect,
  output logic [1:0]   mbist_fail
);

  localparam logic [1:0] READ_IDLE = 2'd0;
  localparam logic [1:0] READ_PRIME = 2'd1;
  localparam logic [1:0] READ_READY = 2'd2;
  localparam logic [1:0] READ_BUSY = 2'd3;

  logic        fill_sel;
  logic        data_done;
  logic        scale_done;
  logic        data_ends;
  logic        scale_ends;
  logic [1:0]  full;

  logic [1:0]  read_state;
  logic        read_sel;
  logic [7:0]  read_addr;
  logic [4:0]  slot;
  logic [5:0]  scale_index;
  logic [7:0]  scale_low;
  logic [7:0]  scale_high;
  logic [7:0]  store_data;
  logic [5:0]  elements;
  logic [5:0]  slot_sum;
  logic        crosses;
  logic        advance;

  logic [1:0]  word_pending;
  logic [1:0]  word_sel;
  logic [7:0]  pending_lo;
  logic [7:0]  pending_hi;

  logic [1:0]        sram_ce;
  logic [1:0]        sram_we;
  logic [1:0][7:0]   sram_addr;
  logic [1:0][63:0]  sram_rdata;
  logic [1:0][7:0]   store_out;

  // mark a vector complete once data and scales have ended
  assign data_ends = data_done || (write_valid && write_last);
  assign scale_ends = scale_done || (scale_write && scale_last);
  assign vector_complete = data_ends && scale_ends;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_sel <= 1'b0;
      data_done <= 1'b0;
      scale_done <= 1'b0;
    end else if (vector_complete) begin
      fill_sel <= !fill_sel;
      data_done <= 1'b0;
      scale_done <= 1'b0;
    end else begin
      data_done <= data_ends;
      scale_done <= scale_ends;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_full
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full[b] <= 1'b0;
      end else if (vector_complete && fill_sel == 1'(b)) begin
        full[b] <= 1'b1;
      end else if (read_word && read_last && read_sel == 1'(b)) begin
        full[b] <= 1'b0;
      end
    end
  end

  assign fill_ready = !full[fill_sel];
  assign vectors_buffered = {1'b0, full[0]} + {1'b0, full[1]};

  // load the first two scales of a full buffer before offering it
  assign store_data = store_out[read_sel];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_sel <= 1'b0;
    end else begin
      unique case (read_state)
        READ_IDLE: begin
          if (full[read_sel]) begin
            read_state <= READ_PRIME;
          end
        end
        READ_PRIME: begin
          read_state <= READ_READY;
        end
        default: begin
          if (read_word && read_last) begin
            read_state <= READ_IDLE;
            read_sel <= !read_sel;
          end else if (read_word) begin
            read_state <= READ_BUSY;
          end
        end
      endcase
    end
  end

  assign vector_ready = read_state == READ_READY;

  // place each word against the scale blocks
  always_comb begin
    unique case (read_fmt)
      FMT_E2M3, FMT_E3M2: elements = 6'd10;
      FMT_E2M1, FMT_INT4: elements = 6'd16;
      default: elements = 6'd8;
    endcase
  end

  assign slot_sum = {1'b0, slot} + elements;
  assign crosses = slot_sum > 6'd32;
  assign advance = read_word && slot_sum[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_addr <= 8'd0;
      slot <= 5'd0;
      scale_index <= 6'd0;
    end else if (read_word && read_last) begin
      read_addr <= 8'd0;
      slot <= 5'd0;
      scale_index <= 6'd0;
    end else if (read_word) begin
      read_addr <= read_addr + 8'd1;
      slot <= slot_sum[4:0];
      scale_index <= scale_index + 6'(advance);
    end else if (read_state == READ_IDLE && full[read_sel]) begin
      scale_index <= 6'd1;
    end else if (read_state == READ_PRIME) begin
      scale_index <= 6'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == READ_IDLE) begin
      scale_low <= store_data;
    end else if (advance) begin
      scale_low <= scale_high;
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == READ_PRIME || advance) begin
      scale_high <= store_data;
    end
  end

  // carry the scales beside the SRAM read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_pending <= 2'b00;
    end else begin
      word_pending <= {word_pending[0], read_word};
    end
  end

  always_ff @(posedge clk) begin
    word_sel <= {word_sel[0], read_sel};
    pending_lo <= scale_low;
    pending_hi <= crosses ? scale_high : scale_low;
    word_scale_lo <= pending_lo;
    word_scale_hi <= pending_hi;
  end

  assign word_valid = word_pending[1];
  assign word_data = sram_rdata[word_sel[1]];

  // buffers and their scale stores
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic write_here;
    logic read_here;

    assign write_here = write_valid && fill_sel == 1'(b);
    assign read_here = read_word && read_sel == 1'(b);
    assign sram_ce[b] = write_here || read_here;
    assign sram_we[b] = write_here;
    assign sram_addr[b] = write_here ? write_addr : read_addr;

    sram_256x64 u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_mode   (scan_mode),
      .ce          (sram_ce[b]),
      .we          (sram_we[b]),
      .addr        (sram_addr[b]),
      .wdata       (write_data),
      .rdata       (sram_rdata[b]),
      .mbist_run   (mbist_run),
      .mbist_clear (mbist_clear),
      .mbist_read  (mbist_read),
      .mbist_write (mbist_write),
      .mbist_addr  (mbist_addr),
      .mbist_data  (mbist_data),
      .mbist_expect(mbist_expect),
      .mbist_fail  (mbist_fail[b])
    );

    mxu_scale_store u_scales (
      .clk        (clk),
      .scan_en    (scan_en),
      .beat_write (scale_write && fill_sel == 1'(b)),
      .beat_half  (scale_half),
      .beat_data  (scale_data),
      .entry_write(1'b0),
      .entry_index(6'd0),
      .entry_data (8'd0),
      .read_index (scale_index),
      .read_data  (store_out[b])
    );
  end

endmodule

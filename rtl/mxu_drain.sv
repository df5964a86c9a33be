// Result drain and stream
module mxu_drain
  import mxu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_reset,
  input  logic             scan_hold,
  input  logic             scan_mode,

  input  logic [3:0]       tile_valid,
  input  logic [3:0][63:0] tile_data,

  input  logic             job_start,
  input  logic             pass_reserve,
  input  logic             pass_final,
  output logic             pass_room,
  output logic             job_done,
  output logic [31:0]      res_count,
  output logic             drain_idle,

  output logic             res_valid,
  input  logic             res_ready,
  output logic [127:0]     res_data,
  output logic             res_last,

  input  logic             mbist_run,
  input  logic             mbist_clear,
  input  logic             mbist_read,
  input  logic             mbist_write,
  input  logic [7:0]       mbist_addr,
  input  logic             mbist_data,
  input  logic             mbist_expect,
  output logic [1:0]       mbist_fail
);

  // depth of the BF16 converters, in registers
  localparam int CONVERT_STAGES = 4;

  localparam int DEPTH = 256;
  localparam logic [8:0] SEAL_ABOVE = 9'(DEPTH - LANES);
  localparam int FULL_WORDS = (DEPTH / LANES) * LANES;
  localparam logic ODD_FULL = 1'(FULL_WORDS % 2);

  localparam logic [1:0] FILL_EMPTY = 2'd0;
  localparam logic [1:0] FILL_OPEN = 2'd1;
  localparam logic [1:0] FILL_SEALED = 2'd2;

  logic [3:0]        land_valid;
  logic [3:0][54:0]  land_data;
  logic [3:0]        cross_valid;
  logic [3:0][54:0]  cross_data;
  logic [CONVERT_STAGES-1:0] convert_valid;
  logic [3:0][15:0]  converted;

  logic [1:0][1:0]   fill;
  logic [1:0]        ready;
  logic [1:0]        sending;
  logic [1:0][8:0]   reserved;
  logic [1:0]        job_last;
  logic              reserve_sel;
  logic              write_sel;
  logic [7:0]        write_addr;
  logic              write_valid;
  logic              write_bank;
  logic [8:0]        reserve_base;
  logic [8:0]        reserve_count;
  logic              seal;
  logic              write_closes;

  logic              stream_active;
  logic              stream_sel;
  logic [8:0]        stream_count;
  logic              stream_last;
  logic [7:0]        read_addr;
  logic              odd_next;
  logic [1:0]        owed;
  logic              stream_start;
  logic              stream_chain;
  logic              start_sel;
  logic              read_bank;
  logic              read_blocked;
  logic              read_even;
  logic              read;
  logic              read_final;

  logic [1:0]        tag_valid;
  logic [1:0]        tag_bank;
  logic [1:0]        tag_end;
  logic [1:0]        tag_single;
  logic [1:0]        tag_last;
  logic [63:0]       low_word;
  logic [63:0]       read_word;

  logic              beat_valid;
  logic [129:0]      beat;
  logic [1:0]        hold_count;
  logic [2:0][129:0] hold;
  logic              out_load;
  logic [129:0]      out_next;
  logic              res_single;
  logic              push;
  logic              pop;

  logic [1:0]        sram_ce;
  logic [1:0]        sram_we;
  logic [1:0][7:0]   sram_addr;
  logic [1:0][63:0]  sram_rdata;

  // land the tile results beside each tile, then carry them to the drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 4'd0;
      cross_valid <= 4'd0;
    end else begin
      land_valid <= tile_valid;
      cross_valid <= land_valid;
    end
  end

  // carry only the raw fields, bits 63:55 are always zero
  for (genvar t = 0; t < 4; t++) begin : g_tile
    always_ff @(posedge clk) begin
      land_data[t] <= tile_data[t][54:0];
      cross_data[t] <= land_data[t];
    end

    mxu_bf16 u_bf16 (
      .clk (clk),
      .raw ({9'd0, cross_data[t]}),
      .bf16(converted[t])
    );
  end

  // follow the words through the converters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      convert_valid <= '0;
    end else begin
      convert_valid <= {convert_valid[CONVERT_STAGES-2:0], |cross_valid};
    end
  end

  assign write_valid = convert_valid[CONVERT_STAGES-1];

  // reserve a pass in the filling buffer, and seal it when full or at the job end
  // A buffer still being sent takes a pass once its reads have passed the
  // reserved words, so that its next fill starts without waiting for the send.
  assign reserve_base = fill[reserve_sel] == FILL_EMPTY ? 9'd0 : reserved[reserve_sel];
  assign reserve_count = reserve_base + 9'(LANES);
  assign seal = pass_final || reserve_count > SEAL_ABOVE;
  assign pass_room = fill[reserve_sel] != FILL_SEALED && !ready[reserve_sel] &&
                     (!sending[reserve_sel] || reserve_count <= {1'b0, read_addr});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_sel <= 1'b0;
    end else if (pass_reserve && seal) begin
      reserve_sel <= !reserve_sel;
    end
  end

  // write one word a cycle and close a sealed buffer at its last word
  assign write_closes = write_valid && fill[write_sel] == FILL_SEALED && {1'b0, write_addr} + 9'd1 == reserved[write_sel];

  // Words alternate between the two SRAMs, so that one SRAM is free for a read
  // in every cycle of a full-rate fill. Buffer 1 starts on the other SRAM when
  // a full buffer holds an odd count, to keep the alternation across buffers.
  assign write_bank = write_addr[0] ^ (write_sel & ODD_FULL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sel <= 1'b0;
      write_addr <= 8'd0;
    end else if (write_closes) begin
      write_sel <= !write_sel;
      write_addr <= 8'd0;
    end else if (write_valid) begin
      write_addr <= write_addr + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_done <= 1'b0;
    end else begin
      job_done <= write_closes && job_last[write_sel];
    end
  end

  // step each buffer through reserve, fill and close, and mark it ready to send
  for (genvar b = 0; b < 2; b++) begin : g_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill[b] <= FILL_EMPTY;
      end else if (pass_reserve && reserve_sel == 1'(b)) begin
        fill[b] <= seal ? FILL_SEALED : FILL_OPEN;
      end else if (write_closes && write_sel == 1'(b)) begin
        fill[b] <= FILL_EMPTY;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready[b] <= 1'b0;
      end else if (write_closes && write_sel == 1'(b)) begin
        ready[b] <= 1'b1;
      end else if (stream_start && start_sel == 1'(b)) begin
        ready[b] <= 1'b0;
      end
    end

    assign sending[b] = stream_active && stream_sel == 1'(b);

    always_ff @(posedge clk) begin
      if (pass_reserve && reserve_sel == 1'(b)) begin
        reserved[b] <= reserve_count;
        job_last[b] <= pass_final;
      end
    end
  end

  // send the closed buffers in turn, the next one from the cycle after the last read
  assign stream_chain = stream_active && read && read_final;
  assign start_sel = stream_chain ? !stream_sel : stream_sel;
  assign stream_start = stream_chain ? ready[start_sel] : !stream_active && ready[start_sel];

  // read one word a cycle from the SRAM that the fill leaves free, a beat
  // ahead only while the hold has space
  assign read_bank = read_addr[0] ^ (stream_sel & ODD_FULL);
  assign read_blocked = write_valid && write_bank == read_bank;
  assign read_even = stream_active && !odd_next && owed != 2'd3 && !read_blocked;
  assign read = read_even || (odd_next && !read_blocked);
  assign read_final = {1'b0, read_addr} + 9'd1 == stream_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_sel <= 1'b0;
      odd_next <= 1'b0;
    end else begin
      if (read) begin
        odd_next <= read_even && !read_final;
      end

      if (stream_chain) begin
        stream_active <= stream_start;
        stream_sel <= !stream_sel;
      end else if (stream_start) begin
        stream_active <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      stream_count <= reserved[start_sel];
      stream_last <= job_last[start_sel];
      read_addr <= 8'd0;
    end else if (read) begin
      read_addr <= read_addr + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 2'd0;
    end else begin
      owed <= owed + 2'(read_even) - 2'(out_load);
    end
  end

  // tag each read until its word leaves the SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 2'b00;
    end else begin
      tag_valid <= {tag_valid[0], read};
    end
  end

  always_ff @(posedge clk) begin
    tag_bank <= {tag_bank[0], read_bank};
    tag_end <= {tag_end[0], odd_next || read_final};
    tag_single <= {tag_single[0], read_even && read_final};
    tag_last <= {tag_last[0], stream_last && read_final};
  end

  assign read_word = sram_rdata[tag_bank[1]];

  always_ff @(posedge clk) begin
    if (tag_valid[1] && !tag_end[1]) begin
      low_word <= read_word;
    end
  end

  // pair the words into beats, the earlier word low
  assign beat_valid = tag_valid[1] && tag_end[1];
  assign beat = {tag_single[1], tag_last[1], tag_single[1] ? {64'd0, read_word} : {read_word, low_word}};

  // move beats through a three-entry hold to the output register
  assign out_load = (!res_valid || res_ready) && !port_reset && !scan_hold && (hold_count != 2'd0 || beat_valid);
  assign out_next = hold_count != 2'd0 ? hold[0] : beat;
  assign pop = out_load && hold_count != 2'd0;
  assign push = beat_valid && !(out_load && hold_count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
    end else begin
      hold_count <= hold_count + 2'(push) - 2'(pop);
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_hold
    always_ff @(posedge clk) begin
      if (push && 2'(i) == hold_count - 2'(pop)) begin
        hold[i] <= beat;
      end else if (pop && i < 2) begin
        hold[i] <= hold[(i + 1) % 3];
      end
    end
  end

  // Present each beat from flops and load the next in the cycle that it goes.
  // Withdraw it on the synchronized pin reset, ahead of the core reset that
  // the bridge can hold back.
  always_ff @(posedge clk) begin
    if (!rst_n || port_reset) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_single <= 1'b0;
    end else if (out_load) begin
      res_valid <= 1'b1;
      res_last <= out_next[128];
      res_single <= out_next[129];
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      res_data <= out_next[127:0];
    end
  end

  // count the words sent since START
  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      res_count <= 32'd0;
    end else if (res_valid && res_ready) begin
      res_count <= res_count + (res_single ? 32'd1 : 32'd2);
    end
  end

  assign drain_idle = fill == {2{FILL_EMPTY}} && ready == 2'b00 && !stream_active && owed == 2'd0 && !res_valid;

  // result buffers
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic write_here;
    logic read_here;

    assign write_here = write_valid && write_bank == 1'(b);
    assign read_here = read && read_bank == 1'(b);
    assign sram_ce[b] = write_here || read_here;
    assign sram_we[b] = write_here;
    assign sram_addr[b] = write_here ? {write_sel, write_addr[7:1]} : {stream_sel, read_addr[7:1]};

    sram_256x64 u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_mode   (scan_mode),
      .ce          (sram_ce[b]),
      .we          (sram_we[b]),
      .addr        (sram_addr[b]),
      .wdata       (converted),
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
  end

endmodule

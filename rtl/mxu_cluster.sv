// MXU cluster
module mxu_cluster
  import mxu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [255:0] ld_data,
  input  logic         ld_last,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic         res_last,

  input  logic         pt_in_valid,
  input  logic [255:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [255:0] pt_out_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int MBIST_BUS = 14;

  // resets
  logic                    reset_pending;
  logic                    core_rst_n;
  logic                    apb_rst_n;
  logic [3:0]              tile_rst_n;
  logic                    bridge_busy;
  logic                    port_release;
  logic                    port_reset;
  logic                    scan_hold;

  // registers
  logic [2:0]              cfg_fmt;
  logic [8:0]              cfg_k;
  logic [8:0]              cfg_r;
  logic [15:0]             cfg_v;
  logic [6:0]              cfg_entries;
  logic                    job_start;
  logic                    desc_write;
  logic [1:0]              desc_target;
  logic [1:0]              desc_tile;
  logic [2:0]              desc_lane;
  logic [7:0]              desc_addr;
  logic [8:0]              desc_beats;

  // job and load state
  logic                    job_busy;
  logic                    job_done;
  logic                    job_needs_vectors;
  logic                    ld_armed;
  logic                    ld_error;
  logic [1:0]              vectors_buffered;
  logic [31:0]             res_count;
  logic                    drain_idle;

  // load to activation buffer
  logic                    fill_ready;
  logic                    act_write;
  logic [7:0]              act_write_addr;
  logic [63:0]             act_write_data;
  logic                    act_write_last;
  logic                    scale_write;
  logic                    scale_half;
  logic [255:0]            scale_data;
  logic                    scale_last;

  // activation buffer to sequencer
  logic                    vector_complete;
  logic                    vector_ready;
  logic [2:0]              read_fmt;
  logic                    read_word;
  logic                    read_last;
  logic                    word_valid;
  logic [63:0]             word_data;
  logic [7:0]              word_scale_lo;
  logic [7:0]              word_scale_hi;

  // sequencer to drain
  logic                    pass_room;
  logic                    pass_reserve;
  logic                    pass_final;

  // tile links
  logic [3:0]              wr_valid;
  logic [3:0]              wr_target;
  logic [3:0][2:0]         wr_lane;
  logic [3:0][7:0]         wr_addr;
  logic [3:0][255:0]       wr_data;
  logic [3:0]              act_valid;
  logic [3:0][63:0]        act_data;
  logic [3:0][7:0]         act_scale_lo;
  logic [3:0][7:0]         act_scale_hi;
  logic [3:0]              job_go;
  logic [3:0]              job_first;
  logic [3:0][2:0]         job_fmt;
  logic [3:0][8:0]         job_k;
  logic [3:0][6:0]         job_entries;
  logic [3:0]              out_valid;
  logic [3:0][63:0]        out_data;

  // test
  logic                    scan_mode;
  logic                    mbist_start_req;
  logic                    mbist_start_ack;
  logic                    mbist_idle;
  logic                    mbist_busy;
  logic                    mbist_running;
  logic                    mbist_done;
  logic                    mbist_run;
  logic                    mbist_clear;
  logic                    mbist_read;
  logic                    mbist_write;
  logic [7:0]              mbist_addr;
  logic                    mbist_data;
  logic                    mbist_expect;
  logic [MBIST_BUS-1:0]    mbist_bus;
  logic [MBIST_BUS-1:0]    mbist_trunk;
  logic [4:0][MBIST_BUS-1:0] mbist_branch;
  logic [3:0][TILE_SRAMS-1:0] tile_fail;
  logic [3:0][TILE_SRAMS-1:0] tile_fail_landed;
  logic [1:0]              act_fail;
  logic [1:0]              result_fail;
  logic [CLUSTER_SRAMS-1:0] mbist_fail;

  mxu_rst u_rst (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .bridge_busy  (bridge_busy),
    .reset_pending(reset_pending),
    .core_rst_n   (core_rst_n),
    .apb_rst_n    (apb_rst_n),
    .tile_rst_n   (tile_rst_n)
  );

  // Stop both streams two edges after rst_n falls, until the core reset has
  // acted, and in scan mode
  sync_2ff u_port_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (port_release)
  );

  assign port_reset = !port_release || reset_pending || !core_rst_n;

  sync_2ff u_scan_sync (
    .clk(clk),
    .d  (scan_mode),
    .q  (scan_hold)
  );

  mxu_regs u_regs (
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .reset_pending    (reset_pending),
    .bridge_busy      (bridge_busy),
    .scan_mode        (scan_mode),
    .cfg_fmt          (cfg_fmt),
    .cfg_k            (cfg_k),
    .cfg_r            (cfg_r),
    .cfg_v            (cfg_v),
    .cfg_entries      (cfg_entries),
    .job_start        (job_start),
    .desc_write       (desc_write),
    .desc_target      (desc_target),
    .desc_tile        (desc_tile),
    .desc_lane        (desc_lane),
    .desc_addr        (desc_addr),
    .desc_beats       (desc_beats),
    .job_busy         (job_busy),
    .job_done         (job_done),
    .job_needs_vectors(job_needs_vectors),
    .ld_armed         (ld_armed),
    .ld_error         (ld_error),
    .vectors_buffered (vectors_buffered),
    .res_count        (res_count),
    .mbist_busy       (mbist_busy)
  );

  mxu_load u_load (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_hold     (port_reset || scan_hold),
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
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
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
    .mbist_run       (mbist_branch[4][13]),
    .mbist_clear     (mbist_branch[4][12]),
    .mbist_read      (mbist_branch[4][11]),
    .mbist_write     (mbist_branch[4][10]),
    .mbist_addr      (mbist_branch[4][9:2]),
    .mbist_data      (mbist_branch[4][1]),
    .mbist_expect    (mbist_branch[4][0]),
    .mbist_fail      (act_fail)
  );

  mxu_seq u_seq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cfg_fmt          (cfg_fmt),
    .cfg_k            (cfg_k),
    .cfg_r            (cfg_r),
    .cfg_v            (cfg_v),
    .cfg_entries      (cfg_entries),
    .job_start        (job_start),
    .job_done         (job_done),
    .job_busy         (job_busy),
    .job_needs_vectors(job_needs_vectors),
    .vector_ready     (vector_ready),
    .vector_complete  (vector_complete),
    .vectors_buffered (vectors_buffered),
    .read_fmt         (read_fmt),
    .read_word        (read_word),
    .read_last        (read_last),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_scale_lo    (word_scale_lo),
    .word_scale_hi    (word_scale_hi),
    .pass_room        (pass_room),
    .pass_reserve     (pass_reserve),
    .pass_final       (pass_final),
    .act_valid        (act_valid),
    .act_data         (act_data),
    .act_scale_lo     (act_scale_lo),
    .act_scale_hi     (act_scale_hi),
    .job_go           (job_go),
    .job_first        (job_first),
    .job_fmt          (job_fmt),
    .job_k            (job_k),
    .job_entries      (job_entries)
  );

  mxu_drain u_drain (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_reset  (port_reset),
    .scan_hold   (scan_hold),
    .scan_mode   (scan_mode),
    .tile_valid  (out_valid),
    .tile_data   (out_data),
    .job_start   (job_start),
    .pass_reserve(pass_reserve),
    .pass_final  (pass_final),
    .pass_room   (pass_room),
    .job_done    (job_done),
    .res_count   (res_count),
    .drain_idle  (drain_idle),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .mbist_run   (mbist_branch[4][13]),
    .mbist_clear (mbist_branch[4][12]),
    .mbist_read  (mbist_branch[4][11]),
    .mbist_write (mbist_branch[4][10]),
    .mbist_addr  (mbist_branch[4][9:2]),
    .mbist_data  (mbist_branch[4][1]),
    .mbist_expect(mbist_branch[4][0]),
    .mbist_fail  (result_fail)
  );

  mxu_passthru u_passthru (
    .clk         (clk),
    .pt_in_valid (pt_in_valid),
    .pt_in_data  (pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data (pt_out_data)
  );

  mxu_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .scan_mode      (scan_mode),
    .mbist_start_req(mbist_start_req),
    .mbist_start_ack(mbist_start_ack),
    .mbist_done     (mbist_done),
    .mbist_done_live(mbist_done && core_rst_n),
    .mbist_running  (mbist_running),
    .mbist_fail     (mbist_fail)
  );

  // let MBIST start only with no job, no load and no result left to send
  assign mbist_idle = !job_busy && !ld_armed && drain_idle;

  mxu_mbist u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start_req   (mbist_start_req),
    .start_ack   (mbist_start_ack),
    .idle        (mbist_idle),
    .busy        (mbist_busy),
    .running     (mbist_running),
    .done        (mbist_done),
    .mbist_run   (mbist_run),
    .mbist_clear (mbist_clear),
    .mbist_read  (mbist_read),
    .mbist_write (mbist_write),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_expect(mbist_expect)
  );

  // carry the MBIST command bus to the tiles and the top SRAMs
  assign mbist_bus = {mbist_run, mbist_clear, mbist_read, mbist_write, mbist_addr, mbist_data, mbist_expect};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mbist_trunk[13:10] <= 4'd0;
    end else begin
      mbist_trunk[13:10] <= mbist_bus[13:10];
    end
  end

  always_ff @(posedge clk) begin
    mbist_trunk[9:0] <= mbist_bus[9:0];
  end

  for (genvar b = 0; b < 5; b++) begin : g_mbist_branch
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        mbist_branch[b][13:10] <= 4'd0;
      end else begin
        mbist_branch[b][13:10] <= mbist_trunk[13:10];
      end
    end

    always_ff @(posedge clk) begin
      mbist_branch[b][9:0] <= mbist_trunk[9:0];
    end
  end

  // tiles
  for (genvar t = 0; t < 4; t++) begin : g_tile_fail
    always_ff @(posedge clk) begin
      tile_fail_landed[t] <= tile_fail[t];
    end
  end

  mxu_tile u_tile0 (
    .clk         (clk),
    .rst_n       (tile_rst_n[0]),
    .wr_valid    (wr_valid[0]),
    .wr_target   (wr_target[0]),
    .wr_lane     (wr_lane[0]),
    .wr_addr     (wr_addr[0]),
    .wr_data     (wr_data[0]),
    .act_valid   (act_valid[0]),
    .act_data    (act_data[0]),
    .act_scale_lo(act_scale_lo[0]),
    .act_scale_hi(act_scale_hi[0]),
    .job_fmt     (job_fmt[0]),
    .job_k       (job_k[0]),
    .job_entries (job_entries[0]),
    .job_go      (job_go[0]),
    .job_first   (job_first[0]),
    .out_valid   (out_valid[0]),
    .out_data    (out_data[0]),
    .mbist_run   (mbist_branch[0][13]),
    .mbist_clear (mbist_branch[0][12]),
    .mbist_read  (mbist_branch[0][11]),
    .mbist_write (mbist_branch[0][10]),
    .mbist_addr  (mbist_branch[0][9:2]),
    .mbist_data  (mbist_branch[0][1]),
    .mbist_expect(mbist_branch[0][0]),
    .mbist_fail  (tile_fail[0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  mxu_tile u_tile1 (
    .clk         (clk),
    .rst_n       (tile_rst_n[1]),
    .wr_valid    (wr_valid[1]),
    .wr_target   (wr_target[1]),
    .wr_lane     (wr_lane[1]),
    .wr_addr     (wr_addr[1]),
    .wr_data     (wr_data[1]),
    .act_valid   (act_valid[1]),
    .act_data    (act_data[1]),
    .act_scale_lo(act_scale_lo[1]),
    .act_scale_hi(act_scale_hi[1]),
    .job_fmt     (job_fmt[1]),
    .job_k       (job_k[1]),
    .job_entries (job_entries[1]),
    .job_go      (job_go[1]),
    .job_first   (job_first[1]),
    .out_valid   (out_valid[1]),
    .out_data    (out_data[1]),
    .mbist_run   (mbist_branch[1][13]),
    .mbist_clear (mbist_branch[1][12]),
    .mbist_read  (mbist_branch[1][11]),
    .mbist_write (mbist_branch[1][10]),
    .mbist_addr  (mbist_branch[1][9:2]),
    .mbist_data  (mbist_branch[1][1]),
    .mbist_expect(mbist_branch[1][0]),
    .mbist_fail  (tile_fail[1]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  mxu_tile u_tile2 (
    .clk         (clk),
    .rst_n       (tile_rst_n[2]),
    .wr_valid    (wr_valid[2]),
    .wr_target   (wr_target[2]),
    .wr_lane     (wr_lane[2]),
    .wr_addr     (wr_addr[2]),
    .wr_data     (wr_data[2]),
    .act_valid   (act_valid[2]),
    .act_data    (act_data[2]),
    .act_scale_lo(act_scale_lo[2]),
    .act_scale_hi(act_scale_hi[2]),
    .job_fmt     (job_fmt[2]),
    .job_k       (job_k[2]),
    .job_entries (job_entries[2]),
    .job_go      (job_go[2]),
    .job_first   (job_first[2]),
    .out_valid   (out_valid[2]),
    .out_data    (out_data[2]),
    .mbist_run   (mbist_branch[2][13]),
    .mbist_clear (mbist_branch[2][12]),
    .mbist_read  (mbist_branch[2][11]),
    .mbist_write (mbist_branch[2][10]),
    .mbist_addr  (mbist_branch[2][9:2]),
    .mbist_data  (mbist_branch[2][1]),
    .mbist_expect(mbist_branch[2][0]),
    .mbist_fail  (tile_fail[2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  mxu_tile u_tile3 (
    .clk         (clk),
    .rst_n       (tile_rst_n[3]),
    .wr_valid    (wr_valid[3]),
    .wr_target   (wr_target[3]),
    .wr_lane     (wr_lane[3]),
    .wr_addr     (wr_addr[3]),
    .wr_data     (wr_data[3]),
    .act_valid   (act_valid[3]),
    .act_data    (act_data[3]),
    .act_scale_lo(act_scale_lo[3]),
    .act_scale_hi(act_scale_hi[3]),
    .job_fmt     (job_fmt[3]),
    .job_k       (job_k[3]),
    .job_entries (job_entries[3]),
    .job_go      (job_go[3]),
    .job_first   (job_first[3]),
    .out_valid   (out_valid[3]),
    .out_data    (out_data[3]),
    .mbist_run   (mbist_branch[3][13]),
    .mbist_clear (mbist_branch[3][12]),
    .mbist_read  (mbist_branch[3][11]),
    .mbist_write (mbist_branch[3][10]),
    .mbist_addr  (mbist_branch[3][9:2]),
    .mbist_data  (mbist_branch[3][1]),
    .mbist_expect(mbist_branch[3][0]),
    .mbist_fail  (tile_fail[3]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  // collect the fail flags, tiles first, then the activation and result buffers
  assign mbist_fail = {result_fail, act_fail, tile_fail_landed};

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule

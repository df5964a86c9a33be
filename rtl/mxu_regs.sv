// APB register file
module mxu_regs
  import mxu_pkg::*;
(
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        reset_pending,
  output logic        bridge_busy,
  input  logic        scan_mode,

  output logic [2:0]  cfg_fmt,
  output logic [8:0]  cfg_k,
  output logic [8:0]  cfg_r,
  output logic [15:0] cfg_v,
  output logic [6:0]  cfg_entries,
  output logic        job_start,

  output logic        desc_write,
  output logic [1:0]  desc_target,
  output logic [1:0]  desc_tile,
  output logic [2:0]  desc_lane,
  output logic [7:0]  desc_addr,
  output logic [8:0]  desc_beats,

  input  logic        job_busy,
  input  logic        job_done,
  input  logic        job_needs_vectors,
  input  logic        ld_armed,
  input  logic        ld_error,
  input  logic [1:0]  vectors_buffered,
  input  logic [31:0] res_count,
  input  logic        mbist_busy
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_JOB_FMT = 12'h00C;
  localparam logic [11:0] ADDR_JOB_K = 12'h010;
  localparam logic [11:0] ADDR_JOB_R = 12'h014;
  localparam logic [11:0] ADDR_JOB_V = 12'h018;
  localparam logic [11:0] ADDR_LD_DESC = 12'h020;
  localparam logic [11:0] ADDR_RES_COUNT = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h4D58_0001;

  logic        command_valid;
  logic        command_write;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;
  logic [31:0] response_rdata;
  logic        response_error;

  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_fmt;
  logic        hit_k;
  logic        hit_r;
  logic        hit_v;
  logic        hit_desc;
  logic        hit_count;
  logic        hit_any;

  logic        start_asked;
  logic        start_blocked;
  logic        job_field_refused;
  logic        fmt_refused;
  logic        start_refused;
  logic        desc_refused;
  logic        refused;
  logic        write_taken;
  logic        start_taken;
  logic        clear_taken;
  logic        config_refused;

  logic        done_flag;
  logic        ld_error_flag;
  logic        cfg_error_flag;

  logic [8:0]  entries_next;
  logic [8:0]  row_entries;
  logic [13:0] words_low;
  logic [12:0] words_high;
  logic [13:0] entries_low;
  logic [12:0] entries_high;
  logic [17:0] weight_words;
  logic [17:0] weight_entries;
  logic        config_ok;

  mxu_apb_bridge u_bridge (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .reset_pending (reset_pending),
    .scan_mode     (scan_mode),
    .bridge_busy   (bridge_busy),
    .command_valid (command_valid),
    .command_write (command_write),
    .command_addr  (command_addr),
    .command_wdata (command_wdata),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  // decode the address
  assign hit_id = command_addr == ADDR_ID;
  assign hit_ctrl = command_addr == ADDR_CTRL;
  assign hit_status = command_addr == ADDR_STATUS;
  assign hit_fmt = command_addr == ADDR_JOB_FMT;
  assign hit_k = command_addr == ADDR_JOB_K;
  assign hit_r = command_addr == ADDR_JOB_R;
  assign hit_v = command_addr == ADDR_JOB_V;
  assign hit_desc = command_addr == ADDR_LD_DESC;
  assign hit_count = command_addr == ADDR_RES_COUNT;
  assign hit_any = hit_id || hit_ctrl || hit_status || hit_fmt || hit_k || hit_r || hit_v || hit_desc || hit_count;

  // find refused writes
  assign start_asked = hit_ctrl && command_wdata[0];
  assign start_blocked = job_busy || mbist_busy;
  assign job_field_refused = (hit_fmt || hit_k || hit_r || hit_v) && job_busy;
  assign fmt_refused = hit_fmt && (command_wdata[2:0] == 3'd7);
  assign start_refused = start_asked && (start_blocked || !config_ok);
  assign desc_refused = hit_desc && (ld_armed || mbist_busy || (!command_wdata[1] && job_needs_vectors));

  assign refused = !hit_any || (command_write && (job_field_refused || fmt_refused || start_refused || desc_refused));
  assign response_error = refused;

  assign write_taken = command_valid && command_write && !refused;
  assign start_taken = write_taken && start_asked;
  assign clear_taken = write_taken && hit_ctrl && command_wdata[1];
  assign config_refused = command_valid && command_write && start_asked && !start_blocked && !config_ok;

  // write the fields
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_fmt <= 3'd0;
      cfg_k <= 9'd0;
      cfg_r <= 9'd0;
      cfg_v <= 16'd0;
      desc_target <= 2'd0;
      desc_tile <= 2'd0;
      desc_lane <= 3'd0;
      desc_addr <= 8'd0;
      desc_beats <= 9'd0;
    end else begin
      if (write_taken && hit_fmt) begin
        cfg_fmt <= command_wdata[2:0];
      end
      if (write_taken && hit_k) begin
        cfg_k <= command_wdata[8:0];
      end
      if (write_taken && hit_r) begin
        cfg_r <= command_wdata[8:0];
      end
      if (write_taken && hit_v) begin
        cfg_v <= command_wdata[15:0];
      end
      if (write_taken && hit_desc) begin
        desc_target <= command_wdata[1:0];
        desc_tile <= command_wdata[3:2];
        desc_lane <= command_wdata[6:4];
        desc_addr <= command_wdata[15:8];
        desc_beats <= command_wdata[24:16];
      end
    end
  end

  // Give a new error priority over CLEAR_ERR in the same cycle, so it is
  // never lost.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      done_flag <= 1'b0;
      ld_error_flag <= 1'b0;
      cfg_error_flag <= 1'b0;
    end else begin
      if (start_taken) begin
        done_flag <= 1'b0;
      end else if (job_done) begin
        done_flag <= 1'b1;
      end
      if (ld_error) begin
        ld_error_flag <= 1'b1;
      end else if (clear_taken) begin
        ld_error_flag <= 1'b0;
      end
      if (config_refused) begin
        cfg_error_flag <= 1'b1;
      end else if (clear_taken) begin
        cfg_error_flag <= 1'b0;
      end
    end
  end

  // pulse the job and load units
  always_ff @(posedge clk) begin
    job_start <= start_taken;
    desc_write <= write_taken && hit_desc;
  end

  // select the read data
  always_comb begin
    response_rdata = 32'd0;
    if (hit_id) begin
      response_rdata = ID_VALUE;
    end
    if (hit_status) begin
      response_rdata[0] = job_busy;
      response_rdata[1] = done_flag;
      response_rdata[2] = ld_armed;
      response_rdata[3] = ld_error_flag;
      response_rdata[4] = cfg_error_flag;
      response_rdata[9:8] = vectors_buffered;
    end
    if (hit_fmt) begin
      response_rdata[2:0] = cfg_fmt;
    end
    if (hit_k) begin
      response_rdata[8:0] = cfg_k;
    end
    if (hit_r) begin
      response_rdata[8:0] = cfg_r;
    end
    if (hit_v) begin
      response_rdata[15:0] = cfg_v;
    end
    if (hit_desc) begin
      response_rdata[1:0] = desc_target;
      response_rdata[3:2] = desc_tile;
      response_rdata[6:4] = desc_lane;
      response_rdata[15:8] = desc_addr;
      response_rdata[24:16] = desc_beats;
    end
    if (hit_count) begin
      response_rdata = res_count;
    end
  end

  // count scale entries per row
  always_comb begin
    case (cfg_fmt)
      FMT_E2M3, FMT_E3M2: begin
        entries_next = 9'(({4'd0, cfg_k} * 13'd10 + 13'd31) >> 5);
      end
      FMT_E2M1, FMT_INT4: begin
        entries_next = 9'(({1'b0, cfg_k} + 10'd1) >> 1);
      end
      default: begin
        entries_next = 9'(({2'd0, cfg_k} + 11'd3) >> 2);
      end
    endcase
  end

  // Derive the row entries and the START bounds in three registered steps,
  // with each product taken in two halves to fit the cycle. They settle long
  // before the next command, because the handshake keeps commands dozens of
  // cycles apart.
  always_ff @(posedge clk) begin
    row_entries <= entries_next;
    words_low <= cfg_r * cfg_k[4:0];
    words_high <= cfg_r * cfg_k[8:5];
    entries_low <= cfg_r * row_entries[4:0];
    entries_high <= cfg_r * row_entries[8:5];
  end

  assign weight_words = {words_high, 5'd0} + 18'(words_low);
  assign weight_entries = {entries_high, 5'd0} + 18'(entries_low);

  always_ff @(posedge clk) begin
    config_ok <= (cfg_k != 9'd0) && (cfg_r != 9'd0) && (cfg_v != 16'd0) && (weight_words <= 18'd256) && (weight_entries <= 18'd64);
  end

  assign cfg_entries = row_entries[6:0];

endmodule

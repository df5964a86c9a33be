// SRAM wrapper, 256 words of 64 bits
module sram_256x64 #(
  parameter bit WRITE_THROUGH = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic        mbist_run,
  input  logic        mbist_clear,
  input  logic        mbist_read,
  input  logic        mbist_write,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_data,
  input  logic        mbist_expect,
  output logic        mbist_fail
);

  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;
  logic [63:0] read_word;
  logic        read_pending;

  logic        compare_pending;
  logic        compare_valid;
  logic        expect_pending;
  logic        expect_bit;

  // select functional or test access
  assign mem_ce = !scan_mode && (mbist_run ? (mbist_read || mbist_write) : ce);
  assign mem_we = mbist_run ? mbist_write : we;
  assign mem_addr = mbist_run ? mbist_addr : addr;
  assign mem_wdata = mbist_run ? {64{mbist_data}} : wdata;

  fakeram_256x64 u_mem (
    .clk    (clk),
    .ce_in  (mem_ce),
    .we_in  (mem_we),
    .addr_in(mem_addr),
    .wd_in  (mem_wdata),
    .rd_out (mem_rdata)
  );

  // pass a written word on as read data
  if (WRITE_THROUGH) begin : g_write_through
    logic        write_pending;
    logic [63:0] written;

    always_ff @(posedge clk) begin
      write_pending <= mem_ce && mem_we;
      written <= mem_wdata;
    end

    assign read_word = write_pending ? written : mem_rdata;
  end else begin : g_read
    assign read_word = mem_rdata;
  end

  // register read data beside the macro
  // The register loads only in the cycle after an access and holds otherwise,
  // because a bank read every second cycle must present its word for two.
  always_ff @(posedge clk) begin
    read_pending <= mem_ce;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= read_word;
    end
  end

  // track reads through the macro and the data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      compare_pending <= mbist_run && mbist_read && !mbist_write;
      compare_valid <= compare_pending;
    end
  end

  always_ff @(posedge clk) begin
    expect_pending <= mbist_expect;
    expect_bit <= expect_pending;
  end

  // compare against the background and hold a failure
  always_ff @(posedge clk) begin
    if (!rst_n || mbist_clear) begin
      mbist_fail <= 1'b0;
    end else if (compare_valid && (rdata != {64{expect_bit}})) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule

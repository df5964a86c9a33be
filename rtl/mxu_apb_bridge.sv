// APB to core clock bridge
module mxu_apb_bridge (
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
  input  logic        reset_pending,
  input  logic        scan_mode,
  output logic        bridge_busy,

  output logic        command_valid,
  output logic        command_write,
  output logic [11:0] command_addr,
  output logic [31:0] command_wdata,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic        request;
  logic        request_sync;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        take_access;
  logic        respond;
  logic        scan_pclk;
  logic        scan_clk;

  logic        acknowledge;
  logic        acknowledge_sync;
  logic        accept;
  logic [31:0] reply_rdata;
  logic        reply_error;

  // Bring scan_mode into each clock before it gates the handshake, so that
  // every flop on one side sees the same value. The four flops are on the
  // chains; capture patterns load them with 1, and in capture they keep it.
  sync_2ff u_scan_pclk_sync (
    .clk(pclk),
    .d  (scan_mode),
    .q  (scan_pclk)
  );

  sync_2ff u_scan_clk_sync (
    .clk(clk),
    .d  (scan_mode),
    .q  (scan_clk)
  );

  // pclk side

  // Start an access only once the previous acknowledge has been seen low, and
  // not in the cycle in which the previous access ends.
  assign take_access = apb_psel && apb_penable && !request && !acknowledge_sync && !apb_pready;

  // Answer only outside scan mode. In capture the handshake synchronizers'
  // outputs come from the chains, so this keeps the clk-side reply out of the
  // pclk flops. apb_pready, apb_pslverr and apb_prdata wait together. The
  // request stays up until the answer, so the core side neither drops the
  // access nor takes it a second time.
  assign respond = request && acknowledge_sync && !scan_pclk;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      request <= take_access || (request && !respond);
      apb_pready <= respond;
      apb_pslverr <= respond && reply_error;
    end
  end

  // Hold the access in pclk flops rather than reading the APB pins from the
  // core side, so an access cut off by presetn while the core is in reset
  // keeps its address and data.
  always_ff @(posedge pclk) begin
    if (take_access) begin
      held_write <= apb_pwrite;
      held_addr <= apb_paddr;
      held_wdata <= apb_pwdata;
    end
  end

  // Return read data in the response cycle only. Gate the load with the APB
  // reset as well, because respond still follows the request in the first
  // cycle of that reset.
  always_ff @(posedge pclk) begin
    apb_prdata <= (respond && apb_rst_n) ? reply_rdata : 32'd0;
  end

  // Both handshake levels pass in scan mode as well, so that an access caught
  // by scan mode keeps its place in the handshake: respond and accept hold it.
  sync_2ff u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  sync_2ff u_acknowledge_sync (
    .clk(pclk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  // clk side

  // Take a request only with the acknowledge low, no core reset pending and
  // scan mode off. The last keeps the pclk-side access out of the clk flops
  // in scan capture, where request_sync is loaded by the chains.
  assign accept = request_sync && !acknowledge && !command_valid && !reset_pending && !scan_clk;
  assign bridge_busy = command_valid || acknowledge;

  // Leave the acknowledge without a reset. The core reset asserts only while
  // it is low, and it falls by itself once presetn has cleared the request.
  always_ff @(posedge clk) begin
    command_valid <= accept;
    acknowledge <= command_valid || (acknowledge && request_sync);
  end

  // capture the held access
  always_ff @(posedge clk) begin
    if (accept) begin
      command_write <= held_write;
      command_addr <= held_addr;
      command_wdata <= held_wdata;
    end
  end

  // keep the reply until the next command
  always_ff @(posedge clk) begin
    if (command_valid) begin
      reply_rdata <= response_rdata;
      reply_error <= response_error;
    end
  end

endmodule

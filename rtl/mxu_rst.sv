// Reset synchronizers and tile reset pipeline
module mxu_rst (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       bridge_busy,
  output logic       reset_pending,
  output logic       core_rst_n,
  output logic       apb_rst_n,
  output logic [3:0] tile_rst_n
);

  logic       core_release;
  logic [3:0] tile_stage;
  logic [2:0] reset_age;

  // synchronize the reset pins
  sync_2ff u_core_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (core_release)
  );

  sync_2ff u_apb_sync (
    .clk(pclk),
    .d  (presetn),
    .q  (apb_rst_n)
  );

  // Keep a reset pending until the core reset has taken it, so a short
  // rst_n pulse during a bridge handshake is never lost.
  always_ff @(posedge clk) begin
    reset_pending <= !core_release || (reset_pending && core_rst_n);
  end

  // Assert the core reset one cycle after reset_pending and only while the
  // bridge is idle, so an access the core side has already performed
  // finishes its handshake first. Hold it for at least four cycles, however
  // short the pin's pulse, so that it overlaps the tiles' reset two flops
  // later. Release it together with reset_pending.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_rst_n <= core_release && reset_age[2];
      reset_age <= {reset_age[1:0], 1'b1};
    end else if (reset_pending && !bridge_busy) begin
      core_rst_n <= 1'b0;
      reset_age <= 3'd0;
    end
  end

  // pipeline the core reset to each tile
  always_ff @(posedge clk) begin
    tile_stage <= {4{core_rst_n}};
    tile_rst_n <= tile_stage;
  end

endmodule

// SRAM model with an injectable stuck-at cell
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // the testbench sets these to plant a fault
  logic [63:0] stuck_mask = 64'd0;
  logic [7:0]  stuck_address = 8'd0;
  logic        stuck_value = 1'b0;

  logic [63:0] stored;

  always_comb begin
    stored = mem[addr_in];
    if (addr_in == stuck_address) begin
      stored = (stored & ~stuck_mask) | (stuck_value ? stuck_mask : 64'd0);
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= stored;
    end
  end

endmodule

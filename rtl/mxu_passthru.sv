// Neighbor pass-through stages
module mxu_passthru (
  input  logic         clk,
  input  logic         pt_in_valid,
  input  logic [255:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [255:0] pt_out_data
);

  logic         stage_a_valid;
  logic [255:0] stage_a_data;

  // Keep both stages free of reset, because the neighbors' bus must keep
  // flowing while any reset of this cluster is asserted.

  // stage A, west edge
  always_ff @(posedge clk) begin
    stage_a_valid <= pt_in_valid;
    stage_a_data <= pt_in_data;
  end

  // stage B, east edge
  always_ff @(posedge clk) begin
    pt_out_valid <= stage_a_valid;
    pt_out_data <= stage_a_data;
  end

endmodule

// Lane primitive group
module mxu_lane_primitives (
  input  logic            live,
  input  logic [3:0]      weight,
  input  logic [3:0]      act,
  output logic [3:0][3:0] product
);

  logic [3:0] weight_live;

  // gate the weight slices of a dead product
  assign weight_live = weight & {4{live}};

  // multiply the 2-bit slices
  assign product[0] = weight_live[1:0] * act[1:0];
  assign product[1] = weight_live[1:0] * act[3:2];
  assign product[2] = weight_live[3:2] * act[1:0];
  assign product[3] = weight_live[3:2] * act[3:2];

endmodule

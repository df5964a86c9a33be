// Lane exponent maximum
module mxu_lane_max (
  input  logic [10:0] left,
  input  logic [10:0] right,
  output logic [10:0] larger
);

  assign larger = right > left ? right : left;

endmodule

// Lane leading zero count
module mxu_lane_lzc (
  input  logic [31:0] value,
  output logic [4:0]  count,
  output logic        empty
);

  logic [15:0]      count2;
  logic [15:0]      empty2;
  logic [7:0][1:0]  count4;
  logic [7:0]       empty4;
  logic [3:0][2:0]  count8;
  logic [3:0]       empty8;
  logic [1:0][3:0]  count16;
  logic [1:0]       empty16;

  // count within bit pairs
  for (genvar i = 0; i < 16; i++) begin : g_pair
    assign empty2[i] = !value[2 * i + 1] && !value[2 * i];
    assign count2[i] = !value[2 * i + 1];
  end

  // merge neighbours upward, taking the lower count when the upper is empty
  for (genvar i = 0; i < 8; i++) begin : g_merge4
    assign empty4[i] = empty2[2 * i + 1] && empty2[2 * i];
    assign count4[i] = empty2[2 * i + 1] ? {1'b1, count2[2 * i]} : {1'b0, count2[2 * i + 1]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_merge8
    assign empty8[i] = empty4[2 * i + 1] && empty4[2 * i];
    assign count8[i] = empty4[2 * i + 1] ? {1'b1, count4[2 * i]} : {1'b0, count4[2 * i + 1]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_merge16
    assign empty16[i] = empty8[2 * i + 1] && empty8[2 * i];
    assign count16[i] = empty8[2 * i + 1] ? {1'b1, count8[2 * i]} : {1'b0, count8[2 * i + 1]};
  end

  assign empty = empty16[1] && empty16[0];
  assign count = empty16[1] ? {1'b1, count16[0]} : {1'b0, count16[1]};

endmodule

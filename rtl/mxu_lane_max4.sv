// Lane four-way exponent maximum
module mxu_lane_max4 (
  input  logic [3:0][9:0] key,
  output logic [9:0]      largest
);

  logic above10;
  logic above20;
  logic above30;
  logic above21;
  logic above31;
  logic above32;
  logic [3:0] winner;

  // Compare every pair at once, so the four-way maximum costs one compare
  // and a select instead of two compares in series. Ties go to the lower
  // index, which leaves exactly one winner.
  assign above10 = key[1] > key[0];
  assign above20 = key[2] > key[0];
  assign above30 = key[3] > key[0];
  assign above21 = key[2] > key[1];
  assign above31 = key[3] > key[1];
  assign above32 = key[3] > key[2];

  assign winner[0] = !above10 && !above20 && !above30;
  assign winner[1] = above10 && !above21 && !above31;
  assign winner[2] = above20 && above21 && !above32;
  assign winner[3] = above30 && above31 && above32;

  // select the winner
  always_comb begin
    largest = 10'd0;
    for (int i = 0; i < 4; i++) begin
      largest = largest | (key[i] & {10{winner[i]}});
    end
  end

endmodule

// Identification bit
// Synthesis keeps this module as a black box, and the flow builds each instance as a pair of tie
// cells, high and low, with the bit on the one that VALUE names. A change in metal alone can then
// move the bit to the other cell of its pair.
module mxu_id_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic y
);

  assign y = VALUE;

endmodule

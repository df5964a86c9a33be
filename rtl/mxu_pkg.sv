// MXU package
package mxu_pkg;

  // lanes per tile
  localparam int LANES = 4;

  // format codes
  localparam logic [2:0] FMT_E4M3 = 3'd0;
  localparam logic [2:0] FMT_E5M2 = 3'd1;
  localparam logic [2:0] FMT_E2M3 = 3'd2;
  localparam logic [2:0] FMT_E3M2 = 3'd3;
  localparam logic [2:0] FMT_E2M1 = 3'd4;
  localparam logic [2:0] FMT_INT8 = 3'd5;
  localparam logic [2:0] FMT_INT4 = 3'd6;

  // raw result fields
  localparam int ACC_WIDTH = 40;
  localparam int EXP_WIDTH = 12;

  // SRAMs per tile, and in the cluster
  localparam int TILE_SRAMS = LANES + 1;
  localparam int CLUSTER_SRAMS = 4 * TILE_SRAMS + 4;

endpackage

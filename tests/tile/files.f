rtl/mxu_pkg.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/mxu_scale_store.sv
rtl/mxu_lane_unpack.sv
rtl/mxu_lane_organizer.sv
rtl/mxu_lane_primitives.sv
rtl/mxu_lane_tree.sv
rtl/mxu_lane_max.sv
rtl/mxu_lane_align.sv
rtl/mxu_lane_csa.sv
rtl/mxu_lane_adder.sv
rtl/mxu_lane_lzc.sv
rtl/mxu_lane_normalize.sv
rtl/mxu_lane_accumulate.sv
rtl/mxu_lane.sv
rtl/mxu_tile_scale.sv
rtl/mxu_tile_ctrl.sv
rtl/mxu_tile.sv
tests/tile/icg_model.sv
tests/tile/fakeram_model.sv
tests/tile/mxu_tile_tb.sv

+incdir+tests/topctl
rtl/mxu_pkg.sv
rtl/sync_2ff.sv
rtl/sram_256x64.sv
rtl/mxu_mbist.sv
rtl/mxu_id_cell.sv
rtl/mxu_tap.sv
tests/topctl/fakeram_model.sv
tests/topctl/mbist_tb.sv

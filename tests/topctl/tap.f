+incdir+tests/topctl
rtl/mxu_pkg.sv
rtl/sync_2ff.sv
rtl/mxu_id_cell.sv
rtl/mxu_tap.sv
tests/topctl/tap_tb.sv

rtl/mxu_pkg.sv
rtl/sync_2ff.sv
rtl/mxu_rst.sv
rtl/mxu_apb_bridge.sv
rtl/mxu_regs.sv
tests/topctl/regs_tb.sv

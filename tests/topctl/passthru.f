rtl/mxu_passthru.sv
tests/topctl/passthru_tb.sv

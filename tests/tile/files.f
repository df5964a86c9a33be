rtl/mxu_pkg.sv
tests/tile/icg_model.sv
tests/tile/fakeram_model.sv
tests/tile/mxu_tile_tb.sv
-y rtl
+libext+.sv

# MXU tile, functional mode

create_clock -name clk -period 1111 [get_ports clk]

# Functional mode: no shift and no test setup
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/mxu_tile.sdc

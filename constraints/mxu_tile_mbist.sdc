# MXU tile, memory BIST mode

create_clock -name clk -period 1111 [get_ports clk]

# Memory BIST runs with scan off and test setup off, at the core period
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/mxu_tile.sdc

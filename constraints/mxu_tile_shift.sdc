# MXU tile, scan shift mode

create_clock -name clk -period 10000 [get_ports clk]

# Scan shift: every scan flop takes its chain input, and test setup holds the SRAMs off
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/mxu_tile.sdc

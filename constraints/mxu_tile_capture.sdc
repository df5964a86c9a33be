# MXU tile, scan capture mode

create_clock -name clk -period 1111 [get_ports clk]

# At-speed capture: functional paths into the scan flops, with test setup holding the SRAMs off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/mxu_tile.sdc

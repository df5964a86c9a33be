# MXU tile, layout constraints

create_clock -name clk -period 1111 [get_ports clk]

# Scan enable, test setup and the MBIST select stay free, so that placement and repair see shift,
# capture and MBIST paths at the core period as well as the functional ones.

source constraints/mxu_tile.sdc

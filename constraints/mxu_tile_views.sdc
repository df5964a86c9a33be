# MXU tile, abstract view constraints

create_clock -name clk -period 1111 [get_ports clk]

# Test pins stay free, so that the views carry the scan and MBIST arcs that the cluster's test modes time.
# Drivers are left out, because the cluster times its own drivers into the tile pins.
set port_drivers 0

source constraints/mxu_tile.sdc

# MXU cluster, layout constraints

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]

# Clock pins of the core clock within 60 ps at SS
# Sign-off holds clock-pin slew to 60 ps at the typical corner, which the flow does not time, and the
# tree builder aims at this limit. Leaves of 50 registers along the north edge reached 83 ps at TT.
set_max_transition 60 -clock_path [get_clocks clk]

# Scan enable and test setup stay free, so that placement and repair see shift and capture paths at
# the core period as well as the functional ones.

# APB bridge
# pclk and clk meet only in the bridge's four-phase level handshake, through two-flop synchronizers,
# so these paths are bounded to one core period and have no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The chains move only while shifting, so at the core period the scan ports keep a tenth of it outside
set scan_share 0.1

source constraints/mxu_cluster.sdc

# Scan enable from the pin, so that its tree reaches the tiles, whose own budget takes half the
# period, within the core period. It has to settle only within a 10 ns shift cycle.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

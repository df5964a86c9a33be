# MXU cluster, layout constraints

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]

# Scan enable and test setup stay free, so that placement and repair see shift and capture paths at
# the core period as well as the functional ones.

# APB bridge
# pclk and clk meet only in the bridge's four-phase level handshake, through two-flop synchronizers,
# so these paths are bounded to one core period and have no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

source constraints/mxu_cluster.sdc

# Scan ports at the core period, from and to the pins, so that repair buffers the chains' long wires
set_input_delay {*}$core -max 0 [get_ports {scan_en scan_in}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core -max 0 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# The tiles read their scan inputs only while shifting at 10 ns. At the core period the path through
# the lockup latch in front of each tile would borrow half a cycle that the tile's budget does not give.
set_false_path -to [get_pins {u_tile*/scan_in[*]}]

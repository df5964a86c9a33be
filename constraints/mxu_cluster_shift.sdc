# MXU cluster, scan shift mode

# The tester drives clk and pclk at 10 ns in phase, so the two are timed as one clock
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]

# Scan shift: every scan flop takes its chain input, and test setup holds the SRAMs and handshakes off
# The test setup flop drives scan_mode from its inverted output, so QN at 0 holds scan_mode at 1.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_pins {u_tap.scan_mode*/QN}]
# The APB bridge's scan_mode synchronizers shift with their chains, so their outputs are not set.

# APB bridge
# The request level and the held access cross from pclk to clk only under the handshake, in functional
# operation. While shifting, the first stage of the request synchronizer and the command register take
# their chain inputs, so their data inputs keep no hold check from pclk; the chains keep theirs.
set_false_path -hold -from [get_clocks pclk] -to [get_pins {u_regs.u_bridge.u_request_sync.stage1*/D u_regs.u_bridge.command_write*/D u_regs.u_bridge.command_addr*/D u_regs.u_bridge.command_wdata*/D}]

# Scan ports take 4 ns of the 10 ns shift period
set scan_share 0.4

source constraints/mxu_cluster.sdc

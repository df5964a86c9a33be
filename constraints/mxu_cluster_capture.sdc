# MXU cluster, scan capture mode

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]

# At-speed capture: functional paths into the scan flops, with test setup on
# The test setup flop drives scan_mode from its inverted output, so QN at 0 holds scan_mode at 1.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins {u_tap.scan_mode*/QN}]
# The APB bridge's scan_mode synchronizers are scan flops. Every capture pattern loads all four with 1
# (production test hand-off), and in capture each takes scan_mode or its first stage, both 1, so they
# hold 1 and QN is 0.
set_case_analysis 0 [get_pins {u_regs.u_bridge.u_scan_*_sync.q*/QN}]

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

# MXU cluster ports, crossings and derates

set period [get_property [get_clocks clk] period]

# Clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drive and load at the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it carries twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set jtag [at_mean_arrival tck]

# Load stream from the cluster DMA
set_input_delay {*}$core -max 600 [get_ports {ld_valid ld_data ld_last}]
set_input_delay {*}$core -min 0 [get_ports {ld_valid ld_data ld_last}]
set_output_delay {*}$core -max 600 [get_ports ld_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ready]

# Result stream
set_input_delay {*}$core -max 500 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 500 [get_ports {res_valid res_data res_last}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data res_last}]

# Neighbor pass-through bus
set_input_delay {*}$core -max 390 [get_ports pt_in_*]
set_input_delay {*}$core -min 0 [get_ports pt_in_*]
set_output_delay {*}$core -max 390 [get_ports pt_out_*]
set_output_delay {*}$core -min 0 [get_ports pt_out_*]

# Scan chains, a share of the clk period that each mode file sets
set scan_budget [expr {$scan_share * $period}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# APB
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata apb_pready apb_pslverr}]

# JTAG
set_input_delay {*}$jtag -max 18000 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$jtag -min 0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$jtag -max 18000 [get_ports jtag_tdo]
set_output_delay {*}$jtag -min 0 [get_ports jtag_tdo]

# Asynchronous resets
# rst_n and presetn enter through two-flop synchronizers and trst_n clears the TAP directly, so each is
# bounded to one core period and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n presetn trst_n}]
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]

# TAP handshakes
# MBIST start crosses from tck to clk by a level handshake, and done and the fail flags return to tck
# through synchronizers, so these paths are bounded to one core period and have no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

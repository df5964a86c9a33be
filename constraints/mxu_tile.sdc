# MXU tile ports and derates

set period [get_property [get_clocks clk] period]

# Core clock
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Drive and load at the ports
# Abstract views are written without drivers, because the cluster times its own drivers into the tile pins.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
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
set budget [expr {0.5 * $period}]

# Reset from the cluster reset tree
set_input_delay {*}$core -max $budget [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Load writes
set_input_delay {*}$core -max $budget [get_ports wr_*]
set_input_delay {*}$core -min 0 [get_ports wr_*]

# Activation broadcast
set_input_delay {*}$core -max $budget [get_ports act_*]
set_input_delay {*}$core -min 0 [get_ports act_*]

# Job settings
set_input_delay {*}$core -max $budget [get_ports job_*]
set_input_delay {*}$core -min 0 [get_ports job_*]

# Raw results
set_output_delay {*}$core -max $budget [get_ports out_*]
set_output_delay {*}$core -min 0 [get_ports out_*]

# MBIST command bus and fail flags
set_input_delay {*}$core -max $budget [get_ports {mbist_run mbist_clear mbist_read mbist_write mbist_addr mbist_data mbist_expect}]
set_input_delay {*}$core -min 0 [get_ports {mbist_run mbist_clear mbist_read mbist_write mbist_addr mbist_data mbist_expect}]
set_output_delay {*}$core -max $budget [get_ports mbist_fail]
set_output_delay {*}$core -min 0 [get_ports mbist_fail]

# Scan
set_input_delay {*}$core -max $budget [get_ports {scan_en scan_mode scan_in}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode scan_in}]
set_output_delay {*}$core -max $budget [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# Fill and final views of the layout

source flow/corners.tcl

# Fill the rows
# Plain fillers of each threshold voltage only, because decap cells placed after routing can break
# spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Check the routing with the fill in place
drt::check_drc -output_file $reports/8_final_drc.rpt

# Write the layout, its netlist and its parasitics
write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog $build/8_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_final.spef

# Time the final layout
time_built_tree read_spef $build/8_final.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $reports/8_final_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/8_final_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_final_drv.txt
report_design_area

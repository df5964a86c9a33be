# Global and detailed routing

source flow/corners.tcl
source flow/reroute.tcl

# The cluster's spans between its bands on M7 alone (flow/long_links.tcl); the setting is not kept in
# the database
if {$level eq "mxu_cluster"} {
    set spans [get_nets -quiet long_link_net_*]
    foreach net $spans {
        set_net_routing -layers M7 $net
    }
    puts "route: [llength $spans] spans between the bands on M7"
}

# Route globally and read the congestion
global_route -congestion_report_file $reports/7_congestion.rpt -verbose
time_built_tree estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair timing on the global routes
global_route -start_incremental
repair_timing -setup -setup_margin 5

# Buffer again the ports whose buffers the setup repair took out, ahead of hold repair
buffer_ports_directly route
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Stop ahead of detailed routing on a port without a buffer, or while timing is far from met
set unbuffered [unbuffered_ports]
if {[llength $unbuffered]} {
    error "route: [llength $unbuffered] ports meet logic with no buffer: [lmap port [lrange $unbuffered 0 9] { get_full_name $port }]"
}
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
if {$worst_setup < -20 || $worst_hold < -5} {
    error [format "route: setup %.1f ps and hold %.1f ps on global routes, too far from met" $worst_setup $worst_hold]
}

# Route in detail
detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1 {*}$detailed_route_options
puts "route: [detailed_route_num_drvs] violations after detailed routing"
reroute_faults route $reports/7_route_drc.rpt $detailed_route_options
check_antennas -report_file $reports/7_route_antennas.txt

# Save before extraction, which drops the router's patches
write_db $build/7_route.odb

# Time the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_route.spef
read_spef $build/7_route.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $reports/7_route_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/7_route_hold_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/7_route_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_route_drv.txt
report_design_area

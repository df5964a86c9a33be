# Cluster timing with crosstalk terms

# One mode and one corner a session
source flow/kit.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(TILE_VIEWS)
set results [open $::env(RESULTS) w]

proc emit {args} {
    puts $::results [join $args \t]
}

# Read the libraries of the corner, the routed cluster and the sign-off extraction
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $sram_lib
read_liberty $views/mxu_tile_$corner.lib
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
read_sdc constraints/mxu_cluster_$mode.sdc
set_propagated_clock [all_clocks]
set check [expr {$corner eq "SS" ? "max" : "min"}]
emit session $mode $corner $check

# Take the router's own settings, which switch the crosstalk terms
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
if {[info commands crosstalk_terms] eq ""} {
    error "crosstalk_timing: the router's settings give no crosstalk_terms command"
}

# List the worst path into every endpoint, then the worst path in full
proc time_ends {state} {
    puts "crosstalk_timing: $::mode $::corner $::check, $state"
    report_worst_slack -$::check -digits 3
    set ends [find_timing_paths -path_delay $::check -group_path_count 10000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    foreach end $ends {
        emit end $state [get_full_name [get_property $end endpoint]] [format %.3f [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]]
    }
    report_checks -path_delay $::check -format full -fields {slew capacitance fanout} -digits 3
    return [llength $ends]
}

# Time plainly, then with the terms off and on
# The state off keeps every setting of the state on but the terms themselves, so it must read as plain
# timing does. Any difference between those two is a term other than crosstalk.
crosstalk_terms plain
set count [time_ends plain]
crosstalk_terms off
time_ends off
crosstalk_terms on
time_ends on

# Time the worst end of the terms plainly again
set worst [lindex [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
set worst_end [get_property $worst endpoint]
crosstalk_terms plain
report_checks -to $worst_end -path_delay $check -format full -fields {slew capacitance fanout} -digits 3

emit done $count
close $results

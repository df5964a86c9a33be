# Flat timing of the cluster with its tiles

# One mode and one corner a session: with several corners loaded, views and latencies mix.
source flow/kit.tcl
set mode $::env(MODE)
set corner $::env(CORNER)

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $sram_lib

# Both netlists, the tiles as their own gates
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(CLUSTER_NETLIST)
link_design mxu_cluster

# Parasitics of the top, and of each tile copy at its instance
read_spef $::env(CLUSTER_SPEF)
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
    read_spef -path $tile $::env(TILE_SPEF)
}

# A built tree is timed as propagated, and the port budgets then follow it
if {$::env(CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc constraints/mxu_cluster_$mode.sdc
if {$::env(CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Setup at the slow corner, hold at the fast one
set check [expr {$corner eq "SS" ? "max" : "min"}]
puts "flat_timing: mode $mode corner $corner clocks $::env(CLOCKS)"
report_worst_slack -$check -digits 3
report_tns -$check -digits 3
report_checks -path_delay $check -digits 3 -fields {slew cap fanout}
report_checks -path_delay $check -group_path_count 20 -format end -digits 3

# Clock arrival at the registers behind the ports, once a tree is built
if {$::env(CLOCKS) eq "propagated"} {
    set registers [concat \
        [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]]
    set arrivals {}
    foreach name [lsort -unique [lmap cell $registers {get_full_name $cell}]] {
        if {$name eq ""} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] ne "CLK"} {
                continue
            }
            with_output_to_variable text [list report_arrival -digits 3 $pin]
            if {[regexp {\((\w+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
                dict lappend arrivals $clock [expr {($early + $late) / 2.0}]
            }
        }
    }
    dict for {clock times} $arrivals {
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts [format "flat_timing: port registers of %s: %d, clock arrival %.1f to %.1f ps, skew %.1f ps" \
            $clock [llength $times] $low $high [expr {$high - $low}]]
    }
}

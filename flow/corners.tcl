# Slow and fast corners, and the last stage's database

source flow/kit.tcl
set level $::env(LEVEL)
set build build/flow/$level
set reports $build/reports
file mkdir $reports

# Read the cell libraries of both corners
# The SRAM has a typical view only, so both corners read it. The cluster reads the tile's views of the
# routed tile, which carry its clock insertion delay.
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
    if {$level eq "mxu_cluster"} {
        read_liberty -corner $corner build/flow/mxu_tile/final_views/mxu_tile_$corner.lib
    }
}

read_db $build/$::env(STAGE_INPUT)
read_sdc constraints/${level}_flow.sdc

# Set wire values
# The platform gives M8 and M9 no resistance, which stops the power grid analysis: take the values of
# the extraction rules
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# The cluster's long wires run east to west on M4 and north to south on M7 over the tiles: estimate its
# wires on those layers. The platform's average layer has three times M7's resistance.
if {$level eq "mxu_cluster"} {
    set_wire_rc -signal -layers {M4 M7}
}
set_dont_use $dont_use_cells

# Set the routing layers of each level
if {$level eq "mxu_tile"} {
    set_routing_layers -signal M2-M6 -clock M4-M6
    set_global_routing_layer_adjustment M2-M6 0.3
} else {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.3
}

# Take the router's own settings
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# Time both corners after the clock tree
# The port budgets count from the mean arrival at the registers, so the constraints are read again once
# the tree stands and its wires are known. A load set by the constraints is timed only once the wires are
# read again after them.
proc time_built_tree {args} {
    {*}$args
    set ::clock_tree_built 1
    read_sdc constraints/$::level\_flow.sdc
    {*}$args
}

# Find the ports that meet logic with no buffer or inverter between: inputs with any other load, and
# outputs with any other driver
proc is_buffer {cell} {
    foreach pattern {BUF* INV* CKINV* HB*} {
        if {[string match $pattern [get_property $cell ref_name]]} {
            return 1
        }
    }
    return 0
}

proc unbuffered_ports {} {
    set found {}
    set clock_ports [get_ports -quiet [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
    foreach port [all_inputs] {
        if {$port in $clock_ports} continue
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
            if {![is_buffer [get_cells -of_objects $pin]]} {
                lappend found $port
                break
            }
        }
    }
    foreach port [all_outputs] {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
        if {[llength $driver] && ![is_buffer [get_cells -of_objects $driver]]} {
            lappend found $port
        }
    }
    return $found
}

# Put a buffer beside the pin of each such port
proc buffer_ports_directly {stage} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    foreach port [unbuffered_ports] {
        set box [[$block findBTerm [get_full_name $port]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $port]] \
            -location [list $x $y] -buffer_name port_buffer -net_name port_net
        puts "$stage: buffered [get_full_name $port]"
    }
}

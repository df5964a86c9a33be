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
set_dont_use $dont_use_cells

# Routing layers of each level
if {$level eq "mxu_tile"} {
    set_routing_layers -signal M2-M6 -clock M4-M6
    set_global_routing_layer_adjustment M2-M6 0.3
} else {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.3
}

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

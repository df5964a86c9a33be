# Libraries and the last stage's database

source flow/kit.tcl
set level $::env(LEVEL)
set build build/flow/$level

foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_liberty $sram_lib
if {$level eq "mxu_cluster"} {
    read_liberty build/flow/mxu_tile/views/mxu_tile_SS.lib
}

read_db $build/$::env(STAGE_INPUT)
read_sdc constraints/${level}_flow.sdc
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the power grid analysis: take the values of
# the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# The cluster's long wires run east to west on M4 and north to south on M7 over the tiles: estimate its
# wires on those layers. The platform's average layer has three times M7's resistance.
if {$level eq "mxu_cluster"} {
    set_wire_rc -signal -layers {M4 M7}
}
set_dont_use $dont_use_cells

if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# Abstract views of a level after a logic ECO

# One corner a session, as for the release's own views
source flow/kit.tcl
set level $::env(LEVEL)
set eco $::env(ECO_DIR)
set corner $::env(CORNER)

# Read one corner and the changed layout
# The cluster times each tile by the released tile's views of this corner.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $sram_lib
if {$level eq "mxu_cluster"} {
    read_liberty build/flow/mxu_tile/final_views/mxu_tile_$corner.lib
}
read_db $eco/$level.odb
read_sdc constraints/${level}_views.sdc
source $platform/setRC.tcl

# Time the extracted wires with the built tree
set_propagated_clock [all_clocks]
read_spef $eco/$level.spef
report_clock_latency -clock clk -digits 1

# Write the timing model, and the abstract once
write_timing_model -library_name ${level}_$corner $eco/views/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $eco/views/$level.lef
}

# Abstract views of a routed level

# One corner a session: with several corners loaded, every view would get the slow clock-to-output.
source flow/kit.tcl
set level $::env(LEVEL)
set build build/flow/$level
set corner $::env(CORNER)

# Read one corner and the level's last stage
# The cluster times each tile by the tile's own views of this corner.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $sram_lib
if {$level eq "mxu_cluster"} {
    read_liberty build/flow/mxu_tile/final_views/mxu_tile_$corner.lib
}
read_db $build/$::env(STAGE_INPUT).odb
read_sdc constraints/${level}_views.sdc
source $platform/setRC.tcl

# Time the extracted wires with the built tree
set_propagated_clock [all_clocks]
read_spef $build/$::env(STAGE_INPUT).spef
report_clock_latency -clock clk -digits 1

# Write the timing model, and the abstract once
write_timing_model -library_name ${level}_$corner $build/final_views/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/final_views/$level.lef
}

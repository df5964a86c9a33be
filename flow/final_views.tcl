# Tile views of the routed tile

# One corner a session: with several corners loaded, every view would get the slow clock-to-output.
source flow/kit.tcl
set build build/flow/mxu_tile
set corner $::env(CORNER)

# Read one corner and the tile's last stage
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $sram_lib
read_db $build/$::env(STAGE_INPUT).odb
read_sdc constraints/mxu_tile_views.sdc
source $platform/setRC.tcl

# Time the extracted wires with the built tree
set_propagated_clock [all_clocks]
read_spef $build/$::env(STAGE_INPUT).spef
report_clock_latency -clock clk -digits 1

# Write the timing model, and the abstract once
write_timing_model -library_name mxu_tile_$corner $build/final_views/mxu_tile_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/final_views/mxu_tile.lef
}

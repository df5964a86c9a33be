# Tile abstract views

# One corner a session: with several corners loaded, every view would get the slow clock-to-output.
source flow/kit.tcl
set build build/flow/mxu_tile
set corner $::env(CORNER)

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $sram_lib
read_db $build/$::env(STAGE_INPUT)
read_sdc constraints/mxu_tile_views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name mxu_tile_$corner $build/views/mxu_tile_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/mxu_tile.lef
}

# Layout picture of a level

source flow/kit.tcl
set level $::env(LEVEL)
set build build/flow/$level

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
if {$level eq "mxu_cluster"} {
    read_lef build/flow/mxu_tile/views/mxu_tile.lef
}
# A stage other than the placement is drawn to a picture named after the stage
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]
set picture $build/[expr {$stage eq "5_place" ? $level : $stage}].png
read_def $build/$stage.def

# Cells and macros without the supply grid, about 800 pixels wide
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / [[ord::get_db_block] getDbUnitsPerMicron] / 800.0}]
save_image -resolution $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $picture
puts "picture: $picture"

# Floorplan

source flow/kit.tcl
set level $::env(LEVEL)
set build build/flow/$level

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_liberty $sram_lib
if {$level eq "mxu_cluster"} {
    read_lef build/flow/mxu_tile/views/mxu_tile.lef
    read_liberty build/flow/mxu_tile/views/mxu_tile_SS.lib
}
read_verilog $build/1_synth.v
link_design $level
read_sdc constraints/${level}_flow.sdc

# Outline from the generator, then tracks
source $build/outline.tcl
source $platform/openRoad/make_tracks.tcl

# Macros and pins from the generator
source $build/placement.tcl

# Rows and well taps, cut back from the macros
# The rows keep 3.3 um from a macro's side, so the 6.48 um pin channels between facing SRAMs have no
# rows at all: rows that short would get no taps, and the channels are kept for wires.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 3.3 -halo_width_y 2

# Removes the rows that lie wholly inside a box (database units), and the taps on them
proc clear_rows {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
            odb::dbRow_destroy $row
            incr rows
        }
    }
    set taps 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R" && [$box xMin] >= $x1 && [$box xMax] <= $x2
                && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
            odb::dbInst_destroy $inst
            incr taps
        }
    }
    puts "floorplan: $rows rows and $taps taps removed from ($x1 $y1) ($x2 $y2)"
}

# Cells that the generator fixes, after the rows are cut: a fixed cell already in a row keeps tapcell
# from cutting that row around the macros
source $build/cells.tcl

# Keep cells off the row beside each tile's north and south edges. The rail on a tile's edge gets no
# via from the straps, because the tile's abstract blocks M1 to M6 right up to that edge, so the cells
# there would draw their current along the thin rail.
if {$level eq "mxu_cluster"} {
    set block [ord::get_db_block]
    set row_height [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "mxu_tile"} {
            continue
        }
        set box [$inst getBBox]
        odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $row_height}]
        odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $row_height}] [$box xMax] [$box yMin]
    }
}

report_design_area
write_db $build/2_floorplan.odb

# Spare cells and identification cells

# Each spare group holds the gates that a late logic fix most often needs, with every input on a tie
# cell of the group and every output open. A fix in metal then takes a gate off the tie and wires it in.
set spare_masters {
    INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
    NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
}

# Groups on an even grid over the standard cells, and groups among the control logic
if {$level eq "mxu_tile"} {
    set spare_grid_groups 26
    set spare_control_groups {
        u_ctrl 6 u_act_scale 4
        g_lane[0].u_weight_scale 1 g_lane[1].u_weight_scale 1 g_lane[2].u_weight_scale 1 g_lane[3].u_weight_scale 1
    }
} else {
    set spare_grid_groups 14
    set spare_control_groups {u_regs 2 u_seq 2 u_drain 2 u_tap 2 u_mbist 2}
}

# Standard cells of the design, with their places
proc spare_logic_cells {block prefix} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
            continue
        }
        if {$prefix ne "" && [string first "${prefix}." [string map {\\ {}} [$inst getName]]] != 0} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend cells [list $x $y]
    }
    return $cells
}

# The place of the cell nearest to x y
proc spare_nearest {cells x y} {
    set best ""
    set best_distance ""
    foreach cell $cells {
        lassign $cell cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $cell
            set best_distance $distance
        }
    }
    return $best
}

# One point in each occupied square of a grid, with the square's size chosen for the count
proc spare_grid_points {cells core count dbu} {
    set best {}
    foreach size_um {12 16 20 24 28 32 36 40 45 50 55 60 70 80 90 100 120 140} {
        set size [expr {$size_um * $dbu}]
        set squares [dict create]
        foreach cell $cells {
            lassign $cell x y
            dict lappend squares [list [expr {($x - [$core xMin]) / $size}] [expr {($y - [$core yMin]) / $size}]] $cell
        }
        if {$best eq "" || abs([dict size $squares] - $count) < abs([llength $best] - $count)} {
            set best {}
            foreach key [lsort [dict keys $squares]] {
                lassign $key column row
                set center_x [expr {[$core xMin] + ($column + 0.5) * $size}]
                set center_y [expr {[$core yMin] + ($row + 0.5) * $size}]
                lappend best [spare_nearest [dict get $squares $key] $center_x $center_y]
            }
        }
    }
    return $best
}

# Points among a module's cells: the cells sorted by x and cut into slices, one point at each slice's centre
proc spare_control_points {cells count} {
    set cells [lsort -integer -index 0 $cells]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        set slice [lrange $cells [expr {$index * [llength $cells] / $count}] [expr {($index + 1) * [llength $cells] / $count - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach cell $slice {
            lassign $cell x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend points [spare_nearest $slice [expr {$sum_x / [llength $slice]}] [expr {$sum_y / [llength $slice]}]]
    }
    return $points
}

# A row of cells from x y, left to the legalizer
proc spare_place_row {insts x y} {
    foreach inst $insts {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
}

# Identification cells and their nets, kept from repair, which would merge ties that hold the same value
proc keep_identification_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "u_tap.g_idcode*u_cell_*" [$inst getName]]} {
            continue
        }
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}

# Insert the spare groups before legalization
proc insert_spares {} {
    global level spare_masters spare_grid_groups spare_control_groups
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]

    set points {}
    foreach point [spare_grid_points [spare_logic_cells $block ""] $core $spare_grid_groups $dbu] {
        lappend points [list grid {*}$point]
    }
    foreach {prefix count} $spare_control_groups {
        set cells [spare_logic_cells $block $prefix]
        if {![llength $cells]} {
            error "spares: no cells of $prefix"
        }
        foreach point [spare_control_points $cells $count] {
            lappend points [list $prefix {*}$point]
        }
    }

    set group 0
    foreach point $points {
        lassign $point where x y
        set name [format "spare_%03d" $group]
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${name}_tie]
        set tie_net [odb::dbNet_create $block ${name}_tie0]
        [$tie findITerm L] connect $tie_net
        set insts [list $tie]
        set index 0
        foreach master_name $spare_masters {
            set master [$db findMaster $master_name]
            set kind [string tolower [lindex [split $master_name x] 0]]
            set inst [odb::dbInst_create $block $master ${name}_${kind}_[incr index]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend insts $inst
        }
        $tie_net setDoNotTouch 1
        spare_place_row $insts $x $y
        puts "spares: group $name at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] ($where)"
        incr group
    }
    puts "spares: $group groups of [llength $spare_masters] gates"

    # Identification cells as one block beside the TAP
    set id_cells [lsort [lmap inst [$block getInsts] {
        expr {[string match "u_tap.g_idcode*u_cell_*" [$inst getName]] ? $inst : [continue]}
    }]]
    if {[llength $id_cells]} {
        lassign [spare_control_points [spare_logic_cells $block u_tap] 1] point
        lassign $point x y
        set row_height [expr {round(0.27 * $dbu)}]
        set rows [expr {([llength $id_cells] + 9) / 10}]
        for {set row 0} {$row < $rows} {incr row} {
            spare_place_row [lrange $id_cells [expr {$row * 10}] [expr {$row * 10 + 9}]] $x [expr {$y + $row * $row_height}]
        }
        puts "spares: [llength $id_cells] identification cells beside the TAP at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    }
}

# List the spare and identification cells where the legalizer put them
proc report_spares {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set out [open $file w]
    puts $out "cell master x_um y_um"
    set area 0
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] && ![string match "u_tap.g_idcode*u_cell_*" $name]} {
            continue
        }
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        puts $out "$name [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
        if {[string match spare_* $name]} {
            incr count
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    close $out
    puts "spares: $count spare cells with their ties, [format %.2f $area] um2"
}

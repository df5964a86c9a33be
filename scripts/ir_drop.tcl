# Static IR drop of one level at a scaled workload power

source flow/kit.tcl
set level $::env(IR_LEVEL)
set scale $::env(POWER_SCALE)
set sram_watts [expr {$::env(SRAM_MW) * 1e-3}]
set out $::env(OUT)

foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_liberty $sram_lib
if {[info exists ::env(TILE_LIB)]} {
    read_liberty $::env(TILE_LIB)
}

read_db $::env(DATABASE)
read_sdc constraints/${level}_func.sdc
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance: take the values of the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# Grid resistance: M8 and M9 take M7's sheet resistance, as the kit gives the three upper layers one
# figure, where the values above, meant for wire delay, make them 10 to 15% lower
set tech [ord::get_db_tech]
foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}

set block [ord::get_db_block]
set scene [lindex [sta::scenes] 0]

# Power of every instance from one activity file and SRAMs at the fixed figure, all scaled. A tile
# inside the cluster takes the scaled power of its own run.
proc scaled_powers {saif} {
    global scene scale sram_watts
    read_saif -scope top $saif
    report_activity_annotation
    set powers {}
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {$master eq "fakeram_256x64"} {
            set watts [expr {$sram_watts * $scale}]
        } elseif {$master eq "mxu_tile"} {
            set watts [expr {$::env(TILE_MW) * 1e-3}]
        } else {
            set watts [expr {[lindex [sta::instance_power $inst $scene] 3] * $scale}]
        }
        dict set powers [[sta::sta_to_db_inst $inst] getName] $watts
    }
    return $powers
}

# Take the activity file of highest power, where several copies of the level ran
set best_total -1
foreach saif [split $::env(SAIF_FILES)] {
    set powers [scaled_powers $saif]
    set total [tcl::mathop::+ {*}[dict values $powers]]
    puts [format "ir_drop: %s total %.3f mW scaled" [file tail $saif] [expr {$total * 1e3}]]
    if {$total > $best_total} {
        set best_total $total
        set best_powers $powers
    }
}
dict for {name watts} $best_powers {
    set_pdnsim_inst_power -inst $name -power $watts
}
puts [format "ir_drop: level power %.3f mW" [expr {$best_total * 1e3}]]
report_power

# Sources: the bumps from a file, or points on the level's own supply pins
set supply $::env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} volts [list $supply 0] {
    set sources $out/${level}_$net.vsrc
    if {[info exists ::env(SOURCES_$net)]} {
        file copy -force $::env(SOURCES_$net) $sources
    } else {
        # The cluster's M7 straps cross the tile's M6 supply pins every 10.8 um, so feed each pin there
        set file [open $sources w]
        set dbu [$block getDbUnitsPerMicron]
        set pitch [expr {round(10.8 * $dbu)}]
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box getDX] < [$box getDY]} {
                    continue
                }
                set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                for {set x [expr {[$box xMin] + $pitch / 2}]} {$x < [$box xMax]} {incr x $pitch} {
                    puts $file [format "%.3f, %.3f, 0.544, %s" [expr {double($x) / $dbu}] [expr {$y / $dbu}] $volts]
                }
            }
        }
        close $file
    }
    analyze_power_grid -net $net -vsrc $sources -voltage_file $out/${level}_$net.voltage.csv
}

# Last timing fixes on the routed layout

source flow/corners.tcl

# Time the layout on sign-off's extracted wires where a sign-off run of this layout has left them
set signoff_parasitics build/signoff/$level/parasitics
if {[file exists $signoff_parasitics/SS.spef] && [file exists $signoff_parasitics/FF.spef]
    && [file mtime $signoff_parasitics/SS.spef] > [file mtime $build/8_final.odb]} {
    puts "eco: timing on sign-off's parasitics"
    proc read_parasitics {} {
        read_spef -corner SS $::signoff_parasitics/SS.spef
        read_spef -corner FF $::signoff_parasitics/FF.spef
    }
} else {
    puts "eco: timing on the finish stage's parasitics"
    proc read_parasitics {} {
        read_spef $::build/8_final.spef
    }
}
time_built_tree read_parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Note each net's pins and their places, to find the nets that the repair changes
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend places [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

# A repeater half way along each of the cluster's spans between its bands (flow/long_links.tcl) whose far
# end comes within margin of the slew limit. Side by side on M7, the extracted spans carry up to 0.24 fF/um,
# and about 350 um of them pass the limit where their neighbours are close. The repeater stands over the
# horizontal channel, the one place with rows between the bands. Both halves keep out of repair.
proc repeat_spans {buffer_cell limit margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set south_top ""
    set north_bottom ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "mxu_tile"} {
            continue
        }
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set south_top [expr {$south_top eq "" ? [$box yMax] : max($south_top, [$box yMax])}]
        } else {
            set north_bottom [expr {$north_bottom eq "" ? [$box yMin] : min($north_bottom, [$box yMin])}]
        }
    }
    if {$south_top eq "" || $north_bottom eq ""} {
        error "eco: no tiles to find the horizontal channel between"
    }
    set y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
    set count 0
    set worst_before 0
    foreach net [get_nets -quiet long_link_net_*] {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} {
            continue
        }
        set slew [expr {max([get_property $loads slew_max_rise], [get_property $loads slew_max_fall])}]
        set worst_before [expr {max($worst_before, $slew)}]
        if {$slew < $limit - $margin} {
            continue
        }
        lassign [[sta::sta_to_db_pin $loads] getAvgXY] found x
        unset_dont_touch $net
        insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list [expr {double($x) / $dbu}] $y] \
            -buffer_name span_repeater_$count -net_name span_repeater_net_$count
        set repeater [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $loads] -filter "direction == output"]]
        set_dont_touch $net
        set_dont_touch [get_nets -of_objects $loads]
        incr count
    }
    puts [format "eco: %d spans got a repeater over the horizontal channel (worst far-end slew %.1f ps, limit %.1f less %.1f)" \
        $count $worst_before $limit $margin]
}

# Repair timing with the fill taken out
remove_fillers
set before [net_pins]
global_route -start_incremental
if {$level eq "mxu_cluster"} {
    repeat_spans BUFx12f_ASAP7_75t_R 320 40
}
repair_timing -setup -setup_margin 5
buffer_ports_directly eco
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed or moved
# The router keeps a net's old wires otherwise, and these no longer reach the moved pins.
set block [ord::get_db_block]
set changed 0
dict for {name places} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
puts "eco: $changed nets changed"
global_route -end_incremental

# Route the changed nets and fill again
detailed_route -output_drc $reports/9_eco_drc.rpt -verbose 1
puts "eco: [detailed_route_num_drvs] violations after detailed routing"
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Write the layout, its netlist and its parasitics
write_db $build/9_eco.odb
write_def $build/9_eco.def
write_verilog $build/9_eco.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_eco.spef

# Time the repaired layout
read_spef $build/9_eco.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $reports/9_eco_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/9_eco_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_eco_drv.txt
report_design_area

# Last timing fixes on the routed layout

source flow/corners.tcl

# Time the layout on the finish stage's extracted wires
# Sign-off's own extraction of an earlier run is not read, so that a clean build gives the same layout.
proc read_parasitics {} {
    read_spef $::build/8_final.spef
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
# end has a slew of threshold or more. Side by side on M7, the extracted spans carry up to 0.24 fF/um, and
# about 350 um of them pass the slew limit where their neighbours are close. This timer reads the slew at
# the far end of such a span about 1.7 times lower than sign-off does on the same parasitics (265 against
# 449 ps), so the threshold stands well under the limit of 320 ps. The repeater stands over the horizontal
# channel, the one place with rows between the bands. Both halves keep out of repair.
set span_repeaters 0
proc repeat_spans {buffer_cell threshold} {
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
    foreach net [span_nets] {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} {
            continue
        }
        set slew [expr {max([get_property $loads slew_max_rise], [get_property $loads slew_max_fall])}]
        set worst_before [expr {max($worst_before, $slew)}]
        if {$slew < $threshold} {
            continue
        }
        # A span's repeater goes over the channel; a second half gets its own half way along it
        lassign [[sta::sta_to_db_pin $loads] getAvgXY] found x load_y
        set at $y
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[string match "span_repeater_*" [get_full_name [get_cells -of_objects $driver]]]} {
            lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
            set at [expr {($driver_y + $load_y) / 2.0 / $dbu}]
        }
        unset_dont_touch $net
        insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list [expr {double($x) / $dbu}] $at] \
            -buffer_name span_repeater_$::span_repeaters -net_name span_repeater_net_$::span_repeaters
        incr ::span_repeaters
        set_dont_touch $net
        set_dont_touch [get_nets -of_objects $loads]
        incr count
    }
    puts [format "eco: %d spans got a repeater (worst far-end slew %.1f ps, threshold %.1f ps)" \
        $count $worst_before $threshold]
}

# The spans: nets driven by the span buffers of flow/long_links.tcl, whatever repair has named them since,
# and the second halves behind their repeaters
proc span_nets {} {
    set nets {}
    foreach cell [concat [get_cells -quiet long_link_*] [get_cells -quiet span_repeater_*]] {
        if {[regexp {^(long_link|span_repeater)_[0-9]+$} [get_full_name $cell]]} {
            lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
    return $nets
}

# Takes the wires off every net whose pins changed or moved since the note, and routes them again
# The router keeps a net's old wires otherwise, and these no longer reach the moved pins.
proc route_changed {before round} {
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
    puts "eco: round $round, $changed nets changed"
    global_route -end_incremental
    detailed_route -output_drc $::reports/9_eco_drc.rpt -verbose 1
    puts "eco: round $round, [detailed_route_num_drvs] violations after detailed routing"
}

# Extracts the routed layout, and times it on that
proc extract_and_time {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/9_eco.spef
    read_spef $::build/9_eco.spef
}

# Round 1: repair timing with the fill taken out, the spans near the slew limit repeated
remove_fillers
set before [net_pins]
global_route -start_incremental
if {$level eq "mxu_cluster"} {
    repeat_spans BUFx12f_ASAP7_75t_R 150
}
repair_timing -setup -setup_margin 5
buffer_ports_directly eco
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
route_changed $before 1

# Further rounds at the cluster: routing the repeaters moves other spans, so each round extracts the
# layout again and repeats the spans that have come to 170 ps (about 290 ps in sign-off), until none has
if {$level eq "mxu_cluster"} {
    for {set round 2} {$round <= 4} {incr round} {
        extract_and_time
        set near 0
        foreach net [span_nets] {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                if {max([get_property $load slew_max_rise], [get_property $load slew_max_fall]) >= 170} {
                    incr near
                }
            }
        }
        puts "eco: round $round, $near spans at 170 ps or more"
        if {$near == 0} {
            break
        }
        set before [net_pins]
        global_route -start_incremental
        repeat_spans BUFx12f_ASAP7_75t_R 170
        detailed_placement
        check_placement -verbose
        route_changed $before $round
    }
}

# Fill again
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Write the layout, its netlist and its parasitics
write_db $build/9_eco.odb
write_def $build/9_eco.def
write_verilog $build/9_eco.v

# Time the repaired layout
extract_and_time
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $reports/9_eco_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/9_eco_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_eco_drv.txt
report_design_area

# Last timing fixes on the routed layout

source flow/corners.tcl
source flow/reroute.tcl

# Spans on sign-off's wire model
# Sign-off's extraction makes a straight wire one resistor with all its capacitance at one end, where the
# router's cuts it into pieces of up to 50 ohms with the capacitance spread along them, so on a span's long
# M7 wire the router's timer reads about 0.6 of sign-off's far-end slew. Each run of equal pieces on a span
# therefore gets its capacitance at its end towards the load, in a file of the spans read after the full
# parasitics. This reads at most 5 % under sign-off.
proc write_span_model {spef nets model} {
    set wanted [dict create]
    foreach net $nets {
        dict set wanted [get_full_name $net] 1
    }
    set ids [dict create]
    set in [open $spef]
    set out [open $model w]
    set section header
    set count 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*D_NET (\S+)} $line - id]} {
            set section [expr {[dict exists $ids $id] ? "net" : "skip"}]
            set pins {}
            set caps {}
            set pieces {}
            continue
        }
        switch $section {
            header {
                if {[string match {\*NAME_MAP*} $line]} {
                    set section names
                }
                puts $out $line
            }
            names {
                # The file escapes the dots and brackets of a name
                if {[regexp {^(\*[0-9]+) (\S+)$} $line - id name]} {
                    puts $out $line
                    if {[dict exists $wanted [string map {\\ {}} $name]]} {
                        dict set ids $id 1
                    }
                } elseif {$line ne ""} {
                    set section skip
                }
            }
            net {
                switch -glob -- $line {
                    {\*CONN} - {\*CAP} - {\*RES} { set part $line }
                    {\*END} {
                        incr count [write_span_net $out $id $pins $caps $pieces]
                        set section skip
                    }
                    "" {}
                    default {
                        set words [regexp -all -inline {\S+} $line]
                        switch $part {
                            *CONN { lappend pins $words }
                            *CAP { lappend caps $words }
                            *RES { lappend pieces $words }
                        }
                    }
                }
            }
        }
    }
    close $in
    close $out
    return $count
}

proc write_span_net {out id pins caps pieces} {
    set driver ""
    set loads {}
    foreach pin $pins {
        lassign $pin kind node direction
        if {($kind eq "*I") == ($direction eq "O")} {
            set driver $node
        } else {
            lappend loads $node
        }
    }
    if {$driver eq "" || [llength $loads] != 1} {
        return 0
    }
    set load [lindex $loads 0]

    # Find the path from the driver to the load
    set next [dict create]
    foreach piece $pieces {
        lassign $piece - from to ohms
        dict lappend next $from [list $to $ohms]
        dict lappend next $to [list $from $ohms]
    }
    set back [dict create $driver {}]
    set queue [list $driver]
    while {[llength $queue]} {
        set queue [lassign $queue node]
        foreach link [dict get $next $node] {
            lassign $link other ohms
            if {![dict exists $back $other]} {
                dict set back $other [list $node $ohms]
                lappend queue $other
            }
        }
    }
    if {![dict exists $back $load]} {
        return 0
    }
    set path [list $load]
    set steps {}
    while {[dict get $back [lindex $path 0]] ne ""} {
        lassign [dict get $back [lindex $path 0]] node ohms
        set path [linsert $path 0 $node]
        set steps [linsert $steps 0 $ohms]
    }

    # Move each run's capacitance to its end towards the load
    # A wire of over 50 ohms comes as equal pieces of 25 ohms or more; two vias alike are no run.
    set moved [dict create]
    set first 0
    while {$first < [llength $steps]} {
        set ohms [lindex $steps $first]
        set last $first
        while {$ohms >= 25 && $last + 1 < [llength $steps] && abs([lindex $steps $last+1] - $ohms) <= 0.002 * $ohms} {
            incr last
        }
        for {set step $first} {$step < $last} {incr step} {
            dict set moved [lindex $path $step+1] [lindex $path $last+1]
        }
        set first [expr {$last + 1}]
    }

    # Ground the couplings on the net's own nodes
    set grounded [dict create]
    foreach cap $caps {
        if {[llength $cap] == 3} {
            lassign $cap - node farads
        } else {
            lassign $cap - node other farads
            if {![dict exists $back $node]} {
                set node $other
            }
        }
        if {[dict exists $moved $node]} {
            set node [dict get $moved $node]
        }
        if {[dict exists $grounded $node]} {
            set farads [expr {[dict get $grounded $node] + $farads}]
        }
        dict set grounded $node $farads
    }

    # Write the net
    set total 0.0
    dict for {node farads} $grounded {
        set total [expr {$total + $farads}]
    }
    puts $out "\n*D_NET $id [format %g $total]\n*CONN"
    foreach pin $pins {
        puts $out [join $pin]
    }
    puts $out "*CAP"
    set index 0
    dict for {node farads} $grounded {
        puts $out "[incr index] $node [format %g $farads]"
    }
    puts $out "*RES"
    foreach piece $pieces {
        puts $out [join $piece]
    }
    puts $out "*END"
    return 1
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

# Read a SPEF file, and at the cluster the spans again on the model
proc read_parasitics {spef} {
    read_spef $spef
    if {$::level eq "mxu_cluster"} {
        read_spef $::build/9_eco_spans.spef
    }
}

# Write the spans' model of a SPEF file
proc model_spans {spef} {
    if {$::level eq "mxu_cluster"} {
        puts "eco: [write_span_model $spef [span_nets] $::build/9_eco_spans.spef] spans on sign-off's wire model"
    }
}

# Time the layout on the finish stage's extracted wires
# Sign-off's own extraction of an earlier run is not read, so that a clean build gives the same layout.
model_spans $build/8_final.spef
time_built_tree read_parasitics $build/8_final.spef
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

# The spans to split: those that cross the horizontal channel, the one place with rows between the bands,
# and read a far-end slew of threshold or more. A span that ends at the channel, such as the first half
# behind an earlier repeater, is not split again, because its new repeater would stand beside the old one
# and leave the wire as it is.
proc spans_to_split {threshold} {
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
    set spans {}
    set kept 0
    set worst_kept 0
    foreach net [span_nets] {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} {
            continue
        }
        set slew [expr {max([get_property $loads slew_max_rise], [get_property $loads slew_max_fall])}]
        if {$slew < $threshold} {
            continue
        }
        set driver [get_pins -of_objects $net -filter "direction == output"]
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
        lassign [[sta::sta_to_db_pin $loads] getAvgXY] found x load_y
        if {min($driver_y, $load_y) > $south_top || max($driver_y, $load_y) < $north_bottom} {
            incr kept
            set worst_kept [expr {max($worst_kept, $slew)}]
            continue
        }
        lappend spans [list $net $loads [expr {double($x) / $dbu}] $y]
    }
    puts [format "eco: %d spans to split at %.1f ps or more, %d that end at the channel kept (worst %.1f ps)" \
        [llength $spans] $threshold $kept $worst_kept]
    return $spans
}

# A repeater over the channel on each span to split; both halves keep out of repair
set span_repeaters 0
proc repeat_spans {buffer_cell spans} {
    foreach span $spans {
        lassign $span net loads x y
        unset_dont_touch $net
        insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list $x $y] \
            -buffer_name span_repeater_$::span_repeaters -net_name span_repeater_net_$::span_repeaters
        incr ::span_repeaters
        set_dont_touch $net
        set_dont_touch [get_nets -of_objects $loads]
    }
}

# Spans whose far-end slew is at threshold or more
proc slow_spans {threshold} {
    set found {}
    foreach net [span_nets] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
            if {$slew >= $threshold} {
                lappend found [list [get_full_name $load] $slew]
            }
        }
    }
    return [lsort -real -decreasing -index 1 $found]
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

    reroute_faults "eco: round $round" $::reports/9_eco_drc.rpt {}
}

# Extracts the routed layout, and times it on that
proc extract_and_time {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/9_eco.spef
    model_spans $::build/9_eco.spef
    read_parasitics $::build/9_eco.spef
}

# Judge the spans against the slew limit
# The cells' libraries limit slew to 320 ps. Spans are repeated from 290 ps on the model, which leaves
# 30 ps for its error of up to 5 % and for neighbours that the rerouting moves.
set span_slew_limit 320
set span_threshold 290

# Clock leaves whose slowest register clock pin passes threshold at SS
# Sign-off holds clock-pin slew to 60 ps at TT, which the flow does not time. At SS these pins read 1.36
# to 1.40 times their TT slew, so a leaf is split from 75 ps at SS.
proc slow_leaves {threshold} {
    set leaves {}
    foreach pin [get_pins -quiet -hierarchical */CLK] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set name [get_full_name $net]
        if {![dict exists $leaves $name] || [dict get $leaves $name] < $slew} {
            dict set leaves $name $slew
        }
    }
    set found {}
    dict for {name slew} $leaves {
        if {$slew >= $threshold} {
            lappend found [list $name $slew]
        }
    }
    return $found
}

# Take the heavy loads off each such leaf: each SRAM clock pin (25 fF, three times a leaf's registers
# together) gets its own copy of the leaf's driver beside it, on the same parent net; a leaf without an
# SRAM gives the eastern half of its registers to one copy at their centre
set leaf_splits 0
proc copy_driver {driver name pins} {
    set block [ord::get_db_block]
    set parent [[$driver findITerm A] getNet]
    set copy leaf_split_$::leaf_splits
    set copy_net leaf_split_net_$::leaf_splits
    incr ::leaf_splits
    make_instance $copy [[$driver getMaster] getName]
    make_net $copy_net
    connect_pin [$parent getName] $copy/A
    connect_pin $copy_net $copy/Y
    set x 0
    set y 0
    foreach sink $pins {
        lassign $sink iterm sink_x sink_y
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        disconnect_pin $name $pin
        connect_pin $copy_net $pin
        incr x $sink_x
        incr y $sink_y
    }
    [$block findNet $copy_net] setSigType CLOCK
    set inst [$block findInst $copy]
    $inst setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $inst setPlacementStatus PLACED
    return $copy
}

proc split_leaves {leaves} {
    set block [ord::get_db_block]
    foreach leaf $leaves {
        lassign $leaf name slew
        set net [$block findNet $name]
        set driver [[$net getFirstOutput] getInst]
        set macros {}
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend macros [list $iterm $x $y]
            } else {
                lappend registers [list $iterm $x $y]
            }
        }
        if {[llength $macros]} {
            foreach macro $macros {
                set copy [copy_driver $driver $name [list $macro]]
                puts [format "eco: leaf %s at %.1f ps, SRAM clock pin %s to %s" $name $slew \
                    [[[lindex $macro 0] getInst] getName] $copy]
            }
        } else {
            set registers [lsort -integer -index 1 $registers]
            set moved [lrange $registers [expr {[llength $registers] / 2}] end]
            set copy [copy_driver $driver $name $moved]
            puts [format "eco: leaf %s at %.1f ps split, %d of %d registers to %s" $name $slew [llength $moved] \
                [llength $registers] $copy]
        }
    }
}

# Round 1: repair timing with the fill taken out, slow clock leaves split, the slow spans repeated
remove_fillers
set before [net_pins]
global_route -start_incremental
set leaf_slew_threshold 75
split_leaves [slow_leaves $leaf_slew_threshold]
if {$level eq "mxu_cluster"} {
    repeat_spans BUFx12f_ASAP7_75t_R [spans_to_split $span_threshold]
}
repair_timing -setup -setup_margin 5
buffer_ports_directly eco
# Repair hold only where the routed layout misses it: the tree's stage left its margin, and a repair of
# the whole layout here put 965 buffers on paths that the extracted wires show met
if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 15
}
detailed_placement
check_placement -verbose
route_changed $before 1

# Further rounds at the cluster: routing the repeaters moves other spans, so each round extracts the
# layout again and repeats the spans that have come to the threshold, until no span to split is left
if {$level eq "mxu_cluster"} {
    for {set round 2} {$round <= 4} {incr round} {
        extract_and_time
        puts "eco: round $round, [llength [slow_spans $span_threshold]] spans at $span_threshold ps or more"
        set spans [spans_to_split $span_threshold]
        if {![llength $spans]} {
            break
        }
        set before [net_pins]
        global_route -start_incremental
        repeat_spans BUFx12f_ASAP7_75t_R $spans
        detailed_placement
        check_placement -verbose
        route_changed $before $round
    }
}

# Spans that end at the channel can take no repeater over the tiles. Those that the rounds leave at the
# threshold get the strongest buffer as their driver, and the nets at its pins are routed again.
if {$level eq "mxu_cluster"} {
    extract_and_time
    set drivers {}
    foreach span [slow_spans $span_threshold] {
        set net [get_nets -of_objects [get_pins [lindex $span 0]]]
        set driver [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
        if {$driver ni $drivers} {
            lappend drivers $driver
        }
    }
    if {[llength $drivers]} {
        set before [net_pins]
        global_route -start_incremental
        foreach driver $drivers {
            set cell [get_cells $driver]
            unset_dont_touch $cell
            replace_cell $cell BUFx24_ASAP7_75t_SL
            set_dont_touch $cell
            puts "eco: span driver $driver now BUFx24_ASAP7_75t_SL"
        }
        detailed_placement
        check_placement -verbose
        route_changed $before 5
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
if {$level eq "mxu_cluster"} {
    set slow [slow_spans 0]
    puts [format "eco: worst span slew %.1f ps on sign-off's wire model at %s" [lindex $slow 0 1] [lindex $slow 0 0]]
    foreach span [slow_spans $span_slew_limit] {
        puts [format "eco: span over the slew limit, %.1f ps at %s" [lindex $span 1] [lindex $span 0]]
    }
}
foreach leaf [slow_leaves $leaf_slew_threshold] {
    puts [format "eco: clock leaf at %.1f ps or more at SS: %s at %.1f ps" $leaf_slew_threshold {*}$leaf]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $reports/9_eco_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/9_eco_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_eco_drv.txt
report_design_area

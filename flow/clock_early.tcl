# Early clocks for port registers

# Registers whose data inputs the given ports reach
proc port_registers {patterns} {
    set names {}
    foreach pin [get_fanout -from [get_ports $patterns] -endpoints_only] {
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell] || ![get_property $cell is_sequential]} continue
        if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
        lappend names [get_full_name $cell]
    }
    get_cells [lsort -unique $names]
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "clock_early: [$inst getName] has no input"
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock_early: [$inst getName] has no output"
}

proc late_arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# Nets of a clock's tree up to its gates, with the driver's place and late arrival
proc tree_nets {clock_net} {
    set block [ord::get_db_block]
    set found {}
    set nets [list [$block findNet $clock_net]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [$driver getAvgXY] found_xy x y
            dict set found [$net getName] [list $x $y [late_arrival $driver]]
        }
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[output_of $inst] getNet]
            }
        }
    }
    return $found
}

# Mean late arrival at SS over the clock pins of the cluster's own registers
proc mean_register_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}

# Clock a group of registers lead ahead of the mean arrival at SS
# Each leaf's share of the group gets a leaf cell of its own beside those registers, hung on the net of the
# same tree within reach whose time brings the registers nearest the aim. Each choice is timed with its
# wire, and buffers in front of the new leaf make up the rest of the time. Reach keeps the new wires short,
# and is doubled up to twice where no net within it comes early enough:
# a leaf hung on a far net ran a clock wire over a tile, and the spans beside it shorted in detailed routing.
proc clock_early {label cells lead {reach 40.0} {tries 4} {tolerance 6.0} {delay_cell BUFx4f_ASAP7_75t_L}} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set nets [tree_nets clk]
    set aim [expr {[mean_register_arrival] - $lead}]
    set leaves {}
    foreach cell $cells {
        set inst [$block findInst [get_full_name $cell]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
                dict lappend leaves [[$iterm getNet] getName] $iterm
            }
        }
    }

    set count 0
    set worst 0.0
    foreach name [lsort [dict keys $leaves]] {
        set pins [dict get $leaves $name]
        set leaf [[[$block findNet $name] getFirstOutput] getInst]
        if {![string match BUF* [[$leaf getMaster] getName]]} {
            error "clock_early: $name is driven by [$leaf getName], not by a leaf of the tree"
        }
        set probe [lindex $pins 0]
        set before [late_arrival $probe]
        if {$before <= $aim} continue
        set own_delay [expr {$before - [late_arrival [input_of $leaf]]}]

        # Place the new leaf at the middle of its registers
        set x 0.0
        set y 0.0
        foreach iterm $pins {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set x [expr {$x / [llength $pins]}]
        set y [expr {$y / [llength $pins]}]
        set cell_name clock_early_${label}_$count
        place_inst -name $cell_name -cell [[$leaf getMaster] getName] -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
            -status PLACED
        set new_leaf [$block findInst $cell_name]
        set new_net [odb::dbNet_create $block clock_early_${label}_net_$count]
        $new_net setSigType CLOCK
        [output_of $new_leaf] connect $new_net
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $new_net
        }

        # Rank the nets within reach that come early enough by the time that they would give, and time the
        # best few
        set ranked {}
        set within $reach
        while {![llength $ranked] && $within <= 4 * $reach} {
            dict for {net place} $nets {
                lassign $place net_x net_y arrival
                if {(abs($net_x - $x) + abs($net_y - $y)) / $micron > $within} continue
                if {$arrival + $own_delay > $aim} continue
                lappend ranked [list [expr {$aim - $arrival - $own_delay}] $net]
            }
            set within [expr {2 * $within}]
        }
        # The ranking leaves out the new wire and load, which come on top: where none of the first few
        # lands within the tolerance after the aim, go on down the ranking to earlier nets, which buffers
        # then bring up to the aim
        set best ""
        set timed 0
        foreach candidate [lsort -real -index 0 $ranked] {
            if {$timed >= $tries && $best ne "" && $best_arrival <= $aim + $tolerance} break
            set net [$block findNet [lindex $candidate 1]]
            [input_of $new_leaf] connect $net
            estimate_parasitics -placement
            set arrival [late_arrival $probe]
            incr timed
            set fits [expr {$arrival <= $aim + $tolerance}]
            set best_fits [expr {$best ne "" && $best_arrival <= $aim + $tolerance}]
            if {$best eq "" || ($fits && !$best_fits)
                    || ($fits == $best_fits && abs($arrival - $aim) < abs($best_arrival - $aim))} {
                set best $net
                set best_arrival $arrival
            }
            [input_of $new_leaf] disconnect
        }
        if {$best eq ""} {
            error "clock_early: no net of the tree within [expr {4 * $reach}] um of the registers of $name comes early enough"
        }

        # Make up the rest of the time with buffers in front of the new leaf
        set delays 0
        while {$best_arrival < $aim - $tolerance} {
            set delay_name clock_early_${label}_${count}_delay_$delays
            place_inst -name $delay_name -cell $delay_cell -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
                -status PLACED
            set delay [$block findInst $delay_name]
            set delay_net [odb::dbNet_create $block clock_early_${label}_${count}_delay_net_$delays]
            $delay_net setSigType CLOCK
            [input_of $delay] connect $best
            [output_of $delay] connect $delay_net
            [input_of $new_leaf] connect $delay_net
            estimate_parasitics -placement
            set arrival [late_arrival $probe]
            [input_of $new_leaf] disconnect
            if {$arrival - $aim > $aim - $best_arrival} {
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $delay_net
                break
            }
            set best $delay_net
            set best_arrival $arrival
            incr delays
        }
        [input_of $new_leaf] connect $best
        puts [format "clock_early %s: %d registers of %s from %.1f to %.1f ps (aim %.1f), %d delay cells" \
            $label [llength $pins] $name $before $best_arrival $aim $delays]
        set worst [expr {max($worst, abs($best_arrival - $aim))}]
        incr count
    }
    estimate_parasitics -placement
    puts [format "clock_early %s: %d leaves added, %.1f ps at most from the aim of %.1f ps" $label $count $worst $aim]
}

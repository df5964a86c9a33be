# Long links between the cluster's bands
#
# The tiles' abstracts block M1 to M6, so a net between the north and the south band crosses a tile on M7,
# where there is no row for a repeater. Left to design repair, such a net gets repeaters at its estimated
# midpoints, which the legalizer can only put into the channels between the tiles, and the channels then
# overflow. Each such net instead gets one strong buffer in the driver's band that drives the span on its
# own. The span is kept from repair, whose rule on wire length would put repeaters back into the channels;
# at about 330 um of M7 and one load, the buffer meets the slew limit without them.

proc long_link_xy {object} {
    if {[string match "*dbITerm*" $object]} {
        lassign [$object getAvgXY] found x y
        if {!$found} {
            set box [[$object getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    } else {
        set box [$object getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Buffers each net whose pins span more than min_span um north to south. Loads more than far um from the
# driver move behind the buffer. The buffer stands in the driver's band, straight across from the far
# load, and joins the region there: the way from the driver to it runs along the band and is left to
# design repair, and the span behind it runs north to south alone.
# A net with more than max_far far loads first gets a buffer among them, in their band, for design repair
# to build their tree from, so that the span ends in one load.
proc drive_long_links {buffer_cell min_span far max_far} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set north_group [$block findGroup north_band]
    set south_group [$block findGroup south_links]
    set units_group [$block findGroup south_units]
    if {$north_group eq "NULL" || $south_group eq "NULL"} {
        error "long links: the floorplan has no north_band or south_links region"
    }
    set clock_nets [lsort -unique [lmap net [get_nets -quiet {clk pclk tck}] { get_full_name $net }]]
    set plans {}
    set fanouts {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getName] in $clock_nets} {
            continue
        }
        set driver ""
        set loads {}
        set clocked 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
                set clocked 1
                break
            }
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$clocked} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver $bterm
            } else {
                lappend loads $bterm
            }
        }
        if {$driver eq "" || ![llength $loads]} {
            continue
        }
        lassign [long_link_xy $driver] driver_x driver_y
        set low $driver_y
        set high $driver_y
        set far_loads {}
        set near 0
        foreach load $loads {
            lassign [long_link_xy $load] x y
            set low [expr {min($low, $y)}]
            set high [expr {max($high, $y)}]
            if {abs($y - $driver_y) > $far * $dbu} {
                lappend far_loads $load
            } else {
                incr near
            }
        }
        if {$high - $low < $min_span * $dbu || ![llength $far_loads]} {
            continue
        }
        if {[llength $far_loads] > $max_far} {
            lappend fanouts [list $net $far_loads]
        } else {
            lappend plans [list $net $driver $driver_x $driver_y $far_loads $near]
        }
    }

    # A net with many far loads, such as the scan enable, first gets a buffer among them, in their band, for
    # design repair to build their tree from; the one link from the driver to it is then buffered as the rest.
    set fanned 0
    foreach fanout $fanouts {
        lassign $fanout net far_loads
        set sum_x 0
        set sum_y 0
        foreach load $far_loads {
            if {![string match "*dbITerm*" $load]} {
                error "long links: [$net getName] has many far loads, ports among them"
            }
            lassign [long_link_xy $load] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {double($sum_x) / [llength $far_loads] / $dbu}]
        set y [expr {double($sum_y) / [llength $far_loads] / $dbu}]
        set pins [lmap load $far_loads { expr {"[[$load getInst] getName]/[[$load getMTerm] getName]"} }]
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pins] -location [list $x $y] \
            -buffer_name "long_link_fanout_$fanned" -net_name "long_link_fanout_net_$fanned"
        set inst [[[[lindex $far_loads 0] getNet] getFirstOutput] getInst]
        if {$y * $dbu > $middle} {
            $north_group addInst $inst
        } else {
            $south_group addInst $inst
        }
        # The link to the new buffer
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set driver [lindex [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]} }] 0]
        }
        lassign [long_link_xy $driver] driver_x driver_y
        set near [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 2}]
        lappend plans [list $net $driver $driver_x $driver_y [list [$inst findITerm A]] $near]
        incr fanned
    }

    set count 0
    set ports 0
    foreach plan $plans {
        lassign $plan net driver driver_x driver_y far_loads near
        set name [$net getName]
        lassign [long_link_xy [lindex $far_loads 0]] far_x far_y
        set location [list [expr {double($far_x) / $dbu}] [expr {double($driver_y) / $dbu}]]
        set buffer_name "long_link_$count"
        set net_name "long_link_net_$count"
        set pins [lmap load $far_loads {
            expr {[string match "*dbITerm*" $load] ? "[[$load getInst] getName]/[[$load getMTerm] getName]" : ""}
        }]
        if {$near == 0} {
            # Every load is far: the buffer takes the whole net
            insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -location $location \
                -buffer_name $buffer_name -net_name $net_name
        } elseif {"" in $pins} {
            error "long links: $name drives a far port and near loads"
        } else {
            insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pins] \
                -location $location -buffer_name $buffer_name -net_name $net_name
        }
        # The buffer is the new driver of the far loads
        set far_load [lindex $far_loads 0]
        set inst [[[$far_load getNet] getFirstOutput] getInst]
        if {[[$inst getMaster] getName] ne $buffer_cell} {
            error "long links: no buffer in front of the far loads of $name"
        }
        set group [expr {$driver_y > $middle ? $north_group : $south_group}]
        if {$driver_y <= $middle && $units_group ne "NULL"} {
            foreach box [[$units_group getRegion] getBoundaries] {
                if {$far_x >= [$box xMin] && $far_x <= [$box xMax]} {
                    set group $units_group
                }
            }
        }
        $group addInst $inst
        set far_net [[$inst findITerm Y] getNet]
        set_dont_touch [get_nets [$far_net getName]]
        # On M7 alone: in the vertical channel the router would otherwise take M3 and M5, with two and three
        # times M7's resistance, and the slew at the far end would pass the limit
        set_net_routing -layers M7 [get_nets [$far_net getName]]
        if {![string match "*dbITerm*" $driver]} {
            incr ports
        }
        incr count
    }
    puts "long links: $count nets over [format %.0f $min_span] um north to south buffered at their drivers\
        ($ports from ports, $fanned with a buffer among many far loads), kept from repair"
    return $count
}

# After global placement: moves each span's buffer along its band to straight across from its far load,
# which the placer had pulled back towards the driver. The legalizer then finds it a site nearby.
proc align_long_links {} {
    set block [ord::get_db_block]
    set moved 0
    set skipped 0
    foreach inst [$block getInsts] {
        if {![regexp {^long_link_[0-9]+$} [$inst getName]]} {
            continue
        }
        set loads {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
            lappend loads $bterm
        }
        if {[llength $loads] != 1} {
            incr skipped
            continue
        }
        lassign [long_link_xy [lindex $loads 0]] x y
        lassign [$inst getLocation] old_x old_y
        set die [$block getDieArea]
        set x [expr {min(max($x - [[$inst getMaster] getWidth] / 2, [$die xMin]), [$die xMax] - [[$inst getMaster] getWidth])}]
        $inst setLocation $x $old_y
        incr moved
    }
    puts "long links: $moved span buffers moved across from their far loads, $skipped with more loads left"
}

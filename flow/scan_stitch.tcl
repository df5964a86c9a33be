# Scan chain stitching

# Chains follow the placement, walked in bands that alternate in x. Every SDFH stores the inverse of
# SI while shifting, so a chain of n flops inverts the data n times. A DLLx1 lockup latch, open while
# the launching clock is low, sits wherever a chain passes from one clock tree to another.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]

# Flops in bands from the bottom (up) or from the top (down), alternating in x
proc serpentine {flops band direction} {
    set rows {}
    foreach flop $flops {
        lassign $flop inst x y
        dict lappend rows [expr {$y / $band}] $flop
    }
    set order [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
        set order [lreverse $order]
    }
    set walk {}
    set east 1
    foreach row $order {
        set sense [expr {$east ? "-increasing" : "-decreasing"}]
        lappend walk {*}[lsort -integer $sense -index 1 [dict get $rows $row]]
        set east [expr {!$east}]
    }
    return $walk
}

# Driver of a net that nothing reads any more, and what only it read
proc remove_dangling {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
        remove_dangling $input
    }
}

# Net on an output pin, made where synthesis left the pin open
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Move a chain's end (a port or a block pin) onto the net that the chain drives
proc reconnect {term net} {
    set old [$term getNet]
    if {$old ne $net} {
        if {$old ne "NULL"} {
            $term disconnect
        }
        $term connect $net
        remove_dangling $old
    }
}

# Port net, made if synthesis left the port unconnected
proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

# Lockup latch on the clock of the flop before it, placed at x y
proc lockup {flop net name x y} {
    set latch [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    [$latch findITerm D] connect $net
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return [output_net [$latch findITerm Q]]
}

# Clock port that reaches a clock pin through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|ICG|CKINV|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

# Chain through flops in order, from a net, with a lockup latch where the clock changes
proc chain {flops net name} {
    set previous ""
    set count 0
    foreach flop $flops {
        set inst [lindex $flop 0]
        set clock [lindex $flop 3]
        if {$previous ne "" && $clock ne [lindex $previous 3]} {
            set net [lockup [lindex $previous 0] $net ${name}_lockup[incr count] {*}[lrange $previous 1 2]]
        }
        [$inst findITerm SI] connect $net
        set net [output_net [$inst findITerm QN]]
        set previous $flop
    }
    return $net
}

# Scan flops with their places and clocks
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y [clock_source [$inst findITerm CLK]]]
    }
}
set count [llength $flops]

if {$level eq "mxu_tile"} {
    # Four columns of equal count, each walked down its west half and up its east half, so that both
    # ends of a chain lie near the I/O edge
    set flops [lsort -integer -index 1 $flops]
    puts "scan: stitching $count flops into 4 chains"
    for {set index 0} {$index < 4} {incr index} {
        set column [lrange $flops [expr {$index * $count / 4}] [expr {($index + 1) * $count / 4 - 1}]]
        set middle [expr {[llength $column] / 2}]
        set walk [concat \
            [serpentine [lrange $column 0 [expr {$middle - 1}]] $band down] \
            [serpentine [lrange $column $middle end] $band up]]
        set last [chain $walk [port_net "scan_in\[$index\]"] scan_chain$index]
        reconnect [$block findBTerm "scan_out\[$index\]"] $last
        puts "scan: chain $index has [llength $walk] flops"
    }
} else {
    # Sixteen top segments of equal count, cut from one walk that starts in the south band, so that the
    # south tiles' chains (8 to 15) take the southern flops. Chain c runs scan_in[c], its top segment,
    # a lockup latch into the tile tree, segment c mod 4 of tile c/4, and scan_out[c]. Each segment
    # ends at its flop nearest the tile pin, and the latch stands at the pin, so that even at the core
    # period the latch's half cycle leaves time for the tile.
    set walk [serpentine $flops $band up]
    puts "scan: stitching $count top flops into 16 chains through the tiles"
    foreach chain_index {8 9 10 11 12 13 14 15 0 1 2 3 4 5 6 7} position {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
        set segment [lrange $walk [expr {$position * $count / 16}] [expr {($position + 1) * $count / 16 - 1}]]
        set tile [$block findInst "u_tile[expr {$chain_index / 4}]"]
        set segment_index [expr {$chain_index % 4}]
        set tile_pin [$tile findITerm "scan_in\[$segment_index\]"]
        lassign [$tile_pin getAvgXY] found pin_x pin_y
        lassign [lindex $segment 0] - first_x first_y
        lassign [lindex $segment end] - last_x last_y
        if {hypot($first_x - $pin_x, $first_y - $pin_y) < hypot($last_x - $pin_x, $last_y - $pin_y)} {
            set segment [lreverse $segment]
        }
        # APB flops first, so that the chain changes clock once before the tile
        set segment [concat [lsearch -all -inline -exact -index 3 $segment pclk] [lsearch -all -inline -not -exact -index 3 $segment pclk]]
        set name scan_chain$chain_index
        set net [chain $segment [port_net "scan_in\[$chain_index\]"] $name]
        set net [lockup [lindex $segment end 0] $net ${name}_lockup_tile $pin_x $pin_y]
        reconnect $tile_pin $net
        reconnect [$block findBTerm "scan_out\[$chain_index\]"] [output_net [$tile findITerm "scan_out\[$segment_index\]"]]
        puts "scan: chain $chain_index has [llength $segment] top flops before tile [expr {$chain_index / 4}]"
    }
}

# Scan chain stitching

# Chains follow the placement. The scan flops are cut into columns of equal count, one per chain, and
# each column is walked down its west half and up its east half in bands, so that both ends of a
# chain lie near the I/O edge. Every SDFH stores the inverse of SI while shifting, so a chain of n
# flops inverts the data n times.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]

# Flops in one half column, in bands from the top (down) or from the bottom (up), alternating in x
proc serpentine {flops band direction} {
    set rows {}
    foreach flop $flops {
        lassign $flop inst x y
        dict lappend rows [expr {$y / $band}] [list $inst $x]
    }
    set order [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
        set order [lreverse $order]
    }
    set walk {}
    set east 1
    foreach row $order {
        set sense [expr {$east ? "-increasing" : "-decreasing"}]
        foreach entry [lsort -integer $sense -index 1 [dict get $rows $row]] {
            lappend walk [lindex $entry 0]
        }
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

# Chain through the flops in order, from one port or pin net to another
proc connect_chain {flops first_net last_term} {
    set block [ord::get_db_block]
    set net $first_net
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }
    set old [$last_term getNet]
    if {$old ne $net} {
        $last_term disconnect
        $last_term connect $net
        remove_dangling $old
    }
}

# Port net, made if synthesis left the port unconnected
proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# Scan flops and their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set chains 4
set count [llength $flops]
puts "scan: stitching $count flops into $chains chains"

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set column [lrange $flops $first $last]
    set middle [expr {[llength $column] / 2}]
    set walk [concat \
        [serpentine [lrange $column 0 [expr {$middle - 1}]] $band down] \
        [serpentine [lrange $column $middle end] $band up]]
    connect_chain $walk [port_net "scan_in\[$chain\]"] [$block findBTerm "scan_out\[$chain\]"]
    puts "scan: chain $chain has [llength $walk] flops"
}

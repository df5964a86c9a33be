# Second routing of the nets at faults that detailed routing leaves

# Signal nets named at the faults of a detailed routing report
proc faulty_nets {report} {
    set names {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    close $file
    return $names
}

# Take the wires off the nets at the faults and route them again from their guides, at most twice
# The router's own restarts keep the wires around a fault, and can stall on a few faults among them.
proc reroute_faults {stage report options} {
    set block [ord::get_db_block]
    for {set retry 1} {$retry <= 2 && [detailed_route_num_drvs] > 0} {incr retry} {
        set names [faulty_nets $report]
        puts "$stage: retry $retry, [llength $names] nets at faults routed again"
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route -output_drc $report -verbose 1 {*}$options
        puts "$stage: retry $retry, [detailed_route_num_drvs] violations after detailed routing"
    }
}

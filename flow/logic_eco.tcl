# Logic ECO on the routed layout

source flow/corners.tcl
set eco $::env(ECO_DIR)
set block [ord::get_db_block]

# Look up cells and nets by their names less the escapes, as the netlist analysis writes them
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
    dict set nets [string map {\\ {}} [$net getName]] $net
}

# Take a pin off its net, and onto another if one is named
# Spare cells, their tie nets and the identification cells carry dont_touch, which refuses any
# connection (ODB-0373): it is taken off for the move and put back after.
proc move_pin {kind inst_name pin net_name} {
    global block instances nets touched
    if {![dict exists $instances $inst_name]} {
        error "logic_eco: no cell $inst_name in the layout"
    }
    set inst [dict get $instances $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "logic_eco: no pin $pin on $inst_name"
    }
    set inst_guard [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set guard [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $guard
        dict set touched [$old getName] $old
    }
    if {$kind eq "connect"} {
        if {![dict exists $nets $net_name]} {
            dict set nets $net_name [odb::dbNet_create $block $net_name]
            puts "logic_eco: new net $net_name"
        }
        set net [dict get $nets $net_name]
        set guard [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $guard
        dict set touched [$net getName] $net
    }
    $inst setDoNotTouch $inst_guard
}

# Apply the pin moves
global_route -start_incremental
set touched [dict create]
set moves 0
set handle [open $eco/eco_changes.txt]
while {[gets $handle line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    move_pin {*}$line
    incr moves
}
close $handle
puts "logic_eco: $moves pin moves, [dict size $touched] nets touched"

# Route the touched nets again
# Their old wires no longer reach the moved pins, so they are taken off first.
set routed [open $eco/eco_routed.txt w]
puts $routed "# net pins, written by flow/logic_eco.tcl"
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $eco/logic_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "logic_eco: $violations violations after detailed routing"

# List the rerouted nets with their pins and wire length
set dbu [$block getDbUnitsPerMicron]
dict for {name net} $touched {
    set length 0
    if {[$net getWire] ne "NULL"} {
        set length [[$net getWire] getLength]
    }
    puts $routed [format "%s %d pins %.2f um" $name [llength [$net getITerms]] [expr {double($length) / $dbu}]]
}
close $routed

# Write the layout, its netlist and its parasitics
write_db $eco/$level.odb
write_def $eco/$level.def
write_verilog $eco/$level.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/$level.spef

# Time the changed layout
# The cluster's spans between the bands are timed on the release's model of sign-off's wires, as its
# ECO stage does; the logic ECO leaves their wires as they were.
proc read_parasitics {spef} {
    read_spef $spef
    if {$::level eq "mxu_cluster"} {
        read_spef $::build/9_eco_spans.spef
    }
}
time_built_tree read_parasitics $eco/$level.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
set timing [open $eco/eco_timing.txt w]
puts $timing [format "Worst setup slack %.1f ps, worst hold slack %.1f ps (SS and FF, extracted wires)" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
close $timing
set eco_nets [get_nets -quiet eco_net_*]
if {[llength $eco_nets]} {
    report_checks -path_delay max -through $eco_nets -group_path_count 10 -format end >> $eco/eco_timing.txt
    report_checks -path_delay min -through $eco_nets -group_path_count 10 -format end >> $eco/eco_timing.txt
}

if {$violations > 0} {
    error "logic_eco: detailed routing left $violations violations ($eco/logic_eco_drc.rpt)"
}

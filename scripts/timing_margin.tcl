# Timing margin and clock insertion of the cluster

# One mode and one corner a session, as in flat timing
source flow/kit.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set database $::env(DATABASE)
set views $::env(TILE_VIEWS)
set results [open $::env(RESULTS) w]

proc emit {args} {
    puts $::results [join $args \t]
}

proc number {value} {
    format %.3f $value
}

# Read the cell libraries of the corner and the routed tile's view
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $sram_lib
read_liberty $views/mxu_tile_$corner.lib

# Read the routed cluster from its database, DEF or netlist
switch -glob $database {
    *.odb {
        read_db $database
    }
    *.def {
        read_lef $tech_lef
        foreach lef $cell_lefs {
            read_lef $lef
        }
        read_lef $sram_lef
        read_lef $views/mxu_tile.lef
        read_def $database
    }
    *.v {
        read_verilog $database
        link_design mxu_cluster
    }
    default {
        error "timing_margin: $database is no .odb, .def or .v"
    }
}

# Read the extracted wires, then the mode's constraints against the built tree
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/mxu_cluster_$mode.sdc
set_propagated_clock [all_clocks]
set check [expr {$corner eq "SS" ? "max" : "min"}]
puts "timing_margin: mode $mode corner $corner, $check paths"
report_worst_slack -$check -digits 3
emit session $mode $corner $check

# Sort the registers into latches and flip-flops
set latches {}
foreach cell [all_registers -level_sensitive] {
    dict set latches [get_full_name $cell] 1
}

# The router's timer does not count the SRAM as a macro, so both kinds go by name
proc macro_kind {cell} {
    switch -- [get_property $cell ref_name] {
        fakeram_256x64 { return sram }
        mxu_tile { return tile }
    }
    if {[get_property $cell is_macro]} {
        error "timing_margin: unknown macro [get_full_name $cell]"
    }
    return ""
}

proc end_class {pin} {
    if {[$pin is_top_level_port]} {
        return output
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set macro [macro_kind $cell]
    if {$macro ne ""} {
        return $macro
    }
    if {[dict exists $::latches $name]} {
        return latch
    }
    if {[get_property $pin lib_pin_name] in {SETN RESETN}} {
        return flop_async
    }
    return flop
}

# List the worst path into every endpoint
set ends [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
puts "timing_margin: [llength $ends] endpoints"
foreach end $ends {
    set pin [get_property $end endpoint]
    set clock [get_property $end endpoint_clock]
    emit end [end_class $pin] [get_full_name $pin] [number [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [expr {$clock eq "" ? "-" : [get_name $clock]}]
}

# Report each latch: the borrow at its input and the worst paths leaving it
# The timer caps the slack at a borrowing latch's input at zero. The path that starts at its D pin is
# launched by the data and carries the borrowed time, so it holds the margin; the path from its enable
# is launched by the opening edge.
if {$check eq "max"} {
    foreach name [lsort [dict keys $latches]] {
        set input [get_pins $name/D]
        with_output_to_variable text [list report_checks -to $input -path_delay max -format full -digits 3]
        set slack -
        set borrow 0.000
        set limit -
        set start -
        regexp {(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack
        regexp {actual time borrow\s+(-?[\d.]+)} $text -> borrow
        regexp {max time borrow\s+(-?[\d.]+)} $text -> limit
        regexp {Startpoint: (\S+)} $text -> start
        set paths {}
        foreach from [list $input [get_pins $name/CLK]] {
            with_output_to_variable text [list report_checks -from $from -path_delay max -format full -digits 3]
            set out_slack -
            set out_end -
            set given 0.000
            regexp {(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> out_slack
            regexp {Endpoint: (\S+)} $text -> out_end
            regexp {(-?[\d.]+)\s+-?[\d.]+\s+time given to startpoint} $text -> given
            lappend paths $out_end $out_slack $given
        }
        emit latch $name [get_property [get_cells $name] ref_name] $start $slack $borrow $limit {*}[lrange $paths 0 4]
    }
}

# Clock insertion, taken in the functional mode
if {$mode ne "func"} {
    emit done
    close $results
    exit
}

# Find the reference pin of the port budgets, which the constraints keep in core
set at [lsearch -exact $::core -reference_pin]
if {$at < 0} {
    error "timing_margin: the port budgets have no reference pin: $::core"
}
set reference [lindex $::core $at+1]
emit reference [get_full_name $reference] [number [get_property $reference arrival_min_rise]] \
    [number [get_property $reference arrival_max_rise]]

# Report the clock arrival at every register clock pin outside the macros
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[macro_kind $cell] ne ""} {
        continue
    }
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    set kind [expr {[dict exists $latches [get_full_name $cell]] ? "latch" : "flop"}]
    emit register [get_full_name $pin] $kind [join $clocks ,] [number [get_property $pin arrival_min_rise]] \
        [number [get_property $pin arrival_max_rise]]
}

# Group the registers one stage from the ports
set groups {pt_in_data in ld_data in pt_out_data out res_data out}
set named {}
foreach {group side} $groups {
    lappend named {*}[get_ports $group*]
}
set clock_ports [get_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
set other_inputs [lmap port [all_inputs] {expr {$port in $named || $port in $clock_ports ? [continue] : $port}}]
set other_outputs [lmap port [all_outputs] {expr {$port in $named ? [continue] : $port}}]
lappend groups other_inputs in other_outputs out
foreach {group side} $groups {
    set ports [expr {[string match other_* $group] ? [set $group] : [get_ports $group*]}]
    if {$side eq "in"} {
        set cells [get_fanout -from $ports -flat -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $ports -flat -startpoints_only -only_cells]
    }
    puts "timing_margin: $group, [llength $ports] ports, [llength $cells] registers"
    foreach cell $cells {
        emit behind $group [get_full_name $cell]
    }
    dict set group_ports $group $ports
    dict set group_cells $group $cells
}

# Report the worst path from the input buses into their registers, and from those registers on
foreach group {pt_in_data ld_data} {
    set clock_pins [get_pins -of_objects [dict get $group_cells $group] -filter "lib_pin_name == CLK"]
    foreach {way from} [list into [dict get $group_ports $group] from $clock_pins] {
        set end [lindex [find_timing_paths -from $from -path_delay $check -group_path_count 1 -endpoint_path_count 1] 0]
        if {$end eq ""} {
            error "timing_margin: no $check path $way $group"
        }
        emit port_path $group $way [number [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    }
}

# Report the clock pin of each tile
foreach cell [get_cells -filter "ref_name == mxu_tile"] {
    set pin [get_pins [get_full_name $cell]/clk]
    emit tile [get_full_name $cell] [number [get_property $pin arrival_min_rise]] \
        [number [get_property $pin arrival_max_rise]] [number [get_property $pin slew_max]]
}

# Walk the tree from the clock port, stage by stage
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc place_of {cell} {
    set instance [$::block findInst [get_full_name $cell]]
    if {$instance eq "NULL" || ![$instance isPlaced]} {
        return {- -}
    }
    set box [$instance getBBox]
    list [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}]] \
        [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

set root [get_ports clk]
set root_place {- -}
if {![string match *.v $database]} {
    set box [[$block findBTerm clk] getBBox]
    set root_place [list [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]] \
        [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]]
}
emit root clk [number [get_property $root arrival_min_rise]] [number [get_property $root arrival_max_rise]] {*}$root_place
set waiting [list [list [get_nets -of_objects $root] clk 0]]
while {[llength $waiting]} {
    lassign [lindex $waiting 0] net driver depth
    set waiting [lrange $waiting 1 end]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[llength $output] == 1 && [regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
            set next [get_nets -of_objects $output]
            set fanout [llength [get_pins -of_objects $next -filter "direction == input"]]
            emit stage [get_full_name $cell] $master $driver $depth $fanout {*}[place_of $cell] \
                [number [get_property $load arrival_min_rise]] [number [get_property $load arrival_max_rise]] \
                [number [get_property $output arrival_min_rise]] [number [get_property $output arrival_max_rise]]
            lappend waiting [list $next [get_full_name $cell] [expr {$depth + 1}]]
        } else {
            emit sink [get_full_name $load] $master $driver $depth {*}[place_of $cell] \
                [number [get_property $load arrival_min_rise]] [number [get_property $load arrival_max_rise]]
        }
    }
}

# Report hold into the registers behind a few bits of the input buses
if {$check eq "min"} {
    foreach bus {pt_in_data ld_data} {
        foreach bit [split $::env(BITS) ,] {
            set port [get_ports $bus\[$bit\]]
            set end [lindex [find_timing_paths -from $port -path_delay min -endpoint_path_count 1 -group_path_count 1] 0]
            if {$end eq ""} {
                error "timing_margin: no hold path from $bus\[$bit\]"
            }
            set pin [get_property $end endpoint]
            with_output_to_variable text [list report_checks -from $port -to $pin -path_delay min -format full -digits 3]
            regexp {(-?[\d.]+)\s+[v^]?\s*input external delay} $text -> external
            regexp {(-?[\d.]+)\s+data arrival time} $text -> arrival
            set holds 0
            set hold_delay 0.0
            foreach {line delay} [regexp -all -inline -line {^\s+(-?[\d.]+)\s+-?[\d.]+ [v^] hold\d+/\S+} $text] {
                incr holds
                set hold_delay [expr {$hold_delay + $delay}]
            }
            set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
            emit port_hold [get_full_name $port] [get_full_name $pin] [number [get_property $end slack]] \
                [number $external] [number $arrival] $holds [number $hold_delay] \
                [number [get_property $clock_pin arrival_min_rise]] [number [get_property $clock_pin arrival_max_rise]]
        }
    }
}

emit done
close $results

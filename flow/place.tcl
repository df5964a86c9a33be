# Placement

source flow/load.tcl
set reports $build/reports
file mkdir $reports
source flow/spares.tcl
keep_identification_cells

# Routing layers for congestion estimates
if {$level eq "mxu_tile"} {
    set_routing_layers -signal M2-M6 -clock M4-M6
    set_global_routing_layer_adjustment M2-M6 0.3
} else {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.3
}

# First placement, then scan chains in placement order
global_placement -density 0.68 -pad_left 1 -pad_right 1
source flow/scan_stitch.tcl

# Links between the cluster's bands: one strong buffer at the driver, the span on M7 over the tiles
if {$level eq "mxu_cluster"} {
    source flow/long_links.tcl
    drive_long_links BUFx12f_ASAP7_75t_R 150 100 1
}

# Timing-driven placement from there, with the chains in place
global_placement -incremental -timing_driven -routability_driven -density 0.68 -pad_left 1 -pad_right 1

# Span buffers straight across from their far loads
if {$level eq "mxu_cluster"} {
    align_long_links
}

# The regions have put every cell into its band. They go before repair: the legalizer keeps every cell
# that joins no region out of them, so repair's new cells could otherwise stand only in the strips and
# channels, far from their nets.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Buffer the ports and long nets, scan enable among them, then repair setup
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10

# Spare and identification cells, legalized with the rest
insert_spares
detailed_placement
check_placement -verbose
report_spares $reports/5_place_spares.txt

# Supplies of the new cells, and every supply pin on its net
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} {
    error "placement: [llength $open_supplies] supply pins are on no net: [lrange $open_supplies 0 4]"
}

# Constraints must time every endpoint. The reset synchronizers' first stages are left out on purpose:
# their asynchronous inputs are bounded by a maximum delay, which check_setup does not count.
estimate_parasitics -placement
set asynchronous_inputs {rst_n presetn trst_n}
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    > $reports/5_place_check_setup.txt
set file [open $reports/5_place_check_setup.txt]
set lines [split [read $file] "\n"]
close $file
set untimed {}
set reading 0
foreach line $lines {
    if {[regexp {^Warning: There (are|is) [0-9]+ unconstrained endpoint} $line]} {
        set reading 1
    } elseif {[regexp {^Warning} $line]} {
        set reading 0
        lappend untimed $line
    } elseif {$reading && [regexp {^  (\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        set others [expr {[llength $pin] ? {} : [list $name]}]
        foreach start [get_fanin -to $pin -startpoints_only] {
            if {[get_full_name $start] ni $asynchronous_inputs} {
                lappend others [get_full_name $start]
            }
        }
        if {[llength $others]} {
            lappend untimed $name
        }
    }
}
if {[llength $untimed]} {
    error "placement: the constraints leave these untimed: [lrange $untimed 0 9]"
}

# Timing and area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $reports/5_place_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/5_place_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_drv.txt
report_design_area

write_db $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v

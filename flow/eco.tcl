# Last timing fixes on the routed layout

source flow/corners.tcl

# Time the layout on sign-off's extracted wires where a sign-off run of this layout has left them
set signoff_parasitics build/signoff/$level/parasitics
if {[file exists $signoff_parasitics/SS.spef] && [file exists $signoff_parasitics/FF.spef]
    && [file mtime $signoff_parasitics/SS.spef] > [file mtime $build/8_final.odb]} {
    puts "eco: timing on sign-off's parasitics"
    proc read_parasitics {} {
        read_spef -corner SS $::signoff_parasitics/SS.spef
        read_spef -corner FF $::signoff_parasitics/FF.spef
    }
} else {
    puts "eco: timing on the finish stage's parasitics"
    proc read_parasitics {} {
        read_spef $::build/8_final.spef
    }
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

# Repair timing with the fill taken out
remove_fillers
set before [net_pins]
global_route -start_incremental
repair_timing -setup -setup_margin 5
buffer_ports_directly eco
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed or moved
# The router keeps a net's old wires otherwise, and these no longer reach the moved pins.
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
puts "eco: $changed nets changed"
global_route -end_incremental

# Route the changed nets and fill again
detailed_route -output_drc $reports/9_eco_drc.rpt -verbose 1
puts "eco: [detailed_route_num_drvs] violations after detailed routing"
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Write the layout, its netlist and its parasitics
write_db $build/9_eco.odb
write_def $build/9_eco.def
write_verilog $build/9_eco.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_eco.spef

# Time the repaired layout
read_spef $build/9_eco.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $reports/9_eco_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/9_eco_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_eco_drv.txt
report_design_area

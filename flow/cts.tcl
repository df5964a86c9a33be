# Clock tree

source flow/corners.tcl

# Estimate clock wires on M5
# The platform prices clock wires at 51 ohm/um, where the M5 that the tree is routed on has 19.
set_wire_rc -clock -layer M5

# Buffer the ports that meet logic directly
buffer_ports_directly cts

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the flops that
# they talk to. They are hung on the register tree once it is built.
set srams [get_cells -quiet -filter "ref_name == fakeram_256x64"]
set sram_roots {}
foreach sram $srams {
    set pin [get_pins [get_full_name $sram]/clk]
    set net [get_full_name [get_nets -of_objects $pin]]
    lappend sram_roots $net
    disconnect_pin $net $pin
}
set sram_roots [lsort -unique $sram_roots]
puts "cts: [llength $srams] SRAM clock pins taken off the tree of $sram_roots"

# Build the tree of BUFx12 cells
# LVT buffers give about 190 ps of insertion at SS with half the cells of RVT ones, which took 290 ps.
estimate_parasitics -placement
set tree_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer -sink_clustering_buffer $tree_buffer
report_clock_skew -digits 1

# Hang each SRAM on the nearest leaf of the tree
# The leaves are the nets of tree buffers that drive no other tree buffer, reached from the SRAMs' own
# clock net through tree buffers alone, so that no SRAM lands behind a clock gate. Leaves into a tile are
# skipped, because the tree clocks those early by the tile's own insertion delay.
set block [ord::get_db_block]
set leaves {}
set nets [lmap name $sram_roots { $block findNet $name }]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set feeds_tree 0
    set feeds_block 0
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [[$inst getMaster] getName] eq $tree_buffer} {
            lappend nets [[$inst findITerm Y] getNet]
            set feeds_tree 1
        }
        if {[[$inst getMaster] isBlock]} {
            set feeds_block 1
        }
    }
    set driver [$net getFirstOutput]
    if {!$feeds_tree && !$feeds_block && $driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
        lappend leaves [list [$net getName] $x $y]
    }
}
puts "cts: [llength $leaves] ungated leaves"
foreach sram $srams {
    set name [get_full_name $sram]
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    connect_pin $best [get_pins $name/clk]
    puts [format "cts: %s clocked from leaf %s, %.1f um away" $name $best \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Clock the registers behind the pass-through and load ports ahead of the mean
# Their hold budgets count from the mean arrival, and with 5% derates on a 500 ps tree each bit missed hold
# by 30 to 75 ps, about seven hold buffers a bit. Sign-off keeps registers on port paths within 5% of the
# period (55.6 ps) of the mean at every corner. They come 25 ps ahead of it at SS here: at 35 ps, on the tile
# with its ECO stage, 96 of them came up to 58.9 ps ahead after routing and failed that bound.
if {$level eq "mxu_cluster"} {
    source flow/clock_early.tcl
    time_built_tree estimate_parasitics -placement
    clock_early pass [get_cells u_passthru.stage_a*] 25.0
    clock_early load [port_registers {ld_data* ld_valid ld_last}] 25.0
}

# Time the built tree and repair setup, then hold at the fast corner
# The margin covers hold inside the cluster, which reads 4 to 6 ps worse flat than in the tile alone.
time_built_tree estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup -setup_margin 10
buffer_ports_directly cts
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

# Report timing and the tree
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 1
report_clock_latency -clock clk -digits 1 > $reports/6_cts_latency.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/6_cts_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/6_cts_hold_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/6_cts_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_drv.txt
report_design_area

write_db $build/6_cts.odb

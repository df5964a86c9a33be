# Synthesis of one level

lassign $argv top out sdc blackboxes
set sources [lrange $argv 4 end]
source flow/kit.tcl
file mkdir $out

set_thread_count 4

# Slow corner libraries, the SRAM last
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_liberty $sram_lib
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set_dont_use $dont_use_cells

# Keep every register by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep module borders for the cell counts, and optimize across them
set_keep_hierarchy -all -across

# Read the design, with hardened blocks as black boxes
set boxes {}
foreach box $blackboxes {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

set_layout_estimate -figures {leak_price 1.0}
synthesize -stages $out/stages

# Reports and netlist
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist -flat -paths $out/1_synth.v

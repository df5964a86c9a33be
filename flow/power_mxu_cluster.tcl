# Cluster power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top cells: rails and M5, M6 straps as in the tile
define_pdn_grid -name cluster -voltage_domains CORE
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over all, VDD and VSS in turn every 3.6 um, which land on the tiles' M6 supply pins
# They take 15% of M7, and leave the rest to the links between the bands.
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 3.056 -pitch 7.2 -offset 2.7

# M8 straps, VDD and VSS in turn every 3 um
add_pdn_stripe -grid cluster -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.8

# M9 bundles under the bump columns
# Each bump is a 16 um pad, and four 1.8 um straps 4 um apart lie under it, so that the pad feeds all
# four. Each column carries one supply: VSS columns from 11.7 um, VDD columns from 36.7 um, each every
# 50 um. Straps of one net closer than 4 um are dropped by the grid generator.
foreach {net column} {VSS 11.7 VDD 36.7} {
    foreach shift {-6.0 -2.0 2.0 6.0} {
        add_pdn_stripe -grid cluster -layer M9 -nets $net -width 1.8 -pitch 50.0 -offset [expr {$column + $shift}]
    }
}

# Vias between the layers
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
# V6 cuts at the default pitch break the via spacing rule, and V8 cuts the wire rules
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# Tiles: the M7 straps land on their M6 supply pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mxu_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAM supply bars on M4 join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

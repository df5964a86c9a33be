# Cluster power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top cells: rails and M5, M6 straps as in the tile; M7 straps over all; M8 and M9 mesh
# M9 straps lie 25 um apart, VDD and VSS in turn, under the bump columns of each supply (50 um pitch).
define_pdn_grid -name cluster -voltage_domains CORE
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid cluster -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 12.5
add_pdn_stripe -grid cluster -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 11.7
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

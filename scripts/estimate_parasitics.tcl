# Placement parasitics of one level

source flow/kit.tcl
set database $::env(DATABASE)
set spef $::env(SPEF)

# Slow corner libraries, and the tile's view where the level holds tiles
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_liberty $sram_lib
if {[info exists ::env(TILE_LIB)]} {
    read_liberty $::env(TILE_LIB)
}

read_db $database
source $platform/setRC.tcl

# Estimate from the cells' places and write the nets of this level only
estimate_parasitics -placement -spef_file $spef
puts "estimate_parasitics: [file tail $database] to $spef"

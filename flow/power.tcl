# Power grid

source flow/load.tcl

source flow/power_$level.tcl
pdngen

# Every supply pin on its net
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_power.odb

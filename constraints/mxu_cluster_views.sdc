# MXU cluster, abstract view constraints

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]

# Test pins stay free, so that the views carry the scan arcs, timed at the core period as in capture
set scan_share 0.1

# Read the cluster constraints without their port drivers
# Drivers are left out, because the chip times its own drivers into the cluster pins. A later set_drive
# does not clear a driving cell, so set_driving_cell does nothing while the shared file is read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
source constraints/mxu_cluster.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# Scan flop swap

source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Replace each DFFHQN by the SDFH of the same drive and threshold, in the same place and region
# group. SDFH has the same QN polarity in functional mode, so the logic around it stays; in shift
# mode it stores the inverse of SI.
# The TAP runs on tck and stays off the chains
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
        continue
    }
    if {[string match {u_tap.*} [$inst getName]]} {
        continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set status [$inst getPlacementStatus]
    set orientation [$inst getOrient]
    lassign [$inst getLocation] x y
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    if {$status ni {NONE UNPLACED}} {
        $scan setOrient $orientation
        $scan setLocation $x $y
        $scan setPlacementStatus $status
    }
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Flops that are left without a scan twin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master]} {
        puts "scan: [$inst getName] stays a $master"
    }
}

global_connect
write_db $build/4_scan.odb

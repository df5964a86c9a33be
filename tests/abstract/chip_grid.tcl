# Chip grid on the cluster's abstract

source flow/kit.tcl
set abstract $::env(ABSTRACT_LEF)
set failures 0

# Read the kit and the abstract
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_lef $abstract
puts "check-abstract: read $abstract"

# Make a chip die with one cluster at the core's corner
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db] chip]
set cluster [odb::dbInst_create $block [$db findMaster mxu_cluster] u_cluster]
initialize_floorplan -die_area {0 0 360 420} -core_area {20 20 340 400} -site asap7sc7p5t
set core [$block getCoreArea]
$cluster setOrigin [$core xMin] [$core yMin]
$cluster setPlacementStatus FIRM
set origin_x [$core xMin]
set origin_y [$core yMin]

# Connect the cluster's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay 16 um Pad stripes along the bump rows and join them to the cluster's M9
# The first VSS row is 12.5 um above the cluster's edge and the VDD row 25 um above it, every 50 um.
define_pdn_grid -name chip -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid chip -layer Pad -width 16 -spacing 9 -pitch 50 -offset 12.5
define_pdn_grid -name cluster -voltage_domains CORE -macro -instances u_cluster
add_pdn_connect -grid cluster -layers {M9 Pad}
if {[catch {pdngen} message]} {
    puts "check-abstract: FAIL the grid generator stopped: $message"
    incr failures
}

# Collect the chip's V9 vias onto M9
set vias {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getBottomLayer] getName] ne "M9"} {
                continue
            }
            set cuts 1
            if {![catch {$via getViaParams} params]} {
                set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
            }
            lappend vias [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts]
        }
    }
}

# Count the vias on each M9 port of the cluster's supply pins
set ports {}
foreach net {VDD VSS} {
    set term [[$cluster getMaster] findMTerm $net]
    set count 0
    set landed 0
    set total_cuts 0
    foreach port [$term getMPins] {
        set shapes {}
        foreach shape [$port getGeometry] {
            if {[[$shape getTechLayer] getName] eq "M9"} {
                lappend shapes [list [expr {[$shape xMin] + $origin_x}] [expr {[$shape yMin] + $origin_y}] \
                    [expr {[$shape xMax] + $origin_x}] [expr {[$shape yMax] + $origin_y}]]
            }
        }
        if {$shapes eq {}} {
            continue
        }
        incr count
        lappend ports [list $net $shapes]
        set cuts 0
        foreach via $vias {
            lassign $via via_net x1 y1 x2 y2 via_cuts
            foreach shape $shapes {
                lassign $shape left bottom right top
                if {$x1 >= $left && $x2 <= $right && $y1 >= $bottom && $y2 <= $top} {
                    if {$via_net ne $net} {
                        puts "check-abstract: FAIL a $via_net via lands on a $net port at [expr {$x1 / 1000.0}], [expr {$y1 / 1000.0}] um"
                        incr failures
                    }
                    incr cuts $via_cuts
                }
            }
        }
        if {$cuts == 0} {
            lassign [lindex $shapes 0] left bottom
            puts "check-abstract: FAIL $net port at [expr {($left - $origin_x) / 1000.0}],\
                [expr {($bottom - $origin_y) / 1000.0}] um has no via"
            incr failures
        } else {
            incr landed
            incr total_cuts $cuts
        }
    }
    puts "check-abstract: $net has $count M9 ports, $landed with vias, $total_cuts V9 cuts"
    if {$count == 0} {
        puts "check-abstract: FAIL $net has no M9 port"
        incr failures
    }
}

# Check that the M9 obstruction keeps the spacing rule's gap to every port
# The gap is the rule for wide shapes, since the chip's pad is 16 um wide and the obstruction wider still.
set m9 [[$db getTech] findLayer M9]
set gap [$m9 getSpacing 16000 16000]
set close 0
foreach obstruction [[$cluster getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getName] ne "M9"} {
        continue
    }
    foreach port $ports {
        foreach shape [lindex $port 1] {
            lassign $shape left bottom right top
            if {[$obstruction xMin] + $origin_x < $right + $gap && [$obstruction xMax] + $origin_x > $left - $gap
                    && [$obstruction yMin] + $origin_y < $top + $gap && [$obstruction yMax] + $origin_y > $bottom - $gap} {
                incr close
            }
        }
    }
}
puts "check-abstract: [expr {$gap / 1000.0}] um M9 gap checked, $close port shapes closer to the obstruction"
if {$close > 0} {
    puts "check-abstract: FAIL the M9 obstruction comes within [expr {$gap / 1000.0}] um of $close port shapes"
    incr failures
}

# Check that each sign-off feed point lies on a port of its net
set points 0
set missed 0
set net ""
set config [open signoff/mxu_cluster.toml]
foreach line [split [read $config] "\n"] {
    if {[regexp {^sources\.(\w+)} $line -> net]} {
        continue
    }
    foreach {-> x y} [regexp -all -inline {\["M9", ([-\d.]+), ([-\d.]+)\]} $line] {
        incr points
        set x_dbu [expr {round($x * 1000) + $origin_x}]
        set y_dbu [expr {round($y * 1000) + $origin_y}]
        set found 0
        foreach port $ports {
            lassign $port port_net shapes
            foreach shape $shapes {
                lassign $shape left bottom right top
                if {$port_net eq $net && $x_dbu >= $left && $x_dbu <= $right && $y_dbu >= $bottom && $y_dbu <= $top} {
                    set found 1
                }
            }
        }
        if {!$found && [incr missed] <= 3} {
            puts "check-abstract: FAIL sign-off feeds $net at $x, $y um, on no $net port"
        }
    }
}
close $config
puts "check-abstract: $points sign-off feed points checked, $missed on no port of their net"
if {$points == 0 || $missed > 0} {
    puts "check-abstract: FAIL the sign-off feed points and the ports differ"
    incr failures
}

# Check that each supply net is in one piece
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
        puts "check-abstract: FAIL $net grid is not in one piece: $message"
        incr failures
    }
}

if {$failures > 0} {
    puts "check-abstract: FAIL, $failures of the checks above failed"
    exit 1
}
puts "check-abstract: PASS"

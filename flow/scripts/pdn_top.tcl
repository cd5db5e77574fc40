# Bethel-DFE top power grid
source $::env(FLOW_DIR)/scripts/load.tcl
read_checkpoint $results/2_floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set metal1 [$tech findLayer TopMetal1]
set metal2 [$tech findLayer TopMetal2]
set cut [$tech findLayer TopVia2]
set core [$block getCoreArea]

# Connect cell and lane supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Strap columns of each net, taken from the lanes' TopMetal1 pins
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dfe_lane"} {
        lappend lanes $inst
    }
}
set columns [dict create VDD {} VSS {}]
set lane_pins [dict create VDD {} VSS {}]
foreach inst $lanes {
    lassign [$inst getLocation] origin_x origin_y
    foreach mterm [[$inst getMaster] getMTerms] {
        set net [$mterm getName]
        if {![dict exists $columns $net]} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $metal1} {
                    continue
                }
                set x0 [expr {[$box xMin] + $origin_x}]
                set x1 [expr {[$box xMax] + $origin_x}]
                dict lappend lane_pins $net [list $x0 [expr {[$box yMin] + $origin_y}] $x1 [expr {[$box yMax] + $origin_y}]]
                if {[$box yMax] - [$box yMin] > 100 * $dbu} {
                    dict lappend columns $net [list $x0 $x1]
                }
            }
        }
    }
}

# TopMetal2 strap width. TopMetal2 carries the north-south current from the
# south buses, and in run S1 (8 um straps) the drop in the east region rose
# almost linearly from 2.8 mV at the south edge to 9.4 mV at the north edge.
# The top keeps TopMetal2 for power, so its straps are twice as wide, which
# still leaves 9 um between a VDD and a VSS strap 25 um apart.
set strap_width [expr {2 * $::env(TOP_STRAP_WIDTH)}]

# Continue each net's columns at the same pitch over the west strip and the east region
set pitch [expr {round($::env(STRAP_PITCH) * $dbu)}]
set margin [expr {round(($strap_width / 2 + 2.0) * $dbu)}]
foreach net {VDD VSS} {
    set found [lsort -unique -index 0 -integer [dict get $columns $net]]
    lassign [lindex $found 0] x0 x1
    while {$x0 - $pitch >= [$core xMin] + $margin} {
        set x0 [expr {$x0 - $pitch}]
        set x1 [expr {$x1 - $pitch}]
        set found [linsert $found 0 [list $x0 $x1]]
    }
    lassign [lindex $found end] x0 x1
    while {$x1 + $pitch <= [$core xMax] - $margin} {
        set x0 [expr {$x0 + $pitch}]
        set x1 [expr {$x1 + $pitch}]
        lappend found [list $x0 $x1]
    }
    dict set columns $net $found
    puts "grid: $net has [llength $found] strap columns"
}

# Where a net's outermost column leaves more than half a pitch to the core's
# edge, add one column half a pitch further out, if it stays a pair's spacing
# from the other net's columns. In run S1 the last VSS column stood 100 um
# from the east edge (the last VDD column 25 um), and the VSS drop rose by
# 1.9 mV over that strip to the worst point of the die.
set half [expr {$pitch / 2}]
set pair [expr {round($::env(STRAP_PAIR) * $dbu)}]
set extra [dict create VDD {} VSS {}]
foreach net {VDD VSS} other {VSS VDD} {
    set found [dict get $columns $net]
    foreach {end step} [list 0 [expr {-$half}] end $half] {
        lassign [lindex $found $end] x0 x1
        set x0 [expr {$x0 + $step}]
        set x1 [expr {$x1 + $step}]
        if {$x0 < [$core xMin] + $margin || $x1 > [$core xMax] - $margin} {
            continue
        }
        set clear 1
        foreach column [dict get $columns $other] {
            lassign $column y0 y1
            if {abs(($y0 + $y1) / 2 - ($x0 + $x1) / 2) < $pair} {
                set clear 0
            }
        }
        if {$clear} {
            dict lappend extra $net [list $x0 $x1]
            puts [format "grid: %s column added at %.2f um, half a pitch beyond the last" $net [expr {double($x0 + $x1) / 2 / $dbu}]]
        }
    }
}

# Metal1 rails and TopMetal1 straps under the columns of each net. pdngen
# leaves out the whole lane column, channels included.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach net {VDD VSS} {
    lassign [lindex [dict get $columns $net] 0] x0 x1
    set width [expr {double($x1 - $x0) / $dbu}]
    set offset [expr {double(($x0 + $x1) / 2 - [$core xMin]) / $dbu}]
    add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $width -pitch $::env(STRAP_PITCH) -offset $offset
    foreach column [dict get $extra $net] {
        lassign $column x0 x1
        set offset [expr {double(($x0 + $x1) / 2 - [$core xMin]) / $dbu}]
        add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $width -pitch $::env(STRAP_PITCH) \
            -offset $offset -number_of_straps 1
    }
}
foreach net {VDD VSS} {
    dict set columns $net [lsort -index 0 -integer [concat [dict get $columns $net] [dict get $extra $net]]]
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen

# Fill the lane column's channels and margins with TopMetal1 under each
# column, ending on the lanes' own TopMetal1 pins
set spans {}
set bodies {}
foreach inst $lanes {
    set box [$inst getBBox]
    lappend bodies [list [$box yMin] [$box yMax]]
}
set bodies [lsort -integer -index 0 $bodies]
set y [$core yMin]
foreach body $bodies {
    lappend spans [list $y [lindex $body 0]]
    set y [lindex $body 1]
}
lappend spans [list $y [$core yMax]]
set lane_box [[lindex $lanes 0] getBBox]
foreach net {VDD VSS} {
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach column [dict get $columns $net] {
        lassign $column x0 x1
        if {$x0 < [$lane_box xMin] || $x1 > [$lane_box xMax]} {
            continue
        }
        foreach span $spans {
            odb::dbSBox_create $swire $metal1 $x0 [lindex $span 0] $x1 [lindex $span 1] STRIPE
        }
    }
}

# TopMetal1 beneath each column: the lanes' pins and the top's own straps
proc metal1_cover {net x0 x1} {
    global metal1 lane_pins block
    set spans {}
    foreach rect [dict get $lane_pins $net] {
        lassign $rect rx0 ry0 rx1 ry1
        if {$rx0 <= $x0 && $rx1 >= $x1} {
            lappend spans [list $ry0 $ry1]
        }
    }
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $metal1} {
                continue
            }
            if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
                lappend spans [list [$box yMin] [$box yMax]]
            }
        }
    }
    return [lsort -unique -integer -index 0 $spans]
}

# TopVia2 array of three columns, sized for a strap of TopMetal1
set rows 4
set via [odb::dbVia_create $block topvia2_3x$rows]
set params [odb::dbViaParams]
$params setBottomLayer $metal1
$params setCutLayer $cut
$params setTopLayer $metal2
$params setXCutSize 900
$params setYCutSize 900
$params setXCutSpacing 1060
$params setYCutSpacing 1060
$params setXBottomEnclosure 500
$params setYBottomEnclosure 500
$params setXTopEnclosure 500
$params setYTopEnclosure 500
$params setNumCutRows $rows
$params setNumCutCols 3
$via setViaParams $params
set via_height [expr {$rows * 900 + ($rows - 1) * 1060 + 1000}]
set via_pitch [expr {$via_height + 1060}]

# South buses, one per rail, VSS outermost
set bus [expr {round($::env(SOUTH_BUS_WIDTH) * $dbu)}]
set gap [expr {round(4.0 * $dbu)}]
set vss_bus [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $bus}]]
set vdd_bus [list [$core xMin] [expr {[lindex $vss_bus 3] + $gap}] [$core xMax] [expr {[lindex $vss_bus 3] + $gap + $bus}]]
set buses [dict create VDD $vdd_bus VSS $vss_bus]

# Draw the TopMetal2 straps over the columns, with vias wherever TopMetal1 of
# the same net lies beneath. pdngen draws TopMetal2 only east-west, so these
# are written as special wires. A VSS strap stops short of the VDD bus and
# reaches the VSS bus on the TopMetal1 strap under it.
set strap [expr {round($strap_width * $dbu)}]
set top [$core yMax]
foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    set swire [odb::dbSWire_create $db_net ROUTED]
    lassign [dict get $buses $net] bx0 by0 bx1 by1
    odb::dbSBox_create $swire $metal2 $bx0 $by0 $bx1 $by1 STRIPE
    set bottom [expr {$net eq "VDD" ? $by0 : [lindex $vdd_bus 3] + $gap}]
    set vias 0
    set drawn {}
    foreach column [dict get $columns $net] {
        lassign $column x0 x1

        # Skip a column that falls in a channel, with no TopMetal1 beneath
        set spans [metal1_cover $net $x0 $x1]
        if {$spans eq ""} {
            puts [format "grid: %s column at %.2f um skipped, no TopMetal1 beneath" $net [expr {double($x0) / $dbu}]]
            continue
        }
        lappend drawn $column
        set center [expr {($x0 + $x1) / 2}]
        odb::dbSBox_create $swire $metal2 [expr {$center - $strap / 2}] $bottom [expr {$center + $strap / 2}] $top STRIPE
        foreach span $spans {
            lassign $span y0 y1
            if {$bottom > $by1 && $y0 <= $by0 && $y1 >= $by1} {
                odb::dbSBox_create $swire $via $center [expr {($by0 + $by1) / 2}] STRIPE
                incr vias
            }
        }
        foreach span $spans {
            lassign $span y0 y1
            set y0 [expr {max($y0, $bottom)}]
            for {set y [expr {$y0 + $via_height / 2}]} {$y + $via_height / 2 <= $y1} {incr y $via_pitch} {
                odb::dbSBox_create $swire $via $center $y STRIPE
                incr vias
            }
        }
    }
    dict set columns $net $drawn
    puts "grid: $net has [llength $drawn] TopMetal2 straps and $vias TopVia2 arrays"

    # Make the bus the net's supply pin
    set bterm [odb::dbBTerm_create $db_net $net]
    $bterm setIoType INOUT
    $bterm setSigType [$db_net getSigType]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal2 $bx0 $by0 $bx1 $by1
    $bpin setPlacementStatus FIRM
}

# Cover of TopMetal2 per net over the die width
set die [$block getDieArea]
foreach net {VDD VSS} {
    set cover [expr {100.0 * [llength [dict get $columns $net]] * $strap / [$die dx]}]
    puts [format "grid: %s TopMetal2 straps cover %.1f %% of the width" $net $cover]
}

check_power_grid -net VDD
check_power_grid -net VSS

write_checkpoint 3_pdn

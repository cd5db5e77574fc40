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
# The top keeps TopMetal2 for power, so its straps are 20 um wide, the most
# that leaves the 5 um a wide TopMetal2 line needs (TM2.bR) between a VDD and
# a VSS strap 25 um apart.
set strap_width 20.0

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

# Move each column that falls in a channel half a pitch into the rows beside
# it, if it stays a pair's spacing from the other net's columns. Nothing in
# a channel can carry its vias, and in run S8 the VDD column left out at
# 2020 um gave the top's worst VDD drop, among the clock buffers at the east
# region's west edge.
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans [list [$box xMin] [$box xMax]]
}
foreach inst $lanes {
    set box [$inst getBBox]
    lappend row_spans [list [$box xMin] [$box xMax]]
}
set row_spans [lsort -unique -integer -index 0 $row_spans]
proc in_rows {x0 x1 reach} {
    global row_spans
    set centre [expr {($x0 + $x1) / 2}]
    foreach span $row_spans {
        if {$centre - $reach >= [lindex $span 0] && $centre + $reach <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}
set moved [dict create VDD {} VSS {}]
foreach net {VDD VSS} other {VSS VDD} {
    foreach column [dict get $columns $net] {
        lassign $column x0 x1
        if {[in_rows $x0 $x1 0]} {
            continue
        }
        foreach step [list $half [expr {-$half}]] {
            set new_x0 [expr {$x0 + $step}]
            set new_x1 [expr {$x1 + $step}]
            set clear [in_rows $new_x0 $new_x1 $margin]
            foreach taken [concat [dict get $columns $other] [dict get $extra $other] [dict get $extra $net]] {
                if {abs(([lindex $taken 0] + [lindex $taken 1]) / 2 - ($new_x0 + $new_x1) / 2) < $pair} {
                    set clear 0
                }
            }
            if {$clear} {
                dict lappend extra $net [list $new_x0 $new_x1]
                dict lappend moved $net $column
                puts [format "grid: %s column at %.2f um falls in a channel, moved to %.2f um" $net \
                    [expr {double($x0 + $x1) / 2 / $dbu}] [expr {double($new_x0 + $new_x1) / 2 / $dbu}]]
                break
            }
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
    set kept {}
    foreach column [dict get $columns $net] {
        if {$column ni [dict get $moved $net]} {
            lappend kept $column
        }
    }
    dict set columns $net [lsort -index 0 -integer [concat $kept [dict get $extra $net]]]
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

# TopVia2 arrays by columns and rows of cuts
proc topvia2 {columns rows} {
    global block metal1 metal2 cut
    set name topvia2_${columns}x$rows
    set via [$block findVia $name]
    if {$via ne "NULL" && $via ne ""} {
        return $via
    }
    set via [odb::dbVia_create $block $name]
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
    $params setNumCutCols $columns
    $via setViaParams $params
    return $via
}
proc cuts_within {length} {
    return [expr {($length - 1000 + 1060) / 1960}]
}

# Fill a box with TopVia2 arrays of at most five by five cuts. Each array
# stays under 10 um, the IR solver's node pitch, so that the solver keeps it
# as one node.
proc fill_topvia2 {swire x0 y0 x1 y1} {
    set across [cuts_within [expr {$x1 - $x0}]]
    set along [cuts_within [expr {$y1 - $y0}]]
    if {$across < 1 || $along < 1} {
        return 0
    }
    set steps_x [expr {($across + 4) / 5}]
    set steps_y [expr {($along + 4) / 5}]
    set width [expr {($x1 - $x0) / $steps_x}]
    set height [expr {($y1 - $y0) / $steps_y}]
    set columns [expr {min(5, [cuts_within $width])}]
    set rows [expr {min(5, [cuts_within $height])}]
    set via [topvia2 $columns $rows]
    for {set i 0} {$i < $steps_x} {incr i} {
        for {set j 0} {$j < $steps_y} {incr j} {
            odb::dbSBox_create $swire $via [expr {$x0 + $i * $width + $width / 2}] \
                [expr {$y0 + $j * $height + $height / 2}] STRIPE
        }
    }
    return [expr {$steps_x * $steps_y * $columns * $rows}]
}

# TopVia2 array of three columns, sized for a strap of TopMetal1
set rows 4
set via [topvia2 3 $rows]
set via_height [expr {$rows * 900 + ($rows - 1) * 1060 + 1000}]
set via_pitch [expr {$via_height + 1060}]

# South buses, one per rail, VSS outermost
set bus [expr {round($::env(SOUTH_BUS_WIDTH) * $dbu)}]
set gap [expr {round(4.0 * $dbu)}]
set vss_bus [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $bus}]]
set vdd_bus [list [$core xMin] [expr {[lindex $vss_bus 3] + $gap}] [$core xMax] [expr {[lindex $vss_bus 3] + $gap + $bus}]]
set buses [dict create VDD $vdd_bus VSS $vss_bus]

# Strap edges. A strap grows 9 um on the side of its farther neighbour when
# that one is 50 um or more away. The 29 um strap stays under the 35 um at
# which TopMetal2 needs slits (Slt.i), and its via column stays within 4.5 um
# of its centre line, where the IR solver merges the vias into the strap's
# own nodes.
set strap [expr {round($strap_width * $dbu)}]
set extra [expr {round(9.0 * $dbu)}]
set clear [expr {round(50.0 * $dbu)}]
set centres {}
foreach net {VDD VSS} {
    foreach column [dict get $columns $net] {
        lappend centres [expr {([lindex $column 0] + [lindex $column 1]) / 2}]
    }
}
set centres [lsort -integer $centres]
proc strap_edges {centre} {
    global centres strap extra clear core
    set left [expr {$centre - $strap / 2}]
    set right [expr {$centre + $strap / 2}]
    set index [lsearch -integer -sorted $centres $centre]
    set west [expr {$index > 0 ? $centre - [lindex $centres $index-1] : 0}]
    set east [expr {$index < [llength $centres] - 1 ? [lindex $centres $index+1] - $centre : 0}]
    if {$west >= $clear && $west >= $east && $left - $extra >= [$core xMin]} {
        set left [expr {$left - $extra}]
    } elseif {$east >= $clear && $east > $west && $right + $extra <= [$core xMax]} {
        set right [expr {$right + $extra}]
    }
    return [list $left $right]
}

# Draw the TopMetal2 straps over the columns, with vias wherever TopMetal1 of
# the same net lies beneath. pdngen draws TopMetal2 only east-west, so these
# are written as special wires.
#
# Every strap, VDD too, stops short of the VDD bus and reaches its own bus on
# a TopMetal1 bridge. A VDD strap drawn onto its bus would be one piece of
# metal, but the IR solver chains the nodes of such a T-junction wrongly. On
# E6 it gave every VDD strap a false 1.6 ohm link from its north end to the
# bus, and joined the nine straps outside the lane column to the bus only
# through TopMetal1. The bridge is 20 um wide and runs from the bus to 16 um
# beyond the strap's south end, or to 2 um short of the lanes, with TopVia2
# filling both overlaps. TopMetal1 carries no signals and the bridge gets no
# via stack, so the routing resources stay as they are.
set bridge_half [expr {round(10.0 * $dbu)}]
set reach [expr {round(16.0 * $dbu)}]
set bottom [expr {[lindex $vdd_bus 3] + $gap}]
set lane_bottom [lindex [lindex $bodies 0] 0]
set top [$core yMax]
set die [$block getDieArea]
foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    set swire [odb::dbSWire_create $db_net ROUTED]
    lassign [dict get $buses $net] bx0 by0 bx1 by1
    odb::dbSBox_create $swire $metal2 $bx0 $by0 $bx1 $by1 STRIPE
    set cuts 0
    set area 0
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
        lassign [strap_edges $center] left right
        odb::dbSBox_create $swire $metal2 $left $bottom $right $top STRIPE
        incr area [expr {$right - $left}]

        # Bridge to the bus
        set bridge_top [expr {$bottom + $reach}]
        if {$x1 > [$lane_box xMin] && $x0 < [$lane_box xMax]} {
            set bridge_top [expr {min($bridge_top, $lane_bottom - round(2.0 * $dbu))}]
        }
        set bridge_x0 [expr {$center - $bridge_half}]
        set bridge_x1 [expr {$center + $bridge_half}]
        odb::dbSBox_create $swire $metal1 $bridge_x0 $by0 $bridge_x1 $bridge_top STRIPE
        incr cuts [fill_topvia2 $swire $bridge_x0 $by0 $bridge_x1 $by1]
        incr cuts [fill_topvia2 $swire $bridge_x0 $bottom $bridge_x1 $bridge_top]

        # Arrays along the TopMetal1 beneath, north of the bridge
        foreach span $spans {
            lassign $span y0 y1
            set y0 [expr {max($y0, $bridge_top + 1060)}]
            for {set y [expr {$y0 + $via_height / 2}]} {$y + $via_height / 2 <= $y1} {incr y $via_pitch} {
                odb::dbSBox_create $swire $via $center $y STRIPE
                incr cuts [expr {3 * $rows}]
            }
        }
    }
    dict set columns $net $drawn
    puts "grid: $net has [llength $drawn] TopMetal2 straps and $cuts TopVia2 cuts"
    puts [format "grid: %s TopMetal2 straps cover %.1f %% of the width" $net [expr {100.0 * $area / [$die dx]}]]

    # Make the bus the net's supply pin
    set bterm [odb::dbBTerm_create $db_net $net]
    $bterm setIoType INOUT
    $bterm setSigType [$db_net getSigType]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal2 $bx0 $by0 $bx1 $by1
    $bpin setPlacementStatus FIRM
}

check_power_grid -net VDD
check_power_grid -net VSS

write_checkpoint 3_pdn

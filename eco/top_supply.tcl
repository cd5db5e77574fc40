# Bethel-DFE top supply ECO
source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(ECO_START)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set metal1 [$tech findLayer TopMetal1]
set metal2 [$tech findLayer TopMetal2]
set cut [$tech findLayer TopVia2]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Tap sites. The VSS taps stay at the middle of each fifth of the core
# width, on the 5 nm drawing grid. Three VDD taps cross the VSS bus midway between two VSS taps, where
# almost no current flows along the VSS bus, each just east of a VSS strap's
# TopMetal1 bridge, in the 62 um that the VDD TopMetal1 columns leave free
# under the VSS bus, so that the bus's pieces can be joined beneath the
# opening. The other two VDD taps lie beyond the VSS bus's ends, which stop
# at the outermost VSS bridges, so that neither end of either bus is fed
# through a joint.
set vdd_taps [lmap x {577.5 1677.5 2277.5} {um $x}]
set vss_taps [lmap x {288.67 856.415 1424.16 1991.905 2559.65} {um $x}]
set tap_width [um 29.0]
set tap_space [um 5.0]
set landing [um 18.0]
set tm1_space [um 1.64]

# South buses
proc bus_box {net} {
    global block metal2 core
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $metal2 && [$box yMin] < [$core yMin] + 30000
                && [$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
                return $box
            }
        }
    }
    error "eco: no TopMetal2 bus of $net along the south edge"
}
set vss_box [bus_box VSS]
set vdd_box [bus_box VDD]
set vss_bus [list [$vss_box xMin] [$vss_box yMin] [$vss_box xMax] [$vss_box yMax]]
set vdd_bus [list [$vdd_box xMin] [$vdd_box yMin] [$vdd_box xMax] [$vdd_box yMax]]
lassign $vss_bus bus_x0 bus_y0 bus_x1 bus_y1
puts [format "eco: VSS bus %.2f to %.2f um high, VDD bus %.2f to %.2f um" [expr {double($bus_y0) / $dbu}] \
    [expr {double($bus_y1) / $dbu}] [expr {double([lindex $vdd_bus 1]) / $dbu}] [expr {double([lindex $vdd_bus 3]) / $dbu}]]

# TopMetal1 of a net
proc metal1_boxes {net} {
    global block metal1
    set found {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $metal1} {
                lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $found
}
proc overlaps {rect x0 y0 x1 y1 margin} {
    lassign $rect rx0 ry0 rx1 ry1
    return [expr {$rx0 < $x1 + $margin && $rx1 > $x0 - $margin && $ry0 < $y1 + $margin && $ry1 > $y0 - $margin}]
}

# The VSS bridge west of each VDD tap: a TopMetal1 box of VSS that runs from
# the VSS bus up past the VDD bus, with its TopVia2 already in the VSS bus
set vss_metal1 [metal1_boxes VSS]
set vdd_metal1 [metal1_boxes VDD]
set joints {}
foreach tap $vdd_taps {
    set open_x0 [expr {$tap - $tap_width / 2 - $tap_space}]
    set open_x1 [expr {$tap + $tap_width / 2 + $tap_space}]
    set bridge ""
    foreach rect $vss_metal1 {
        lassign $rect rx0 ry0 rx1 ry1
        if {$ry0 <= $bus_y0 && $ry1 >= [lindex $vdd_bus 3] && $rx1 <= $open_x0 && $open_x0 - $rx1 < [um 5.0]
            && ($bridge eq "" || $rx1 > [lindex $bridge 2])} {
            set bridge $rect
        }
    }
    if {$bridge eq ""} {
        error [format "eco: no VSS bridge just west of the VDD tap at %.2f um" [expr {double($tap) / $dbu}]]
    }
    lappend joints [list $tap $open_x0 $open_x1 $bridge]
}

# End the VSS bus at the outer edges of its outermost TopMetal1 bridges,
# and put a VDD tap beyond each end
set bus_start ""
set bus_end ""
foreach rect $vss_metal1 {
    lassign $rect rx0 ry0 rx1 ry1
    if {$ry0 <= $bus_y0 && $ry1 >= [lindex $vdd_bus 1]} {
        if {$bus_start eq "" || $rx0 < $bus_start} {
            set bus_start $rx0
        }
        if {$bus_end eq "" || $rx1 > $bus_end} {
            set bus_end $rx1
        }
    }
}
set west_tap [expr {$bus_start - $tap_space - $tap_width / 2}]
set east_tap [expr {$bus_end + $tap_space + $tap_width / 2}]
if {$west_tap - $tap_width / 2 < [$die xMin] || $east_tap + $tap_width / 2 > [$core xMax]} {
    error [format "eco: no room for a VDD tap beyond the VSS bus, which runs from %.2f to %.2f um" \
        [expr {double($bus_start) / $dbu}] [expr {double($bus_end) / $dbu}]]
}
set vdd_taps [concat $west_tap $vdd_taps $east_tap]
puts [format "eco: VSS bus runs from %.2f to %.2f um, outer VDD taps at %.2f and %.2f um" [expr {double($bus_start) / $dbu}] \
    [expr {double($bus_end) / $dbu}] [expr {double($west_tap) / $dbu}] [expr {double($east_tap) / $dbu}]]

# Open the VSS bus at each VDD tap
set vss_wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set vdd_wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_destroy $vss_box
set x $bus_start
foreach joint $joints {
    lassign $joint tap open_x0 open_x1
    odb::dbSBox_create $vss_wire $metal2 $x $bus_y0 $open_x0 $bus_y1 STRIPE
    set x $open_x1
}
odb::dbSBox_create $vss_wire $metal2 $x $bus_y0 $bus_end $bus_y1 STRIPE

# TopVia2 array of columns by rows
proc topvia2 {columns rows} {
    global block metal1 metal2 cut
    set name eco_topvia2_${columns}x$rows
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

# Join the pieces beneath each opening. The joint's TopMetal1 runs from the
# VSS bridge to a landing east of the opening, filled with TopVia2, and is
# as tall as the VDD TopMetal1 around it allows up to the VDD bus's top
# edge, narrowed below the next VDD bridge. It stays under 30 um tall, since
# wider TopMetal1 needs slits (Slt.c).
set cuts 0
set metal1_added {}
foreach joint $joints {
    lassign $joint tap open_x0 open_x1 bridge
    set joint_x0 [lindex $bridge 0]
    set joint_x1 [expr {$open_x1 + $landing}]
    set high_y [lindex $vdd_bus 3]
    set low_y [expr {max([um 1.0], $high_y - [um 29.0])}]
    set boxes [list [list $joint_x0 $low_y $joint_x1 $high_y]]

    # Narrow the joint where it comes within TM1.b of VDD
    foreach rect $vdd_metal1 {
        lassign $rect rx0 ry0 rx1 ry1
        if {![overlaps $rect $joint_x0 $low_y $joint_x1 $high_y $tm1_space]} {
            continue
        }
        set kept {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {![overlaps $rect $x0 $y0 $x1 $y1 $tm1_space]} {
                lappend kept $box
                continue
            }
            if {$ry0 - $tm1_space > $y0} {
                lappend kept [list $x0 $y0 $x1 [expr {$ry0 - $tm1_space}]]
            }
            if {$rx0 - $tm1_space > $x0} {
                lappend kept [list $x0 [expr {max($y0, $ry0 - $tm1_space)}] [expr {$rx0 - $tm1_space}] $y1]
            }
            if {$rx1 + $tm1_space < $x1} {
                lappend kept [list [expr {$rx1 + $tm1_space}] [expr {max($y0, $ry0 - $tm1_space)}] $x1 $y1]
            }
        }
        set boxes $kept
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 < [um 2.0] || $y1 - $y0 < [um 2.0]} {
            continue
        }
        odb::dbSBox_create $vss_wire $metal1 $x0 $y0 $x1 $y1 STRIPE
        lappend metal1_added [list VSS $x0 $y0 $x1 $y1]
    }

    # Landing east of the opening
    set land_x0 [expr {$open_x1 + 500}]
    set land_x1 [expr {$joint_x1 - 500}]
    set columns [cuts_within [expr {$land_x1 - $land_x0 + 1000}]]
    set rows [cuts_within [expr {$bus_y1 - $bus_y0}]]
    odb::dbSBox_create $vss_wire [topvia2 $columns $rows] [expr {($land_x0 + $land_x1) / 2}] \
        [expr {($bus_y0 + $bus_y1) / 2}] STRIPE
    incr cuts [expr {$columns * $rows}]
    puts [format "eco: VSS bus opened at %.2f to %.2f um, joined on TopMetal1 from %.2f to %.2f um with %d TopVia2 cuts east of the opening" \
        [expr {double($open_x0) / $dbu}] [expr {double($open_x1) / $dbu}] [expr {double($joint_x0) / $dbu}] \
        [expr {double($joint_x1) / $dbu}] [expr {$columns * $rows}]]
}

# Taps from the die edge to their buses
set die_y [$die yMin]
set pins [dict create VDD {} VSS {}]
foreach tap $vdd_taps {
    set box [list [expr {$tap - $tap_width / 2}] $die_y [expr {$tap + $tap_width / 2}] [lindex $vdd_bus 1]]
    odb::dbSBox_create $vdd_wire $metal2 {*}$box STRIPE
    dict lappend pins VDD $box
}
foreach tap $vss_taps {
    set box [list [expr {$tap - $tap_width / 2}] $die_y [expr {$tap + $tap_width / 2}] $bus_y1]
    foreach joint $joints {
        lassign $joint other open_x0 open_x1
        if {[lindex $box 2] + $tap_space > $open_x0 && [lindex $box 0] - $tap_space < $open_x1} {
            error [format "eco: VSS tap at %.2f um runs into the opening at %.2f um" [expr {double($tap) / $dbu}] \
                [expr {double($other) / $dbu}]]
        }
    }
    odb::dbSBox_create $vss_wire $metal2 {*}$box STRIPE
    dict lappend pins VSS $box
}

# Each added TopMetal1 box must keep TM1.b from VDD's TopMetal1
set near 0
foreach added $metal1_added {
    lassign $added net x0 y0 x1 y1
    foreach rect $vdd_metal1 {
        if {[overlaps $rect $x0 $y0 $x1 $y1 [expr {$tm1_space - 1}]]} {
            incr near
        }
    }
}
if {$near > 0} {
    error "eco: $near joints lie within TM1.b of VDD TopMetal1"
}

# Make the taps the supply pins, in place of the buses
foreach net {VDD VSS} {
    set bterm [lindex [[$block findNet $net] getBTerms] 0]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach box [dict get $pins $net] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $metal2 {*}$box
        $bpin setPlacementStatus FIRM
        puts [format "eco: %s tap pin on TopMetal2 at (%.2f %.2f) (%.2f %.2f) um" $net \
            {*}[lmap value $box {expr {double($value) / $dbu}}]]
    }
}
puts "eco: [llength $joints] VSS joints with $cuts TopVia2 cuts, [llength $vdd_taps] VDD and [llength $vss_taps] VSS taps"

# Feed the west strip's VDD rails from the channel beside the lanes. The
# strip's only VDD column lies 40 um west of the rows' east end, and the VSS
# column between them takes TopMetal1 and TopMetal2, so the rails are fed
# from their east ends instead: each is carried on Metal1 into the channel,
# joined by via stacks where the signal wires leave room to a TopMetal1
# column there, and that column is tied on TopMetal2 to the next VDD strap
# east, over the lanes' west edge.
source $::env(FLOW_DIR)/scripts/feed.tcl
set rail_layer [$tech findLayer Metal1]
set strip_x1 ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == [$core xMin] && ($strip_x1 eq "" || [$box xMax] < $strip_x1)} {
        set strip_x1 [$box xMax]
    }
}
set lane_x0 ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ($lane_x0 eq "" || [[$inst getBBox] xMin] < $lane_x0)} {
        set lane_x0 [[$inst getBBox] xMin]
    }
}
set pad [um 0.82]
set low [expr {$strip_x1 + [um 3.6]}]
set high [expr {$lane_x0 - $tm1_space - $pad}]
puts [format "eco: west strip rows end at %.2f um, lanes begin at %.2f um, stacks between %.2f and %.2f um" \
    [expr {double($strip_x1) / $dbu}] [expr {double($lane_x0) / $dbu}] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]

# Rails of VDD that end at the strip's east edge
set rails {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $rail_layer && [$box xMin] == [$core xMin] && [$box xMax] == $strip_x1} {
            lappend rails [list [$box yMin] [$box yMax]]
        }
    }
}
set rails [lsort -integer -index 0 $rails]
set shapes [::feed::signal_shapes [expr {$low - 2000}] [expr {$high + 2000}]]
set shapes [::feed::add_special_shapes $shapes VSS [expr {$low - 2000}] [expr {$high + 2000}]]

# Add the router's patches, which the wire iterator of ::feed::signal_shapes
# passes over. They are read from the start's DEF.
set def_file [open $::env(ECO_START_DEF)]
set in_nets 0
set patches 0
while {[gets $def_file line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
        break
    } elseif {$in_nets && [string first RECT $line] >= 0
        && [regexp {(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y dx0 dy0 dx1 dy1]
        && [dict exists $shapes $layer] && $x + $dx1 >= $low - 2000 && $x + $dx0 <= $high + 2000} {
        dict lappend shapes $layer [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
        incr patches
    }
}
close $def_file
if {!$in_nets} {
    error "eco: no NETS section in $::env(ECO_START_DEF)"
}
puts "eco: $patches router patches beside the channel"
set fed {}
set stacks 0
foreach rail $rails {
    lassign $rail rail_y0 rail_y1
    set y [expr {($rail_y0 + $rail_y1) / 2}]
    set places [::feed::places $shapes $y $low $high 4]
    if {$places eq ""} {
        continue
    }
    odb::dbSBox_create $vdd_wire $rail_layer $strip_x1 $rail_y0 [expr {[lindex $places end] + $::feed::half_width}] $rail_y1 FOLLOWPIN
    ::feed::draw $vdd_wire $places $y
    lappend fed $y
    incr stacks [llength $places]
}
if {$fed eq ""} {
    error "eco: no west strip rail has room for a stack"
}

# TopMetal1 column over the stacks, and TopMetal2 ties to the VDD strap east
# of the channel every tie_pitch, each with TopVia2 where it crosses the column
set column_x0 [expr {$low - $pad}]
set column_x1 [expr {$high + $pad}]
set column_y0 [expr {[lindex $fed 0] - [um 1.0]}]
set column_y1 [expr {[lindex $fed end] + [um 1.0]}]
odb::dbSBox_create $vdd_wire $metal1 $column_x0 $column_y0 $column_x1 $column_y1 STRIPE
set strap_x0 ""
set west_metal2_x1 ""
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $metal2 || [$box getDY] < [$box getDX]} {
                continue
            }
            if {$net eq "VDD" && [$box xMin] >= $column_x1 && ($strap_x0 eq "" || [$box xMin] < $strap_x0)} {
                set strap_x0 [$box xMin]
            }
            if {[$box xMax] <= $column_x0 + [um 2.0] && ($west_metal2_x1 eq "" || [$box xMax] > $west_metal2_x1)} {
                set west_metal2_x1 [$box xMax]
            }
        }
    }
}
set tie_x0 [expr {$west_metal2_x1 + $tap_space}]
set tie_x1 [expr {$strap_x0 + [um 10.0]}]
set tie_height [um 20.0]
set tie_pitch [um 100.0]
set ties 0
for {set y [expr {$column_y0 + $tie_height}]} {$y + $tie_height <= $column_y1} {incr y $tie_pitch} {
    odb::dbSBox_create $vdd_wire $metal2 $tie_x0 $y $tie_x1 [expr {$y + $tie_height}] STRIPE
    set via_x0 [expr {max($tie_x0, $column_x0)}]
    set columns [cuts_within [expr {$column_x1 - $via_x0}]]
    set rows [cuts_within $tie_height]
    odb::dbSBox_create $vdd_wire [topvia2 $columns $rows] [expr {($via_x0 + $column_x1) / 2}] [expr {$y + $tie_height / 2}] STRIPE
    incr ties
}
puts [format "eco: west strip VDD fed at %d of %d rails with %d via stacks, TopMetal1 column %.2f to %.2f um, %d TopMetal2 ties" \
    [llength $fed] [llength $rails] $stacks [expr {double($column_x0) / $dbu}] [expr {double($column_x1) / $dbu}] $ties]

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(ECO_OUTPUT)
puts "eco: wrote $::env(ECO_OUTPUT)"

# Bethel-DFE south bus spacing
#
# The two supply buses run the core's width along the south edge on
# TopMetal2, VSS outermost. Both are 12 um wide, so the kit's rule TM2.bR
# holds them 5.0 um apart over their whole run. This stage moves the VDD bus
# north until it stands that far from the VSS bus, moves the TopVia2 arrays
# that join it to its TopMetal1 bridges with it, and carries the five VDD
# taps up to its new south edge. TopMetal1, TopMetal2 and TopVia2 carry no
# signal wire, so no cell and no signal wire changes; the netlist is written
# again and the parasitics are extracted again from the new database.
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/eco.tcl
read_corner_views
read_db $::env(BUS_INPUT)
# Time on the constraints with the port budgets counted from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set metal1 [$tech findLayer TopMetal1]
set metal2 [$tech findLayer TopMetal2]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# TM2.bR: 5.0 um beside a line wider than 5.0 um over a run of more than
# 50.0 um; TM2.b: 2.0 um anywhere
set wide_space [expr {round(5.0 * $dbu)}]
set wide_width [expr {round(5.0 * $dbu)}]
set wide_run [expr {round(50.0 * $dbu)}]
set min_space [expr {round(2.0 * $dbu)}]

# TopMetal2 boxes of a net, vias left out
proc metal2_boxes {net} {
    global block metal2
    set found {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $metal2} {
                lappend found $box
            }
        }
    }
    return $found
}

# The spaces between TopMetal2 boxes that break TM2.b or TM2.bR, as a
# check on boxes: pairs that overlap or touch are taken as one shape
proc metal2_faults {} {
    global wide_space wide_width wide_run min_space
    set rects {}
    foreach net {VDD VSS} {
        foreach box [metal2_boxes $net] {
            lappend rects [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set faults {}
    set count [llength $rects]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $rects $i] net_a ax0 ay0 ax1 ay1
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $rects $j] net_b bx0 by0 bx1 by1
            set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
            set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
            if {$gap_x <= 0 && $gap_y <= 0} {
                continue
            }
            set wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > $wide_width || min($bx1 - $bx0, $by1 - $by0) > $wide_width}]
            if {$gap_x > 0 && $gap_y > 0} {
                set space [expr {sqrt(double($gap_x) * $gap_x + double($gap_y) * $gap_y)}]
                set run 0
            } elseif {$gap_y > 0} {
                set space $gap_y
                set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
            } else {
                set space $gap_x
                set run [expr {min($ay1, $by1) - max($ay0, $by0)}]
            }
            if {$space < $min_space || ($wide && $run > $wide_run && $space < $wide_space)} {
                lappend faults [list [lindex $rects $i] [lindex $rects $j] $space $run]
            }
        }
    }
    return $faults
}
proc report_faults {when faults} {
    puts "bus: $when, [llength $faults] TopMetal2 spaces under TM2.b or TM2.bR"
    foreach fault $faults {
        lassign $fault a b space run
        puts [format "bus:   %s (%.2f %.2f %.2f %.2f) and %s (%.2f %.2f %.2f %.2f) um, %.2f um apart over %.2f um" \
            [lindex $a 0] {*}[lmap v [lrange $a 1 end] {um $v}] [lindex $b 0] {*}[lmap v [lrange $b 1 end] {um $v}] \
            [um $space] [um $run]]
    }
}
report_faults "before the move" [metal2_faults]

# The VDD bus, and the VSS bus's pieces along the south edge
set vdd_bus ""
foreach box [metal2_boxes VDD] {
    if {[$box yMin] < [$core yMin] + 30 * $dbu && [$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
        set vdd_bus $box
    }
}
if {$vdd_bus eq ""} {
    error "bus: no TopMetal2 bus of VDD along the south edge"
}
lassign [list [$vdd_bus xMin] [$vdd_bus yMin] [$vdd_bus xMax] [$vdd_bus yMax]] bus_x0 bus_y0 bus_x1 bus_y1
set vss_top ""
set pieces 0
foreach box [metal2_boxes VSS] {
    if {[$box getDX] > [$box getDY] && [$box yMin] < [$core yMin] + 30 * $dbu && [$box yMax] <= $bus_y0} {
        if {$vss_top ne "" && [$box yMax] != $vss_top} {
            error "bus: the VSS bus's pieces end at different heights"
        }
        set vss_top [$box yMax]
        incr pieces
    }
}
if {$vss_top eq ""} {
    error "bus: no TopMetal2 bus of VSS south of the VDD bus"
}
set shift [expr {$wide_space - ($bus_y0 - $vss_top)}]
if {$shift <= 0} {
    error [format "bus: the buses already stand %.2f um apart" [um [expr {$bus_y0 - $vss_top}]]]
}
puts [format "bus: VSS bus in %d pieces up to %.2f um, VDD bus from %.2f to %.2f um, %.2f um apart; VDD bus moves %.2f um north" \
    $pieces [um $vss_top] [um $bus_y0] [um $bus_y1] [um [expr {$bus_y0 - $vss_top}]] [um $shift]]
set new_y0 [expr {$bus_y0 + $shift}]
set new_y1 [expr {$bus_y1 + $shift}]

# TopMetal1 of VDD, which each moved array must still land on
set vdd_metal1 {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $metal1} {
            lappend vdd_metal1 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
proc inside {x0 y0 x1 y1 rects} {
    foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        if {$rx0 <= $x0 && $ry0 <= $y0 && $rx1 >= $x1 && $ry1 >= $y1} {
            return 1
        }
    }
    return 0
}

# Collect the TopVia2 arrays in the bus and the taps that end at its south
# edge, before anything is changed
set arrays {}
set taps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via ne "NULL" && $via ne "" && [$via getTopLayer] eq $metal2
                && [$box xMin] >= $bus_x0 && [$box xMax] <= $bus_x1 && [$box yMin] >= $bus_y0 && [$box yMax] <= $bus_y1} {
                lappend arrays $box
            }
        } elseif {[$box getTechLayer] eq $metal2 && [$box yMax] == $bus_y0} {
            if {[$box yMin] != [$die yMin]} {
                error [format "bus: a VDD box ends at the bus's south edge without reaching the die edge, at %.2f um" [um [$box xMin]]]
            }
            lappend taps $box
        }
    }
}
if {[llength $taps] != 5} {
    error "bus: [llength $taps] VDD taps end at the bus's south edge, not 5"
}
puts "bus: [llength $arrays] TopVia2 arrays in the VDD bus, [llength $taps] VDD taps"

# Redraw the bus, its arrays and the taps in a new special wire
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set type [$vdd_bus getWireShapeType]
odb::dbSBox_destroy $vdd_bus
odb::dbSBox_create $swire $metal2 $bus_x0 $new_y0 $bus_x1 $new_y1 $type
set cuts 0
foreach box $arrays {
    set via [$box getBlockVia]
    set type [$box getWireShapeType]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 + $shift}]
    set old [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
    odb::dbSBox_destroy $box
    set moved [odb::dbSBox_create $swire $via $x $y $type]
    set now [list [$moved xMin] [$moved yMin] [$moved xMax] [$moved yMax]]
    if {$now ne $old} {
        error "bus: TopVia2 array [$via getName] drawn at {$now}, not at {$old}"
    }
    if {[lindex $now 1] < $new_y0 || [lindex $now 3] > $new_y1} {
        error "bus: TopVia2 array [$via getName] at {$now} leaves the moved bus"
    }
    if {![inside {*}$now $vdd_metal1]} {
        error "bus: TopVia2 array [$via getName] at {$now} leaves VDD's TopMetal1"
    }
    set params [$via getViaParams]
    incr cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
}
set tap_boxes {}
foreach box $taps {
    set type [$box getWireShapeType]
    set rect [list [$box xMin] [$box yMin] [$box xMax] $new_y0]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $metal2 {*}$rect $type
    lappend tap_boxes $rect
}
puts [format "bus: VDD bus now from %.2f to %.2f um with %d TopVia2 cuts, taps carried up to %.2f um" \
    [um $new_y0] [um $new_y1] $cuts [um $new_y0]]

# The taps stay the supply pins, in their order
set bterm [lindex [[$block findNet VDD] getBTerms] 0]
set pin_boxes {}
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box yMax] == $bus_y0} {
            lset rect 3 $new_y0
        }
        if {[lsearch -exact $tap_boxes $rect] < 0} {
            error "bus: VDD pin at {$rect} is not a tap"
        }
        lappend pin_boxes $rect
    }
    odb::dbBPin_destroy $bpin
}
foreach rect $pin_boxes {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal2 {*}$rect
    $bpin setPlacementStatus FIRM
    puts [format "bus: VDD tap pin on TopMetal2 at (%.2f %.2f) (%.2f %.2f) um" {*}[lmap v $rect {um $v}]]
}
if {[llength $pin_boxes] != 5} {
    error "bus: [llength $pin_boxes] VDD pins, not 5"
}

set faults [metal2_faults]
report_faults "after the move" $faults
if {[llength $faults] > 0} {
    error "bus: TopMetal2 spaces under TM2.b or TM2.bR remain"
}

check_power_grid -net VDD
check_power_grid -net VSS

# Write the database, DEF and netlist, then extract and report both corners
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/6_final.v
puts "bus: wrote $results/6_final.odb, 6_final.def and 6_final.v"
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
::eco::read_scaled_spef 6_final
write_timing_summary 6_final
report_clock_skew -setup -digits 3 > $reports/6_final_skew.txt
report_clock_skew -hold -digits 3 >> $reports/6_final_skew.txt

# Bethel-DFE lane supply ECO
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/feed.tcl
read_routed_checkpoint $::env(ECO_START)
puts "eco: read $::env(ECO_START)"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rail_layer [[ord::get_db_tech] findLayer Metal1]
set strap_layer [[ord::get_db_tech] findLayer TopMetal1]
set metal5 [[ord::get_db_tech] findLayer Metal5]

# Count what must not change
proc signal_wire_records {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL" && $wire ne ""} {
            incr count [$wire length]
        }
    }
    return $count
}
set start_cells [llength [$block getInsts]]
set start_wires [signal_wire_records]

# Read the router's patches
#
# The wire path iterator of ::feed::signal_shapes passes over the patches
# that the detailed router adds for minimum area, and a tie placed on that
# alone came within Metal2 spacing of one. The patches are read back from a
# DEF of the start, so that the straps and ties keep clear of them too.
set start_def $results/eco_start.def
write_def $start_def
set patches {}
set in_nets 0
set def_file [open $start_def]
while {[gets $def_file line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
        break
    } elseif {$in_nets && [string first RECT $line] >= 0
        && [regexp {(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y dx0 dy0 dx1 dy1]} {
        lappend patches [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
}
close $def_file
file delete $start_def
puts "eco: [llength $patches] router patches"

# Shapes by layer between x0 and x1 that new supply metal must keep clear
# of: signal wires, their patches and the other supply net
proc clear_of {other x0 x1} {
    set shapes [::feed::signal_shapes $x0 $x1]
    set shapes [::feed::add_special_shapes $shapes $other $x0 $x1]
    foreach patch $::patches {
        lassign $patch layer rx0 ry0 rx1 ry1
        if {[dict exists $shapes $layer] && $rx1 >= $x0 && $rx0 <= $x1} {
            dict lappend shapes $layer [list $rx0 $ry0 $rx1 $ry1]
        }
    }
    return $shapes
}

# Lay a Metal5 strap over the rail of net at y, from the TopMetal1 strap of
# the net at or west of x0 to the one at or east of x1, wherever Metal5 is
# clear, and tie it down to the rail every tie_pitch nm. A piece that reaches
# a TopMetal1 strap joins the strap's own via stack on the rail, and a piece
# that reaches none is dropped.
proc rail_strap {net y x0 x1 tie_pitch} {
    global block dbu rail_layer strap_layer metal5
    set half_height 500
    set metal5_space 240
    set stack_reach [expr {round(3.0 * $dbu) + $::feed::half_width + $::feed::clearance}]
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]

    # The net's strap centres around the span
    set centres {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $strap_layer} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set centres [lsort -integer -unique $centres]
    set west [lindex $centres 0]
    set east [lindex $centres end]
    foreach x $centres {
        if {$x <= $x0} {
            set west $x
        }
    }
    foreach x [lreverse $centres] {
        if {$x >= $x1} {
            set east $x
        }
    }

    # Find where Metal5 is clear
    set shapes [clear_of $other [expr {$west - 5000}] [expr {$east + 5000}]]
    set blocked {}
    foreach rect [dict get $shapes Metal5] {
        lassign $rect rx0 ry0 rx1 ry1
        if {$ry0 < $y + $half_height + $metal5_space && $ry1 > $y - $half_height - $metal5_space} {
            lappend blocked [list [expr {$rx0 - $metal5_space}] [expr {$rx1 + $metal5_space}]]
        }
    }
    set pieces {}
    set start [expr {$west - round(2.0 * $dbu)}]
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span bx0 bx1
        if {$bx0 > $start} {
            lappend pieces [list $start [expr {min($bx0, $east + round(2.0 * $dbu))}]]
        }
        set start [expr {max($start, $bx1)}]
    }
    if {$start < $east + round(2.0 * $dbu)} {
        lappend pieces [list $start [expr {$east + round(2.0 * $dbu)}]]
    }

    # Draw the pieces that reach a strap's stack, and tie each down
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set length 0
    set kept 0
    set ties 0
    foreach piece $pieces {
        lassign $piece px0 px1
        set joined {}
        foreach centre $centres {
            if {$px0 <= $centre - round(1.0 * $dbu) && $px1 >= $centre + round(1.0 * $dbu)} {
                lappend joined $centre
            }
        }
        if {$joined eq "" || $px1 <= $px0} {
            continue
        }
        odb::dbSBox_create $swire $metal5 $px0 [expr {$y - $half_height}] $px1 [expr {$y + $half_height}] STRIPE
        incr kept
        incr length [expr {$px1 - $px0}]
        set near_straps {}
        foreach centre $centres {
            if {$centre > $px0 - $stack_reach && $centre < $px1 + $stack_reach} {
                lappend near_straps $centre
            }
        }
        set low [expr {$px0 + $::feed::half_width}]
        foreach centre [concat $near_straps [list [expr {$px1 + $stack_reach + $::feed::half_width}]]] {
            set high [expr {min($centre - $stack_reach, $px1 - $::feed::half_width)}]
            if {$high > $low} {
                set places [::feed::places $shapes $y $low $high 1000 $tie_pitch]
                ::feed::draw $swire $places $y 4
                incr ties [llength $places]
            }
            set low [expr {$centre + $stack_reach}]
        }
    }
    puts [format "eco: %s Metal5 strap over the rail at %.2f um from %.2f to %.2f um, %d pieces, %.1f um, %d ties" \
        $net [expr {double($y) / $dbu}] [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] \
        $kept [expr {double($length) / $dbu}] $ties]
}

# Strap the rails of the row below each SRAM halo
#
# That row holds the SRAMs' clock buffers and the tree buffers that drive
# them, and its VSS rail gave the lane's worst VSS drop halfway between two
# straps (runs L7 and S13).
foreach blockage [$block getBlockages] {
    set keep_out [$blockage getBBox]
    set row_box ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [$keep_out yMin] && [$box xMin] <= [$keep_out xMin] && [$box xMax] >= [$keep_out xMax]
            && ($row_box eq "" || [$box yMax] > [$row_box yMax])} {
            set row_box $box
        }
    }
    if {$row_box eq ""} {
        continue
    }
    foreach y [list [$row_box yMin] [$row_box yMax]] {
        set net ""
        foreach candidate {VDD VSS} {
            foreach swire [[$block findNet $candidate] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [$box getTechLayer] eq $rail_layer && ([$box yMin] + [$box yMax]) / 2 == $y
                        && [$box xMin] <= [$keep_out xMin] && [$box xMax] >= [$keep_out xMax]} {
                        set net $candidate
                    }
                }
            }
        }
        if {$net ne ""} {
            rail_strap $net $y [$keep_out xMin] [$keep_out xMax] [expr {round(5.0 * $dbu)}]
        }
    }
}

# Feed the VDD rail under the clock root
#
# The root buffer, the first tree level and the delay buffers that balance
# the SRAM branch stand together on both rows of the VDD rail at 192.78 um,
# between the VDD straps at 939.84 and 1039.84 um. Nothing joins that rail
# to the grid between them, so their current runs up to 60 um along Metal1
# (run S13: 1.174 mV at 1003.7 um). A Metal5 strap over the rail would run
# 0.24 um beside a shadow gate enable on Metal5 for its whole length, so a
# TopMetal1 strip is carried west from the strap at 1039.84 um, stopping
# short of the VSS strap at 964.84 um, and stacks join the rail to it
# wherever the signal wires leave room.
foreach {net x y} {VDD 1003.7 192.8} {
    set spot_x [expr {round($x * $dbu)}]
    set spot_y [expr {round($y * $dbu)}]
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]

    # Find the rail under the spot
    set rail_y ""
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $rail_layer && [$box xMin] <= $spot_x && [$box xMax] >= $spot_x} {
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$rail_y eq "" || abs($centre - $spot_y) < abs($rail_y - $spot_y)} {
                    set rail_y $centre
                }
            }
        }
    }
    if {$rail_y eq "" || abs($rail_y - $spot_y) > round(1.0 * $dbu)} {
        error "eco: no $net rail at ($x, $y) um"
    }

    # Span the strip between the nearest TopMetal1 on either side
    set space [$strap_layer getSpacing]
    set west ""
    set east ""
    foreach candidate [list $net $other] {
        foreach swire [[$block findNet $candidate] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $strap_layer || [$box yMin] > $rail_y || [$box yMax] < $rail_y} {
                    continue
                }
                set gap [expr {$candidate eq $net ? 0 : $space}]
                if {[$box xMax] < $spot_x && ($west eq "" || [$box xMax] + $gap > $west)} {
                    set west [expr {[$box xMax] + $gap}]
                    set west_net $candidate
                }
                if {[$box xMin] > $spot_x && ($east eq "" || [$box xMin] - $gap < $east)} {
                    set east [expr {[$box xMin] - $gap}]
                    set east_net $candidate
                }
            }
        }
    }
    if {$west eq "" || $east eq "" || ($west_net ne $net && $east_net ne $net)} {
        error "eco: no $net strap beside ($x, $y) um to join a strip to"
    }

    # Draw the strip and the stacks under it
    set half_height 820
    set shapes [clear_of $other [expr {$west - 5000}] [expr {$east + 5000}]]
    set places [::feed::places $shapes $rail_y [expr {$west + $half_height}] [expr {$east - $half_height}] 1000]
    if {$places eq ""} {
        error "eco: no room for a stack on the $net rail at [expr {double($rail_y) / $dbu}] um"
    }
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $swire $strap_layer $west [expr {$rail_y - $half_height}] $east [expr {$rail_y + $half_height}] STRIPE
    ::feed::draw $swire $places $rail_y
    puts [format "eco: %s TopMetal1 strip over the rail at %.2f um from %.2f to %.2f um, %d via stacks" \
        $net [expr {double($rail_y) / $dbu}] [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] [llength $places]]
}

# Check both grids and that nothing else moved
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set cells [llength [$block getInsts]]
set wires [signal_wire_records]
if {$cells != $start_cells || $wires != $start_wires} {
    error "eco: cells $start_cells to $cells, signal wire records $start_wires to $wires"
}
puts "eco: $cells cells and $wires signal wire records, as in the start"

# Write the database, DEF and netlist before extraction, which drops the
# router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/6_final.v
puts "eco: wrote $results/6_final.odb, 6_final.def and 6_final.v"

# Extract the routed wires and report both corners
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/6_final.spef
}
write_timing_summary 6_final
report_clock_skew -setup -digits 3 > $reports/6_final_skew.txt
report_clock_skew -hold -digits 3 >> $reports/6_final_skew.txt
puts "eco: wrote $results/6_final.spef"

# Bethel-DFE lane supply feeds beside the SRAMs
#
# Sourced by the lane's final stage on the routed database. Every shape
# keeps its spacing from the signal wires (flow/scripts/feed.tcl), so no
# cell or signal wire is moved.
source $::env(FLOW_DIR)/scripts/feed.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rail_layer [[ord::get_db_tech] findLayer Metal1]
set strap_layer [[ord::get_db_tech] findLayer TopMetal1]
set enclosure [expr {round(0.82 * $dbu)}]
set macro_gap [expr {round(1.0 * $dbu)}]

# Macro outlines
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The rows stop at the SRAMs' halo, but a TopMetal1 strap can run on inside
# it, so the rails that end there are fed from one end only. In run L7 such
# a VDD rail gave the lane's worst VDD drop. Carry each such rail on Metal1
# into the halo and join it to the strap by via stacks.
foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    set straps {}
    set rails {}
    foreach swire [$db_net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[$box getTechLayer] eq $strap_layer} {
                lappend straps [list [$box xMin] [$box xMax]]
            } elseif {[$box getTechLayer] eq $rail_layer} {
                lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # Rails that end in the halo of the nearest macro in line with them, with
    # a strap of the net between the rail's end and the macro. The halo is
    # taken as wide above and below the macro as beside it.
    set jobs {}
    foreach rail $rails {
        lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
        set east ""
        set west ""
        foreach macro $macros {
            lassign $macro macro_x0 macro_y0 macro_x1 macro_y1
            if {$macro_x0 > $rail_x1} {
                set halo [expr {$macro_x0 - $rail_x1}]
                if {$rail_y1 > $macro_y0 - $halo && $rail_y0 < $macro_y1 + $halo
                    && ($east eq "" || $macro_x0 < [lindex $east 0])} {
                    set east $macro
                }
            } elseif {$macro_x1 < $rail_x0} {
                set halo [expr {$rail_x0 - $macro_x1}]
                if {$rail_y1 > $macro_y0 - $halo && $rail_y0 < $macro_y1 + $halo
                    && ($west eq "" || $macro_x1 > [lindex $west 2])} {
                    set west $macro
                }
            }
        }
        foreach strap $straps {
            lassign $strap strap_x0 strap_x1
            if {$east ne "" && $strap_x0 >= $rail_x1 && $strap_x1 <= [lindex $east 0]} {
                set low [expr {$strap_x0 + $enclosure}]
                set high [expr {min($strap_x1 - $enclosure, [lindex $east 0] - $macro_gap - $::feed::half_width)}]
                lappend jobs [list $rail east $low $high]
            }
            if {$west ne "" && $strap_x1 <= $rail_x0 && $strap_x0 >= [lindex $west 2]} {
                set low [expr {max($strap_x0 + $enclosure, [lindex $west 2] + $macro_gap + $::feed::half_width)}]
                set high [expr {$strap_x1 - $enclosure}]
                lappend jobs [list $rail west $low $high]
            }
        }
    }
    if {$jobs eq ""} {
        puts "feed: no $net rail ends beside a strap in a halo"
        continue
    }

    # Carry each rail to its stacks
    set xs {}
    foreach job $jobs {
        lappend xs [lindex $job 2] [lindex $job 3]
    }
    set shapes [::feed::signal_shapes [expr {[tcl::mathfunc::min {*}$xs] - 2000}] [expr {[tcl::mathfunc::max {*}$xs] + 2000}]]
    set swire [odb::dbSWire_create $db_net ROUTED]
    set fed 0
    set stacks 0
    foreach job $jobs {
        lassign $job rail side low high
        lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
        set y [expr {($rail_y0 + $rail_y1) / 2}]
        set places [::feed::places $shapes $y $low $high 4]
        if {$places eq ""} {
            continue
        }
        if {$side eq "east"} {
            odb::dbSBox_create $swire $rail_layer $rail_x1 $rail_y0 [expr {[lindex $places end] + $::feed::half_width}] \
                $rail_y1 FOLLOWPIN
        } else {
            odb::dbSBox_create $swire $rail_layer [expr {[lindex $places 0] - $::feed::half_width}] $rail_y0 $rail_x0 \
                $rail_y1 FOLLOWPIN
        }
        ::feed::draw $swire $places $y
        incr fed
        incr stacks [llength $places]
    }
    puts "feed: $net has $fed of [llength $jobs] rails cut by a halo fed with $stacks via stacks"
}

# Lay a Metal5 strap over each rail of the row below an SRAM halo, wherever
# Metal5 is clear, and tie it down to the rail. A piece that reaches a
# TopMetal1 strap of its net joins the strap's own via stack on the rail.
# That row holds the SRAMs' clock buffers and the tree buffers that drive
# them, and in run L7 its VSS rail gave the lane's worst VSS drop halfway
# between two straps. The straps add capacitance to the wires that they
# cross or run beside, so they change the lane's timing views, and the top
# would have to be built again on them. Only the row strap study (make dfe_lane-row-strap-study) sets
# LANE_ROW_STRAPS.
if {![info exists ::env(LANE_ROW_STRAPS)] || !$::env(LANE_ROW_STRAPS)} {
    return
}
set metal5 [[ord::get_db_tech] findLayer Metal5]
set half_height 500
set metal5_space 240
set stack_reach [expr {round(3.0 * $dbu) + $::feed::half_width + $::feed::clearance}]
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
        # The rail's net and that net's straps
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
        if {$net eq ""} {
            continue
        }
        set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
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
            if {$x <= [$keep_out xMin]} {
                set west $x
            }
        }
        foreach x [lreverse $centres] {
            if {$x >= [$keep_out xMax]} {
                set east $x
            }
        }

        # Metal5 clear of the signal wires and the other net along the rail
        set shapes [::feed::signal_shapes [expr {$west - 5000}] [expr {$east + 5000}]]
        set shapes [::feed::add_special_shapes $shapes $other [expr {$west - 5000}] [expr {$east + 5000}]]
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

        # Keep the pieces that reach a strap's stack, and tie each down
        set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
        set length 0
        set kept 0
        set ties 0
        foreach piece $pieces {
            lassign $piece x0 x1
            set joined {}
            foreach centre $centres {
                if {$x0 <= $centre - round(1.0 * $dbu) && $x1 >= $centre + round(1.0 * $dbu)} {
                    lappend joined $centre
                }
            }
            if {$joined eq "" || $x1 <= $x0} {
                continue
            }
            odb::dbSBox_create $swire $metal5 $x0 [expr {$y - $half_height}] $x1 [expr {$y + $half_height}] STRIPE
            incr kept
            incr length [expr {$x1 - $x0}]
            set near_straps {}
            foreach centre $centres {
                if {$centre > $x0 - $stack_reach && $centre < $x1 + $stack_reach} {
                    lappend near_straps $centre
                }
            }
            set low [expr {$x0 + $::feed::half_width}]
            foreach centre [concat $near_straps [list [expr {$x1 + $stack_reach + $::feed::half_width}]]] {
                set high [expr {min($centre - $stack_reach, $x1 - $::feed::half_width)}]
                if {$high > $low} {
                    set places [::feed::places $shapes $y $low $high 1000 [expr {round(5.0 * $dbu)}]]
                    ::feed::draw $swire $places $y 4
                    incr ties [llength $places]
                }
                set low [expr {$centre + $stack_reach}]
            }
        }
        puts [format "feed: %s Metal5 strap over the rail at %.2f um below the halo, %d pieces, %.1f um, %d ties" \
            $net [expr {double($y) / $dbu}] $kept [expr {double($length) / $dbu}] $ties]
    }
}

# Bethel-DFE top TopMetal grid on a routed database
#
# Two uses. The final stage of the top (GRID_MOVE_COLUMNS=0,
# GRID_FEED_CHANNELS=1) feeds the rows beside the grid column that a channel
# leaves out and redraws the TopMetal2 grid and its TopMetal1 bridges on the
# database of the last ECO round. The feed's via stacks keep clear of every
# signal wire, the routing ends at Metal5 and the bridges get no via stack,
# so no cell and no signal wire is touched. The grid study
# (GRID_MOVE_COLUMNS=1, GRID_FEED_CHANNELS=0, runs H1 and H4) copies that
# column into the east region instead, across the signal wires, so its
# database serves the IR check only.

# Read the database
read_db $::env(GRID_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(STRAP_PITCH) * $dbu)}]
set pair [expr {round($::env(STRAP_PAIR) * $dbu)}]
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]

# Row spans of the top's own regions
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans [list [$box xMin] [$box xMax]]
}
set row_spans [lsort -unique -integer -index 0 $row_spans]

# Centres and half widths of a net's north-south TopMetal2 straps
proc strap_centres {net} {
    global block top_metal2
    set found {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_metal2 || [$box getDY] < [$box getDX]} {
                continue
            }
            lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box getDX] / 2}]]
        }
    }
    return [lsort -unique -integer -index 0 $found]
}

# The row span that holds a column of the given half width, or nothing
proc row_span_of {centre half} {
    global row_spans dbu
    set margin [expr {$half + round(2.0 * $dbu)}]
    foreach span $row_spans {
        lassign $span x0 x1
        if {$centre - $margin >= $x0 && $centre + $margin <= $x1} {
            return $span
        }
    }
    return ""
}

# Copy every shape of a net's column, rails apart, shifted east by shift
proc copy_column {net centre shift} {
    global block dbu
    set db_net [$block findNet $net]
    set shapes {}
    foreach swire [$db_net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getDX] > 2 * $::env(TOP_STRAP_WIDTH) * $dbu + 1} {
                continue
            }
            if {abs(([$box xMin] + [$box xMax]) / 2 - $centre) > $::env(TOP_STRAP_WIDTH) * $dbu} {
                continue
            }
            lappend shapes $box
        }
    }
    set target [odb::dbSWire_create $db_net ROUTED]
    foreach box $shapes {
        if {[$box isVia]} {
            lassign [$box getViaXY] x y
            set via [$box getBlockVia]
            if {$via eq "NULL" || $via eq ""} {
                set via [$box getTechVia]
            }
            odb::dbSBox_create $target $via [expr {$x + $shift}] $y STRIPE
        } else {
            odb::dbSBox_create $target [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
                [expr {[$box xMax] + $shift}] [$box yMax] STRIPE
        }
    }
    return [llength $shapes]
}

# Place each missing column half a pitch into a region, clear of both nets,
# as the grid stage now does. E6's grid stage left out a column that falls
# in a channel, since no TopMetal1 lies beneath it, and in run S8 the missing
# VDD column at 2020 um gave the top's worst VDD drop. On a routed database
# the copy crosses the signal wires, so it serves the IR study only.
if {$::env(GRID_MOVE_COLUMNS)} {
    foreach net {VDD VSS} other {VSS VDD} {
        set own [strap_centres $net]
        set others [strap_centres $other]
        set first [lindex $own 0 0]
        set last [lindex $own end 0]
        for {set planned $first} {$planned <= $last} {incr planned $pitch} {
            if {[lsearch -integer -index 0 -sorted $own $planned] >= 0} {
                continue
            }
            foreach step [list [expr {$pitch / 2}] [expr {-$pitch / 2}]] {
                set centre [expr {$planned + $step}]
                set half [lindex $own 0 1]
                set span [row_span_of $centre $half]
                if {$span eq ""} {
                    continue
                }
                set clear 1
                foreach column [concat $own $others] {
                    if {abs([lindex $column 0] - $centre) < $pair} {
                        set clear 0
                    }
                }
                if {!$clear} {
                    continue
                }

                # Copy the net's nearest column within the same rows
                set source ""
                foreach column $own {
                    set x [lindex $column 0]
                    if {[row_span_of $x [lindex $column 1]] ne $span} {
                        continue
                    }
                    if {$source eq "" || abs($x - $centre) < abs($source - $centre)} {
                        set source $x
                    }
                }
                if {$source eq ""} {
                    continue
                }
                set count [copy_column $net $source [expr {$centre - $source}]]
                puts [format "grid: %s column at %.2f um left out, %d shapes of the column at %.2f um copied to %.2f um" \
                    $net [expr {double($planned) / $dbu}] $count [expr {double($source) / $dbu}] [expr {double($centre) / $dbu}]]
                break
            }
        }
    }
}

# Feed the rows beside a planned column that falls in a channel. Its
# TopMetal1 is drawn in the channel, each rail of the net that ends beside
# the channel is carried on Metal1 into it, and a stack of two-cut vias joins
# rail and TopMetal1 wherever Metal2 to Metal5 have room between the signal
# wires. Nothing is moved or rerouted. A TopMetal2 stub over the column lets
# the redraw below draw its strap.
source $::env(FLOW_DIR)/scripts/feed.tcl
if {$::env(GRID_FEED_CHANNELS)} {
    set tech [ord::get_db_tech]
    set metal1 [$tech findLayer TopMetal1]
    set rail_layer [$tech findLayer Metal1]
    set half_column [expr {round(3.0 * $dbu)}]
    set tm1_space [expr {round(1.64 * $dbu)}]
    set row_gap [expr {round(3.6 * $dbu)}]
    set lane_gap [expr {round(1.0 * $dbu)}]
    set lane_edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend lane_edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
    }
    foreach net {VDD VSS} other {VSS VDD} {
        set own [strap_centres $net]
        set first [lindex $own 0 0]
        set last [lindex $own end 0]
        for {set planned $first} {$planned <= $last} {incr planned $pitch} {
            if {[lsearch -integer -index 0 -sorted $own $planned] >= 0} {
                continue
            }

            # Rails of the net that end east of the column, within half a pitch
            set db_net [$block findNet $net]
            set rails {}
            foreach swire [$db_net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [$box getTechLayer] eq $rail_layer && [$box xMin] > $planned \
                        && [$box xMin] - $planned < $pitch / 2} {
                        lappend rails [list [$box xMin] [$box yMin] [$box yMax]]
                    }
                }
            }
            if {$rails eq ""} {
                puts [format "grid: %s column at %.2f um has no rails beside it" $net [expr {double($planned) / $dbu}]]
                continue
            }
            set row_start [tcl::mathfunc::min {*}[lsearch -all -inline -index 0 -subindices $rails *]]

            # The column's TopMetal1 runs from the planned strap's west edge to
            # short of the rows, and each stack stays under it and clear of the lanes
            set column_x0 [expr {$planned - $half_column}]
            set column_x1 [expr {$row_start - $row_gap}]
            set low [expr {$column_x0 + round(0.82 * $dbu)}]
            foreach edge $lane_edges {
                if {[lindex $edge 1] < $row_start && [lindex $edge 1] + $lane_gap + $::feed::half_width > $low} {
                    set low [expr {[lindex $edge 1] + $lane_gap + $::feed::half_width}]
                }
            }
            set high [expr {$column_x1 - round(0.82 * $dbu)}]
            set shapes [::feed::signal_shapes [expr {$low - 2000}] [expr {$high + 2000}]]

            # Carry each rail to its stacks
            set swire [odb::dbSWire_create $db_net ROUTED]
            set stacks 0
            set fed {}
            foreach rail [lsort -integer -index 1 $rails] {
                lassign $rail rail_x0 rail_y0 rail_y1
                set y [expr {($rail_y0 + $rail_y1) / 2}]
                set places [::feed::places $shapes $y $low $high 4]
                if {$places eq ""} {
                    continue
                }
                lappend fed $y
                odb::dbSBox_create $swire $rail_layer [expr {[lindex $places 0] - $::feed::half_width}] $rail_y0 \
                    $rail_x0 $rail_y1 FOLLOWPIN
                ::feed::draw $swire $places $y
                incr stacks [llength $places]
            }
            if {$stacks == 0} {
                puts [format "grid: %s column at %.2f um found no room for a stack" $net [expr {double($planned) / $dbu}]]
                continue
            }

            # TopMetal1 and the TopMetal2 stub that the redraw replaces. The
            # TopMetal1 must keep TM1.b (1.64 um) from the other net's.
            set column_y0 [expr {[lindex $fed 0] - round(1.0 * $dbu)}]
            set column_y1 [expr {[lindex $fed end] + round(1.0 * $dbu)}]
            foreach swire_other [[$block findNet $other] getSWires] {
                foreach box [$swire_other getWires] {
                    if {![$box isVia] && [$box getTechLayer] eq $metal1 && [$box xMin] < $column_x1 + $tm1_space \
                        && [$box xMax] > $column_x0 - $tm1_space && [$box yMin] < $column_y1 + $tm1_space \
                        && [$box yMax] > $column_y0 - $tm1_space} {
                        error [format "grid: %s column TopMetal1 at %.2f um lies within TM1.b of %s" $net \
                            [expr {double($planned) / $dbu}] $other]
                    }
                }
            }
            odb::dbSBox_create $swire $metal1 $column_x0 $column_y0 $column_x1 $column_y1 STRIPE
            odb::dbSBox_create $swire $top_metal2 $column_x0 $column_y0 [expr {$planned + $half_column}] $column_y1 STRIPE
            puts [format "grid: %s column at %.2f um fed in the channel, %d of %d rails with %d via stacks" \
                $net [expr {double($planned) / $dbu}] [llength $fed] [llength $rails] $stacks]
        }
    }
}

# Redraw the TopMetal2 grid as the hot-spot variant's grid stage draws it: straps 20 um
# wide, 29 um where the nearest strap is 50 um or more away, every strap
# stopping 4 um short of the VDD bus and joined to its bus by a TopMetal1
# bridge filled with TopVia2. TopMetal1 and TopMetal2 carry no signal wire,
# and the bridges get no via stack, so the cells and signal wires below stay
# as they are.
set metal1 [[ord::get_db_tech] findLayer TopMetal1]
set cut [[ord::get_db_tech] findLayer TopVia2]
set core [$block getCoreArea]

# Strap centres, then remove TopMetal2, TopVia2 and the bus pins
set columns [dict create VDD [lsort -integer [lsearch -all -inline -index 0 -subindices [strap_centres VDD] *]] \
    VSS [lsort -integer [lsearch -all -inline -index 0 -subindices [strap_centres VSS] *]]]
foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    foreach swire [$db_net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && $via ne "" && [$via getTopLayer] eq $top_metal2} {
                    odb::dbSBox_destroy $box
                }
            } elseif {[$box getTechLayer] eq $top_metal2} {
                odb::dbSBox_destroy $box
            }
        }
    }
    foreach bterm [$db_net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }

    # A special wire left empty would be written to the DEF as a bare
    # ROUTED statement, which the GDS stream cannot read
    foreach swire [$db_net getSWires] {
        if {[llength [$swire getWires]] == 0} {
            odb::dbSWire_destroy $swire
        }
    }
}

# Lanes and their TopMetal1 pins
set lanes {}
set lane_pins [dict create VDD {} VSS {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dfe_lane"} {
        continue
    }
    lappend lanes $inst
    lassign [$inst getLocation] origin_x origin_y
    foreach mterm [[$inst getMaster] getMTerms] {
        set net [$mterm getName]
        if {![dict exists $lane_pins $net]} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $metal1} {
                    dict lappend lane_pins $net [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                        [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
                }
            }
        }
    }
}
set lane_box [[lindex $lanes 0] getBBox]
set lane_bottom [$lane_box yMin]
foreach inst $lanes {
    set lane_bottom [expr {min($lane_bottom, [[$inst getBBox] yMin])}]
}

# TopMetal1 beneath a column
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
            if {![$box isVia] && [$box getTechLayer] eq $metal1 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
                lappend spans [list [$box yMin] [$box yMax]]
            }
        }
    }
    return [lsort -unique -integer -index 0 $spans]
}

# TopVia2 arrays by columns and rows of cuts
proc topvia2 {columns rows} {
    global block metal1 top_metal2 cut
    set name topvia2_${columns}x$rows
    set via [$block findVia $name]
    if {$via ne "NULL" && $via ne ""} {
        return $via
    }
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer $metal1
    $params setCutLayer $cut
    $params setTopLayer $top_metal2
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

# Fill a box with arrays of at most five by five cuts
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

# Strap edges, widened on the side of a farther neighbour
set strap [expr {round(20.0 * $dbu)}]
set extra [expr {round(9.0 * $dbu)}]
set clear [expr {round(50.0 * $dbu)}]
set centres [lsort -integer [concat [dict get $columns VDD] [dict get $columns VSS]]]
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

# Buses, straps, bridges and vias
set bus [expr {round($::env(SOUTH_BUS_WIDTH) * $dbu)}]
set gap [expr {round(4.0 * $dbu)}]
set vss_bus [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $bus}]]
set vdd_bus [list [$core xMin] [expr {[lindex $vss_bus 3] + $gap}] [$core xMax] [expr {[lindex $vss_bus 3] + $gap + $bus}]]
set buses [dict create VDD $vdd_bus VSS $vss_bus]
set rows 4
set array [topvia2 3 $rows]
set via_height [expr {$rows * 900 + ($rows - 1) * 1060 + 1000}]
set via_pitch [expr {$via_height + 1060}]
set bridge_half [expr {round(10.0 * $dbu)}]
set reach [expr {round(16.0 * $dbu)}]
set bottom [expr {[lindex $vdd_bus 3] + $gap}]
set top [$core yMax]
set bridges {}
foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    set swire [odb::dbSWire_create $db_net ROUTED]
    lassign [dict get $buses $net] bx0 by0 bx1 by1
    odb::dbSBox_create $swire $top_metal2 $bx0 $by0 $bx1 $by1 STRIPE
    set cuts 0
    foreach center [dict get $columns $net] {
        set x0 [expr {$center - round(3.0 * $dbu)}]
        set x1 [expr {$center + round(3.0 * $dbu)}]
        set spans [metal1_cover $net $x0 $x1]
        lassign [strap_edges $center] left right
        odb::dbSBox_create $swire $top_metal2 $left $bottom $right $top STRIPE

        # A bridge under the lanes' column stops short of the lanes, whose
        # abstract blocks TopMetal1 over their whole outline
        set bridge_x0 [expr {$center - $bridge_half}]
        set bridge_x1 [expr {$center + $bridge_half}]
        set bridge_top [expr {$bottom + $reach}]
        if {$bridge_x1 > [$lane_box xMin] && $bridge_x0 < [$lane_box xMax]} {
            set bridge_top [expr {min($bridge_top, $lane_bottom - round(2.0 * $dbu))}]
        }
        odb::dbSBox_create $swire $metal1 $bridge_x0 $by0 $bridge_x1 $bridge_top STRIPE
        lappend bridges [list $net $bridge_x0 $by0 $bridge_x1 $bridge_top]
        incr cuts [fill_topvia2 $swire $bridge_x0 $by0 $bridge_x1 $by1]
        incr cuts [fill_topvia2 $swire $bridge_x0 $bottom $bridge_x1 $bridge_top]

        foreach span $spans {
            lassign $span y0 y1
            set y0 [expr {max($y0, $bridge_top + 1060)}]
            for {set y [expr {$y0 + $via_height / 2}]} {$y + $via_height / 2 <= $y1} {incr y $via_pitch} {
                odb::dbSBox_create $swire $array $center $y STRIPE
                incr cuts [expr {3 * $rows}]
            }
        }
    }
    puts "grid: $net has [llength [dict get $columns $net]] TopMetal2 straps redrawn and $cuts TopVia2 cuts"

    set bpin [odb::dbBPin_create [lindex [$db_net getBTerms] 0]]
    odb::dbBox_create $bpin $top_metal2 $bx0 $by0 $bx1 $by1
    $bpin setPlacementStatus FIRM
}

# Each bridge must keep TopMetal1's spacing (TM1.b, 1.64 um) from the other
# net's TopMetal1, the lanes' supply pins included. Stop on the first that
# does not.
set tm1_space [expr {round(1.64 * $dbu)}]
set others [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $metal1} {
                dict lappend others $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach rect [dict get $lane_pins $net] {
        dict lappend others $net $rect
    }
}
set near 0
foreach bridge $bridges {
    lassign $bridge net x0 y0 x1 y1
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    foreach rect [dict get $others $other] {
        lassign $rect rx0 ry0 rx1 ry1
        if {$rx0 < $x1 + $tm1_space && $rx1 > $x0 - $tm1_space && $ry0 < $y1 + $tm1_space && $ry1 > $y0 - $tm1_space} {
            puts [format "grid: %s bridge at %.2f um lies within TM1.b of %s TopMetal1 at (%.2f %.2f %.2f %.2f) um" \
                $net [expr {double($x0 + $x1) / 2 / $dbu}] $other [expr {double($rx0) / $dbu}] [expr {double($ry0) / $dbu}] \
                [expr {double($rx1) / $dbu}] [expr {double($ry1) / $dbu}]]
            incr near
        }
    }
}
puts "grid: [llength $bridges] TopMetal1 bridges, $near within TM1.b of the other net"
if {$near > 0} {
    error "grid: a bridge lies too near the other net's TopMetal1"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(GRID_OUTPUT)
puts "wrote $::env(GRID_OUTPUT)"
if {[info exists ::env(GRID_DEF)]} {
    write_def $::env(GRID_DEF)
    puts "wrote $::env(GRID_DEF)"
}

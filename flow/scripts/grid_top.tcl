# Bethel-DFE top grid columns for hot spots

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

# Place each missing column half a pitch into a region, clear of both nets.
# The grid stage leaves out a column that falls in a channel, since no
# TopMetal1 lies beneath it, and in run S8 the missing VDD column at 2020 um
# gave the top's worst VDD drop. On a routed database the copy crosses the
# signal wires, so it serves the IR study only.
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

write_db $::env(GRID_OUTPUT)
puts "wrote $::env(GRID_OUTPUT)"

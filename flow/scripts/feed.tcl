# Bethel-DFE supply feeds on a routed database
#
# A feed joins a Metal1 rail to TopMetal1 above it by a stack of two-cut
# vias, placed only where Metal2 to Metal5 keep their spacing from every
# signal wire, so that no cell or signal wire is moved.

namespace eval ::feed {
    # Half sizes of a stack's pads in nm. Metal3 is 0.70 x 0.21 um to meet
    # the minimum area, and Metal5 takes the TopVia1 enclosure.
    variable pads [dict create Metal2 {305 145} Metal3 {350 105} Metal4 {305 145} Metal5 {350 310}]
    variable clearance 250
    variable half_width 350
    variable step 50
    variable spacing 1500
}

# One via array of a single row of cuts
proc ::feed::via {name bottom cut top columns cut_size spacing bottom_enclosure top_enclosure} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set via [$block findVia $name]
    if {$via ne "NULL" && $via ne ""} {
        return $via
    }
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer $bottom]
    $params setCutLayer [$tech findLayer $cut]
    $params setTopLayer [$tech findLayer $top]
    $params setXCutSize $cut_size
    $params setYCutSize $cut_size
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    $params setXBottomEnclosure [lindex $bottom_enclosure 0]
    $params setYBottomEnclosure [lindex $bottom_enclosure 1]
    $params setXTopEnclosure [lindex $top_enclosure 0]
    $params setYTopEnclosure [lindex $top_enclosure 1]
    $params setNumCutRows 1
    $params setNumCutCols $columns
    $via setViaParams $params
    return $via
}

# The stack from Metal1 to TopMetal1
proc ::feed::stack {} {
    return [list \
        [::feed::via feed_via1 Metal1 Via1 Metal2 2 190 220 {50 50} {5 50}] \
        [::feed::via feed_via2 Metal2 Via2 Metal3 2 190 220 {5 50} {50 10}] \
        [::feed::via feed_via3 Metal3 Via3 Metal4 2 190 220 {50 10} {5 50}] \
        [::feed::via feed_via4 Metal4 Via4 Metal5 2 190 220 {5 50} {50 215}] \
        [::feed::via feed_topvia1 Metal5 TopVia1 TopMetal1 1 420 420 {140 100} {610 610}]]
}

# Signal shapes by layer between x0 and x1; a via counts on both its layers
proc ::feed::signal_shapes {x0 x1} {
    set shapes [dict create Metal2 {} Metal3 {} Metal4 {} Metal5 {}]
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL" || $wire eq ""} {
            continue
        }
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape xMax] < $x0 || [$shape xMin] > $x1} {
                    continue
                }
                set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL" || $via eq ""} {
                        set via [$shape getVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                foreach layer $layers {
                    if {[dict exists $shapes $layer]} {
                        dict lappend shapes $layer $rect
                    }
                }
            }
        }
    }
    return $shapes
}

# Add a supply net's shapes between x0 and x1 to shapes by layer
proc ::feed::add_special_shapes {shapes net x0 x1} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] < $x0 || [$box xMin] > $x1} {
                continue
            }
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$box getTechVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            foreach layer $layers {
                if {[dict exists $shapes $layer]} {
                    dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $shapes
}

# True if a stack at (x, y) keeps its clearance from every shape in near
proc ::feed::fits {x y near} {
    variable pads
    variable clearance
    dict for {layer half} $pads {
        lassign $half half_x half_y
        set x0 [expr {$x - $half_x - $clearance}]
        set x1 [expr {$x + $half_x + $clearance}]
        set y0 [expr {$y - $half_y - $clearance}]
        set y1 [expr {$y + $half_y + $clearance}]
        foreach rect [dict get $near $layer] {
            lassign $rect rx0 ry0 rx1 ry1
            if {$rx0 < $x1 && $rx1 > $x0 && $ry0 < $y1 && $ry1 > $y0} {
                return 0
            }
        }
    }
    return 1
}

# Stack centres on the rail at y between low and high, west first, at most
# count of them and apart by spacing (nm) or by the default
proc ::feed::places {shapes y low high count {apart ""}} {
    variable step
    if {$apart eq ""} {
        set apart $::feed::spacing
    }
    set near [dict create]
    dict for {layer rects} $shapes {
        set kept {}
        foreach rect $rects {
            if {[lindex $rect 1] < $y + 1500 && [lindex $rect 3] > $y - 1500} {
                lappend kept $rect
            }
        }
        dict set near $layer $kept
    }
    set placed {}
    for {set x $low} {$x <= $high && [llength $placed] < $count} {incr x $step} {
        if {$placed ne "" && $x - [lindex $placed end] < $apart} {
            continue
        }
        if {[::feed::fits $x $y $near]} {
            lappend placed $x
        }
    }
    return $placed
}

# Draw a stack at each place on the rail at y, up to TopMetal1 or, with
# levels 4, up to Metal5
proc ::feed::draw {swire places y {levels 5}} {
    set vias [lrange [::feed::stack] 0 [expr {$levels - 1}]]
    foreach x $places {
        foreach via $vias {
            odb::dbSBox_create $swire $via $x $y STRIPE
        }
    }
}

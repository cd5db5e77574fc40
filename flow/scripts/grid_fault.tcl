# Bethel-DFE bad inputs for the top's TopMetal grid redraw
#
# Copies a routed top with one fault. GRID_FAULT_CASE bridge draws a VDD
# TopMetal1 box 1 um east of the edge of the first VSS strap's future
# bridge, and column draws a VSS TopMetal1 box where the fed channel column
# will lie, both inside TopMetal1's 1.64 um spacing. grid_top.tcl must stop
# on each copy (make bethel_dfe-grid-fault).
read_db $::env(GRID_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set core [$block getCoreArea]

if {$::env(GRID_FAULT_CASE) eq "column"} {
    # First planned VDD column without a TopMetal2 strap
    set centres {}
    foreach swire [[$block findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_metal2 && [$box getDY] > [$box getDX]} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set centres [lsort -unique -integer $centres]
    set pitch [expr {round($::env(STRAP_PITCH) * $dbu)}]
    set missing ""
    for {set planned [lindex $centres 0]} {$planned <= [lindex $centres end]} {incr planned $pitch} {
        if {[lsearch -integer -sorted $centres $planned] < 0} {
            set missing $planned
            break
        }
    }
    if {$missing eq ""} {
        error "grid fault: no planned VDD column is missing"
    }

    # A 2 um VSS box 5 um east of the column's centre, halfway up the core
    set x0 [expr {$missing + round(5.0 * $dbu)}]
    set y0 [expr {([$core yMin] + [$core yMax]) / 2}]
    set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    odb::dbSBox_create $swire $top_metal1 $x0 $y0 [expr {$x0 + round(2.0 * $dbu)}] \
        [expr {$y0 + round(10.0 * $dbu)}] STRIPE
    puts [format "grid fault: VSS TopMetal1 box at %.2f um, on the VDD column at %.2f um that the channel leaves out" \
        [expr {double($x0) / $dbu}] [expr {double($missing) / $dbu}]]
} else {
    # Centre of the westmost north-south VSS TopMetal2 strap
    set centre ""
    foreach swire [[$block findNet VSS] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_metal2 && [$box getDY] > [$box getDX]} {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                if {$centre eq "" || $x < $centre} {
                    set centre $x
                }
            }
        }
    }
    if {$centre eq ""} {
        error "grid fault: no VSS strap found"
    }

    # The bridge will span 10 um either side of the centre from the core's
    # south edge; put a 2 um wide VDD box 1 um beyond its east edge
    set x0 [expr {$centre + round(11.0 * $dbu)}]
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $swire $top_metal1 $x0 [$core yMin] [expr {$x0 + round(2.0 * $dbu)}] \
        [expr {[$core yMin] + round(10.0 * $dbu)}] STRIPE
    puts [format "grid fault: VDD TopMetal1 box at %.2f um, 1 um from the bridge of the VSS strap at %.2f um" \
        [expr {double($x0) / $dbu}] [expr {double($centre) / $dbu}]]
}
write_db $::env(GRID_OUTPUT)

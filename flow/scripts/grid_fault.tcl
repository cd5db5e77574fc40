# Bethel-DFE bad input for the top's TopMetal grid redraw
#
# Copies a routed top and draws a VDD TopMetal1 box 1 um east of the edge
# of the first VSS strap's future bridge, inside TopMetal1's 1.64 um
# spacing. grid_top.tcl must stop on this copy (make bethel_dfe-grid-fault).
read_db $::env(GRID_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]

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
set core [$block getCoreArea]
set x0 [expr {$centre + round(11.0 * $dbu)}]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $top_metal1 $x0 [$core yMin] [expr {$x0 + round(2.0 * $dbu)}] \
    [expr {[$core yMin] + round(10.0 * $dbu)}] STRIPE
puts [format "grid fault: VDD TopMetal1 box at %.2f um, 1 um from the bridge of the VSS strap at %.2f um" \
    [expr {double($x0) / $dbu}] [expr {double($centre) / $dbu}]]
write_db $::env(GRID_OUTPUT)

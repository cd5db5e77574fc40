# Bethel-DFE lane power grid
source $::env(FLOW_DIR)/scripts/load.tcl
read_checkpoint $results/2_floorplan.odb

# Connect cell and SRAM supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Metal1 rails and TopMetal1 straps over the whole lane height, which are the lane's supply pins
set width $::env(LANE_STRAP_WIDTH)
set pitch $::env(STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set offset $::env(STRAP_OFFSET)
add_pdn_stripe -grid core -layer TopMetal1 -nets VDD -width $width -pitch $pitch -offset $offset -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -nets VSS -width $width -pitch $pitch \
    -offset [expr {$offset + $::env(STRAP_PAIR)}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across the SRAMs' Metal4 supply pins, tied to the TopMetal1 straps
define_pdn_grid -name sram -macro -cells $::env(SRAM) -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 6.0 -spacing 13.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Rails, straps and vias of one net's grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc grid_shapes {net} {
    global block
    set shapes [dict create Metal1 {} TopMetal1 {} via {}]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                dict lappend shapes via $box
            } elseif {[dict exists $shapes [[$box getTechLayer] getName]]} {
                dict lappend shapes [[$box getTechLayer] getName] $box
            }
        }
    }
    return $shapes
}

# Centre of the net's rail nearest to y that runs under a strap
proc rail_under {shapes strap y} {
    set found ""
    foreach rail [dict get $shapes Metal1] {
        set centre [expr {([$rail yMin] + [$rail yMax]) / 2}]
        if {[$rail xMin] <= [$strap xMin] && [$rail xMax] >= [$strap xMax]
            && ($found eq "" || abs($centre - $y) < abs($found - $y))} {
            set found $centre
        }
    }
    return $found
}

# Copy the via stack that joins a strap to a rail at (x, y) to (to_x, to_y),
# leaving out the vias from top_layer up
proc copy_stack {wire vias x y to_x to_y top_layer} {
    set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
    set count 0
    foreach box $vias {
        lassign [$box getViaXY] via_x via_y
        set via [$box getBlockVia]
        if {$via_x != $x || $via_y != $y || $via eq "NULL" || [[$via getBottomLayer] getRoutingLevel] >= $top_level} {
            continue
        }
        odb::dbSBox_create $wire $via $to_x $to_y STRIPE
        incr count
    }
    if {$count == 0} {
        error [format "grid: no via stack at %.2f %.2f um to copy" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    }
}

# Wire of each net for the local straps
set wires [dict create]
foreach net {VDD VSS} {
    dict set wires $net [odb::dbSWire_create [$block findNet $net] ROUTED]
}

# Join the rails that the SRAM halo cuts to the strap of their net inside
# the halo. The rows stop at the halo while the strap runs on through it,
# so in run L7 these rails were fed from one end only, up to 91 um away,
# and gave the lane's worst VDD drop beside the even SRAM.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set clearance [expr {round(2.0 * $dbu)}]
foreach blockage [$block getBlockages] {
    set keep_out [$blockage getBBox]
    foreach net {VDD VSS} {
        set shapes [grid_shapes $net]
        set wire [dict get $wires $net]
        set joined 0
        foreach rail [dict get $shapes Metal1] {
            set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
            if {$y < [$keep_out yMin] || $y > [$keep_out yMax]} {
                continue
            }
            if {abs([$rail xMax] - [$keep_out xMin]) <= $clearance} {
                set edge [$rail xMax]
                set reach [expr {$edge + $halo - $clearance}]
            } elseif {abs([$rail xMin] - [$keep_out xMax]) <= $clearance} {
                set edge [$rail xMin]
                set reach [expr {$edge - $halo + $clearance}]
            } else {
                continue
            }
            foreach strap [dict get $shapes TopMetal1] {
                if {[$strap xMin] < min($edge, $reach) || [$strap xMax] > max($edge, $reach)} {
                    continue
                }
                set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
                odb::dbSBox_create $wire [$rail getTechLayer] [expr {min($edge, [$strap xMin])}] [$rail yMin] \
                    [expr {max($edge, [$strap xMax])}] [$rail yMax] FOLLOWPIN
                copy_stack $wire [dict get $shapes via] $x [rail_under $shapes $strap $y] $x $y TopMetal2
                incr joined
            }
        }
        puts "grid: $net, $joined rails cut by the SRAM halo joined to the strap inside it"
    }
}

# Lay a Metal5 strap over each rail of the row below the SRAM halo, from
# the last strap of its net before the SRAMs to the first after them, and
# tie it down to the rail every quarter strap pitch. That row holds the
# SRAMs' own clock buffers and the large tree buffers that drive them, and
# in run L7 its VSS rail gave the lane's worst VSS drop halfway between two
# straps.
set strap_pitch [expr {round($::env(STRAP_PITCH) * $dbu)}]
set half_width [expr {round(1.0 * $dbu)}]
set metal5 [[ord::get_db_tech] findLayer Metal5]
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
    foreach net {VDD VSS} {
        set shapes [grid_shapes $net]
        set wire [dict get $wires $net]
        set centres [lsort -integer -unique [lmap strap [dict get $shapes TopMetal1] {expr {([$strap xMin] + [$strap xMax]) / 2}}]]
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
        set strap_half [expr {[[lindex [dict get $shapes TopMetal1] 0] getDX] / 2}]
        foreach y [list [$row_box yMin] [$row_box yMax]] {
            if {[lsearch -exact [lmap rail [dict get $shapes Metal1] {expr {([$rail yMin] + [$rail yMax]) / 2}}] $y] < 0} {
                continue
            }
            odb::dbSBox_create $wire $metal5 [expr {$west - $strap_half}] [expr {$y - $half_width}] \
                [expr {$east + $strap_half}] [expr {$y + $half_width}] STRIPE
            set ties 0
            foreach x $centres {
                if {$x < $west || $x >= $east} {
                    continue
                }
                for {set step 1} {$step < 4} {incr step} {
                    set tie_x [expr {$x + $step * $strap_pitch / 4}]
                    if {$tie_x < $east} {
                        copy_stack $wire [dict get $shapes via] $x $y $tie_x $y Metal5
                        incr ties
                    }
                }
            }
            puts [format "grid: %s, Metal5 strap over the rail at %.2f um from %.2f to %.2f um, %d ties" \
                $net [expr {double($y) / $dbu}] [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] $ties]
        }
    }
}

# Drop a wire that gained no shape, which would be an empty DEF statement
dict for {net wire} $wires {
    if {[llength [$wire getWires]] == 0} {
        odb::dbSWire_destroy $wire
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_checkpoint 3_pdn

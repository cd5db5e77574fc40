# Bethel-DFE procedures for an ECO round on a routed top database
#
# The same steps stand written out in final_top.tcl, which predates this
# file; its stage keeps its own copy so that its routed result stays the
# one that its stamp names.

namespace eval ::eco {}

# Read a nominal SPEF with each corner's capacitance scale. Sign-off writes
# the scale into the C_UNIT line of its own extraction, so each corner gets a
# copy of the file with that line changed.
proc ::eco::read_scaled_spef {name} {
    global results
    foreach corner $::env(CORNERS) {
        set scale [dict get $::rc_top::scale $corner]
        set nominal [open $results/$name.spef]
        set scaled [open $results/${name}_$corner.spef w]
        while {[gets $nominal line] >= 0 && ![regexp {^\*C_UNIT (\S+) (\S+)} $line -> value unit]} {
            puts $scaled $line
        }
        if {[eof $nominal]} {
            error "eco: no C_UNIT line in $results/$name.spef"
        }
        puts $scaled "*C_UNIT [expr {$value * $scale}] $unit"
        fcopy $nominal $scaled
        close $nominal
        close $scaled
        read_spef -corner $corner $results/${name}_$corner.spef
    }
}

# Each instance's place and master
proc ::eco::snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $cells
}

# Each net's pins
proc ::eco::net_pins {net} {
    lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
}
proc ::eco::net_pins_all {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set pins [$net getName] [::eco::net_pins $net]
    }
    return $pins
}

# Leave the router the same share of each layer as at global routing
proc ::eco::layer_adjustments {} {
    set_global_routing_layer_adjustment Metal2 0.45
    set_global_routing_layer_adjustment Metal3 0.3
    set_global_routing_layer_adjustment Metal4 0.1
    set_global_routing_layer_adjustment Metal5 0.1
}

# Legalize only the new and resized cells: every cell that kept its master
# and place is locked around the detailed placement, so that no neighbour
# moves under the wires that stay
proc ::eco::legalize {cells_before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
            continue
        }
        if {[dict get $cells_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "eco: [llength $locked] unchanged cells locked for legalization"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Destroy the wires of every net whose pins changed, moved or were resized,
# and of every net with a non-default rule (the long clock branches), so
# that the detailed router routes them afresh; returns their names. In run
# E5 the router's repair passes took up part of the untouched branch
# clknet_6_17_0_clk_regs, wide under its rule, and wrote it back open, with
# zero-length segments and no report; the final stage, which routes the
# same branches from nothing, left them closed (sign-off run S4).
proc ::eco::destroy_touched {cells_before pins_before} {
    set cells_after [::eco::snapshot]
    set touched [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set name [$net getName]
        set changed [expr {[$net getNonDefaultRule] ne "NULL" || ![dict exists $pins_before $name] \
            || [dict get $pins_before $name] ne [::eco::net_pins $net]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                set cell [[$iterm getInst] getName]
                if {![dict exists $cells_before $cell] || [dict get $cells_before $cell] ne [dict get $cells_after $cell]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} {
            dict set touched $name 1
            if {[$net getNonDefaultRule] ne "NULL"} {
                # Reconnecting the driver marks the net for the incremental
                # global route, as the final stage does
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm disconnect
                        $iterm connect $net
                    }
                }
                puts "eco: [$net getName] has a non-default rule, routed again"
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    puts "eco: [dict size $touched] nets to route again"
    set added 0
    set resized 0
    dict for {name cell} $cells_after {
        if {![dict exists $cells_before $name]} {
            incr added
        } elseif {[lindex $cell 1] ne [lindex [dict get $cells_before $name] 1]} {
            incr resized
        }
    }
    puts "eco: $added cells added, $resized resized"
    return [dict keys $touched]
}

# Route the changed nets, repair antennas, fill, and write the database,
# DEF and netlist under NAME; then extract and report both corners
proc ::eco::route_and_write {name} {
    global results reports
    set start [clock seconds]
    detailed_route -output_drc $reports/${name}_drc.txt -verbose 1
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        repair_antennas sg13g2_antennanp -iterations 5
        detailed_route -output_drc $reports/${name}_drc.txt -verbose 1
    }
    check_antennas -report_file $reports/${name}_antenna.txt
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    puts "eco: route took [expr {[clock seconds] - $start}] s"

    # Write before extraction, which drops the router's patches
    write_db $results/$name.odb
    write_def $results/$name.def
    write_verilog -remove_cells $::env(FILL_CELLS) $results/$name.v
    puts "eco: wrote $results/$name.odb, $name.def and $name.v"

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $results/$name.spef
    ::eco::read_scaled_spef $name
    write_timing_summary $name
    report_clock_skew -setup -digits 3 > $reports/${name}_skew.txt
    report_clock_skew -hold -digits 3 >> $reports/${name}_skew.txt
}

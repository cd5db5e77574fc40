# Bethel-DFE top ECO, first round
#
# Writes its database, netlist and parasitics as 6_eco1; a second round
# (eco_round_top.tcl) repairs what the extraction of this one shows and
# writes the final views.
source $::env(FLOW_DIR)/scripts/load.tcl
read_routed_checkpoint $results/7_route.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers

# Read a nominal SPEF with each corner's capacitance scale. Sign-off writes
# the scale into the C_UNIT line of its own extraction, so each corner gets a
# copy of the file with that line changed.
proc read_scaled_spef {name} {
    global results
    foreach corner $::env(CORNERS) {
        set scale [dict get $::rc_top::scale $corner]
        set nominal [open $results/$name.spef]
        set scaled [open $results/${name}_$corner.spef w]
        while {[gets $nominal line] >= 0 && ![regexp {^\*C_UNIT (\S+) (\S+)} $line -> value unit]} {
            puts $scaled $line
        }
        if {[eof $nominal]} {
            error "final: no C_UNIT line in $results/$name.spef"
        }
        puts $scaled "*C_UNIT [expr {$value * $scale}] $unit"
        fcopy $nominal $scaled
        close $nominal
        close $scaled
        read_spef -corner $corner $results/${name}_$corner.spef
    }
}

# Report both corners on the routed wires, extracted in a session of their
# own. Extraction in this session would leave the router's patches as
# diagonal wires, which the ECO's detailed route refuses (DRT-1010).
read_scaled_spef 7_route
write_timing_summary 7_route

# Note each instance's place and master, and each net's pins
proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $cells
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
}
set cells_before [snapshot]
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Leave the router the same share of each layer as at global routing
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Repair setup and hold on the extracted wires. The setup repair inserts and
# removes no buffers. On a routed design repair_timing takes its buffer trees
# from the global routes stored in the database, which no longer reach every
# pin after detailed routing (RSZ-0074), and global_route skips every net
# that has wires, so it cannot renew them.
set start [clock seconds]
remove_fillers
global_route -start_incremental

# The clock branches to the west strip cross the lane column as single wires
# of about 2,000 um on Metal3. In run R2 two of the same length carried
# 517 fF and 267 fF, the difference being their neighbours, and the heavier
# one made the ingress window register's hold miss and its port skew. Every
# clock net whose pins lie more than 1,000 um apart is routed again with
# double width and spacing. Reconnecting its driver marks it for the
# incremental global route.
create_ndr -name clock_long -width {Metal2:Metal5 0.4} -spacing {Metal2:Metal5 0.42}
set clock_rule [$block findNonDefaultRule clock_long]
set dbu [$block getDbUnitsPerMicron]
set long_clocks [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set xs {}
    set ys {}
    set driver ""
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [llength $xs] == 0} {
        continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > 1000.0} {
        $net setNonDefaultRule $clock_rule
        $driver disconnect
        $driver connect $net
        dict set long_clocks [$net getName] 1
        puts [format "final: clock net %s spans %.0f um, double width and spacing" [$net getName] $span]
    }
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
puts "final: timing repair took [expr {[clock seconds] - $start}] s"

# Legalize only the new and resized cells: every cell that kept its master
# and place is locked around the detailed placement, so that no neighbour
# moves under the wires that stay
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
        continue
    }
    if {[dict get $cells_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "final: [llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Destroy the wires of every net whose pins changed, moved or were resized,
# so that the detailed router routes them afresh
set cells_after [snapshot]
set touched [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    set changed [expr {[dict exists $long_clocks $name] || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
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
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "final: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

# Count added and resized cells
set added 0
set resized 0
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[lindex $cell 1] ne [lindex [dict get $cells_before $name] 1]} {
        incr resized
    }
}
puts "final: $added cells added, $resized resized"

# Route the changed nets, repair antennas and fill
set start [clock seconds]
detailed_route -output_drc $reports/7_eco_drc.txt -verbose 1
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 5
    detailed_route -output_drc $reports/7_eco_drc.txt -verbose 1
}
check_antennas -report_file $reports/7_eco_antenna.txt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "final: ECO route took [expr {[clock seconds] - $start}] s"

# Write the database, DEF and netlist before extraction, which drops the
# router's patches
write_db $results/6_eco1.odb
write_def $results/6_eco1.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/6_eco1.v
puts "final: wrote $results/6_eco1.odb, 6_eco1.def and 6_eco1.v"

# Extract and report both corners
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_eco1.spef
read_scaled_spef 6_eco1
write_timing_summary 6_eco1
report_clock_skew -setup -digits 3 > $reports/6_eco1_skew.txt
report_clock_skew -hold -digits 3 >> $reports/6_eco1_skew.txt

# Bethel-DFE status word ECO
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/eco.tcl
read_corner_views
read_db $::env(ECO_INPUT)

# Read the start's wires at each corner's scale, before any name changes
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file rootname $::env(ECO_INPUT)]_$corner.spef
}
set_dont_use $::env(DONT_USE_CELLS)
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers

set block [ord::get_db_block]
set db [ord::get_db]
set prefix u_jtag.u_tap.u_link

# Name an object of the TAP link as the database stores it, with the
# brackets of the RTL's names escaped
proc db_name {name} {
    return [string map {[ \\[ ] \\]} "$::prefix.$name"]
}

# Find an instance of the TAP link by its name in the netlist
proc link_inst {name} {
    set wanted "$::prefix.$name"
    foreach inst [$::block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $wanted} {
            return $inst
        }
    }
    error "eco: no instance $wanted"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

# Add a cell of the link beside an anchor instance, with its supply pins
proc add_cell {master_name name anchor} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master [db_name $name]]
    [$inst findITerm VDD] connect [$::block findNet VDD]
    [$inst findITerm VSS] connect [$::block findNet VSS]
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create $::block [db_name $name]]
    if {$net eq "NULL"} {
        error "eco: net $::prefix.$name exists already"
    }
    return $net
}

# Give each bit's synchronizer the names that synthesis of the repaired link
# gives it, so that the constraints and the equivalence check find it: bits 0
# to 10 are the status bits, bit 11 the answer toggle, whose third stage
# becomes that bit's last-word register
set renames {}
foreach {bit name} {0 u_busy_sync 1 u_done_sync 2 u_pass_sync} {
    lappend renames $name.stage_q\[0\] g_word_sync\[$bit\].u_word_sync.stage_q\[0\]
    lappend renames $name.q\$_DFF_PN0_ g_word_sync\[$bit\].u_word_sync.q\$_DFF_PN0_
}
for {set index 0} {$index < 8} {incr index} {
    set bit [expr {3 + $index}]
    lappend renames g_fail_sync\[$index\].u_fail_sync.stage_q\[0\] g_word_sync\[$bit\].u_word_sync.stage_q\[0\]
    lappend renames g_fail_sync\[$index\].u_fail_sync.q\$_DFF_PN0_ g_word_sync\[$bit\].u_word_sync.q\$_DFF_PN0_
}
lappend renames u_answer_sync.stage_q\[0\] g_word_sync\[11\].u_word_sync.stage_q\[0\]
lappend renames u_answer_sync.stage_q\[1\] g_word_sync\[11\].u_word_sync.q\$_DFF_PN0_
lappend renames u_answer_sync.q\$_DFF_PN0_ word_last_q\[11\]
foreach {old new} $renames {
    set inst [link_inst $old]
    if {![$inst rename [db_name $new]]} {
        error "eco: $prefix.$new exists already"
    }
}
puts "eco: [expr {[llength $renames] / 2}] synchronizer flops renamed"

# Time the link on the constraints of the repaired RTL, with the port
# budgets counted from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Name each bit's held register as synthesis names it
set held_names [dict create 0 word_held_q\[0\] 1 status\[1\] 2 status\[2\] 11 answer_held]
for {set bit 3} {$bit <= 10} {incr bit} {
    dict set held_names $bit status\[[expr {$bit + 1}]\]
}

set cells_before [::eco::snapshot]
set pins_before [::eco::net_pins_all]
remove_fillers
::eco::layer_adjustments
global_route -start_incremental

# Move each synchronizer's loads to a held register, and give the
# synchronizer output a net of its own
set added {}
set equal_inputs {}
set held_loads {}
for {set bit 0} {$bit < 12} {incr bit} {
    set second [link_inst g_word_sync\[$bit\].u_word_sync.q\$_DFF_PN0_]
    set clock [pin_net $second CLK]
    set reset [pin_net $second RESET_B]
    set held [add_cell sg13g2_dfrbpq_1 [dict get $held_names $bit] $second]
    [$held findITerm CLK] connect $clock
    [$held findITerm RESET_B] connect $reset
    if {$bit == 11} {
        set synchronized [pin_net $second Q]
        set last [link_inst word_last_q\[11\]]
        set loads [pin_net $last Q]
        [$last findITerm Q] disconnect
        set last_net [add_net word_last\[11\]]
        [$last findITerm Q] connect $last_net
    } else {
        set loads [pin_net $second Q]
        [$second findITerm Q] disconnect
        set synchronized [add_net word_sync\[$bit\]]
        [$second findITerm Q] connect $synchronized
        set last [add_cell sg13g2_dfrbpq_1 word_last_q\[$bit\] $second]
        [$last findITerm CLK] connect $clock
        [$last findITerm RESET_B] connect $reset
        [$last findITerm D] connect $synchronized
        set last_net [add_net word_last\[$bit\]]
        [$last findITerm Q] connect $last_net
    }
    [$held findITerm Q] connect $loads
    if {$bit == 11} {
        set answer_net $loads
    }

    # Compare the bit with the last word
    set same [add_cell sg13g2_xnor2_1 word_same_gate\[$bit\] $second]
    [$same findITerm A] connect $synchronized
    [$same findITerm B] connect $last_net
    set same_net [add_net word_same\[$bit\]]
    [$same findITerm Y] connect $same_net
    lappend equal_inputs $same_net

    # Load the held register when the whole word agrees
    set select [add_cell sg13g2_mux2_1 word_next_gate\[$bit\] $second]
    [$select findITerm A0] connect $loads
    [$select findITerm A1] connect $synchronized
    set next_net [add_net word_next\[$bit\]]
    [$select findITerm X] connect $next_net
    [$held findITerm D] connect $next_net
    lappend held_loads $select
    puts "eco: bit $bit held in [$held getName], [llength [$loads getITerms]] pins on its net"
}

# Reduce the twelve comparisons to the load enable
set anchor [link_inst g_word_sync\[11\].u_word_sync.q\$_DFF_PN0_]
set group_nets {}
for {set group 0} {$group < 3} {incr group} {
    set gate [add_cell sg13g2_and4_1 word_group_gate\[$group\] $anchor]
    foreach pin {A B C D} same_net [lrange $equal_inputs [expr {4 * $group}] [expr {4 * $group + 3}]] {
        [$gate findITerm $pin] connect $same_net
    }
    set group_net [add_net word_equal_group\[$group\]]
    [$gate findITerm X] connect $group_net
    lappend group_nets $group_net
}
# Drive the twelve multiplexers from two gates, within the kit's fanout of 8
for {set half 0} {$half < 2} {incr half} {
    set gate [add_cell sg13g2_and3_2 word_equal_gate\[$half\] $anchor]
    foreach pin {A B C} group_net $group_nets {
        [$gate findITerm $pin] connect $group_net
    }
    set equal_net [add_net word_equal\[$half\]]
    [$gate findITerm X] connect $equal_net
    foreach select [lrange $held_loads [expr {6 * $half}] [expr {6 * $half + 5}]] {
        [$select findITerm S] connect $equal_net
    }
}
puts "eco: [llength $added] cells added to $prefix"

# Split each buffer whose net the new registers took past the kit's fanout
# of 8 (the tck leaves and the TAP's reset buffers) into copies that share
# the loads by position, as the top's clock-tree stage does. Each copy is one
# more load on its parent's input net, so the split repeats up the tree until
# a pass finds no changed net over the limit.
set split 0
set pass 0
set again 1
while {$again} {
    incr pass
    set again 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] eq [::eco::net_pins $net]} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list $x $y $iterm]
            }
        }
        if {[llength $loads] <= 8 || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        set loads [lsort -integer -index 0 $loads]
        set groups [expr {([llength $loads] + 7) / 8}]
        for {set group 1} {$group < $groups} {incr group} {
            set index $group
            while {[$block findInst [$driver getName]_split$index] ne "NULL"} {
                incr index
            }
            set copy_name [$driver getName]_split$index
            set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
            set copy_net [odb::dbNet_create $block ${copy_name}_net]
            $copy_net setSigType [$net getSigType]
            [$copy findITerm A] connect $input
            [$copy findITerm X] connect $copy_net
            [$copy findITerm VDD] connect [$block findNet VDD]
            [$copy findITerm VSS] connect [$block findNet VSS]
            set members [lrange $loads [expr {$group * 8}] [expr {$group * 8 + 7}]]
            set sum_x 0
            set sum_y 0
            foreach member $members {
                lassign $member x y iterm
                $iterm disconnect
                $iterm connect $copy_net
                incr sum_x $x
                incr sum_y $y
            }
            $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $copy setPlacementStatus PLACED
            lappend added $copy
            incr split
        }
        puts "eco: pass $pass: [$driver getName] drove [llength $loads] pins, split into $groups"
        set again 1
    }
}
puts "eco: $split buffer copies for fanout in $pass passes"

# Keep a start in flight until the edge that takes its answer
#
# The answer net now carries the held word's answer bit. The gates that tell
# whether a start is in flight (the in-flight gate and the start toggle's
# next state) move to the answer that the link has already seen, while the
# gates that detect a new answer, which read both, and the seen register's
# input keep the held answer.
set seen [link_inst answer_seen_q]
set seen_net [pin_net $seen Q]
set seen_cone {}
set frontier [list [pin_net $seen D]]
while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$inst getMaster] isSequential] || [lsearch -exact $seen_cone $inst] >= 0} {
            continue
        }
        lappend seen_cone $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend frontier [$input getNet]
            }
        }
    }
}
set moved {}
foreach iterm [$answer_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [lsearch -exact $added $inst] >= 0 || [lsearch -exact $seen_cone $inst] >= 0} {
        continue
    }
    set reads_seen 0
    set inputs 0
    foreach other [$inst getITerms] {
        if {[$other getNet] eq $seen_net} {
            set reads_seen 1
        }
        if {[$other isInputSignal]} {
            incr inputs
        }
    }
    if {$reads_seen} {
        continue
    }
    if {$inputs < 2} {
        error "eco: [$inst getName] ([[$inst getMaster] getName]) buffers the answer, so its loads cannot be told apart"
    }
    $iterm disconnect
    $iterm connect $seen_net
    lappend moved "[$inst getName]/[[$iterm getMTerm] getName]"
}
if {[llength $moved] == 0} {
    error "eco: no in-flight gate found on the answer net"
}
puts "eco: in-flight gates moved to the seen answer: [join $moved {, }]"

# Repair hold on release 1.3's lane views. Their fast corner carries 0.88
# times the lane's wire capacitance, which takes the lanes' scan outputs
# below the hold margin that release 1.2's views left them.
write_timing_summary 6_final_before
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
write_timing_summary 6_final_repaired

# Stop before routing if a cell on a new or changed net still drives more
# loads than the kit's fanout of 8
set overloaded {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [::eco::net_pins $net]} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 8 && $driver ne "" && [string match sg13g2_* [[$driver getMaster] getName]]} {
        lappend overloaded "[$driver getName] ($loads)"
    }
}
if {[llength $overloaded] > 0} {
    error "eco: cells over the fanout of 8 on changed nets: [join $overloaded {, }]"
}
puts "eco: no cell on a new or changed net drives more than 8 loads"

# Place the new cells beside their synchronizers, every other cell locked
::eco::legalize $cells_before
set dbu [$block getDbUnitsPerMicron]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco: %s %s at (%.2f %.2f) um" [[$inst getMaster] getName] [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}


# Route the changed nets
set touched [::eco::destroy_touched $cells_before $pins_before]
global_route -end_incremental -congestion_report_file $reports/6_status_congestion.rpt
::eco::route_and_write 6_final

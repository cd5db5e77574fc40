# Bethel-DFE lane abstract and timing view
source $::env(FLOW_DIR)/scripts/load.tcl
set corner $::env(CORNER)

# Read one corner only, so that the view gets that corner's delays alone
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
switch $corner {
    slow {
        read_liberty $::env(LIB_SLOW)
        read_liberty $::env(SRAM_LIB_SLOW)
    }
    typ {
        read_liberty $::env(LIB_TYP)
        read_liberty $::env(SRAM_LIB_TYP)
    }
    fast {
        read_liberty $::env(LIB_FAST)
        read_liberty $::env(SRAM_LIB_FAST)
    }
    default {
        error "abstract: unknown corner $corner"
    }
}
set stage $::env(VIEW_STAGE)
read_db $results/$stage.odb
source $::env(SET_RC)

# Clock and functional case only: port delays and drivers belong to the top,
# and a driving cell here would be counted into every arc of the view
create_clock -name clk -period $::env(CLOCK_PERIOD) [get_ports clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_bist_en]

# Time the routed lane on its extracted wires and its built tree, the placed
# lane on estimates with an ideal clock. The extraction is nominal, and
# sign-off takes the wire capacitance as 1.12 times nominal at the slow corner
# and 0.88 times at the fast corner, so the view reads a copy whose C_UNIT
# line carries its corner's scale.
if {$stage eq "6_final"} {
    set_propagated_clock [all_clocks]
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set nominal [open $results/6_final.spef]
    set scaled [open $results/6_final_$corner.spef w]
    while {[gets $nominal line] >= 0 && ![regexp {^\*C_UNIT (\S+) (\S+)} $line -> value unit]} {
        puts $scaled $line
    }
    if {[eof $nominal]} {
        error "abstract: no C_UNIT line in $results/6_final.spef"
    }
    puts $scaled "*C_UNIT [expr {$value * $scale}] $unit"
    fcopy $nominal $scaled
    close $nominal
    close $scaled
    read_spef $results/6_final_$corner.spef
    puts "abstract: wire capacitance at $scale times nominal for the $corner corner"
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name dfe_lane_$corner -cell_name dfe_lane $results/dfe_lane_$corner.lib
puts "wrote $results/dfe_lane_$corner.lib"

# Abstract of the lane
if {$corner ne "slow"} {
    exit
}
write_abstract_lef -bloat_occupied_layers $results/dfe_lane_bare.lef

# Read the gate and diffusion areas of every cell and macro pin
set gate_area [dict create]
set diff_area [dict create]
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    set file [open $lef]
    set master ""
    set pin ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
            set pin ""
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
            set table [expr {$kind eq "GATE" ? "gate_area" : "diff_area"}]
            set key $master/$pin
            if {![dict exists [set $table] $key] || [dict get [set $table] $key] < $value} {
                dict set $table $key $value
            }
        }
    }
    close $file
}

# Sum what each port reaches inside the lane. A pin of unknown area, or an
# input of the routed lane that reaches gates without the diode of the
# global route stage, would hide charge from the top's antenna check, so
# either stops the view. The placed lane has no diodes yet.
set block [ord::get_db_block]
set values [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {[dict exists $gate_area $key]} {
            set gate [expr {$gate + [dict get $gate_area $key]}]
        }
        if {[dict exists $diff_area $key]} {
            set diff [expr {$diff + [dict get $diff_area $key]}]
        }
        if {[$iterm getIoType] eq "INPUT" && ![dict exists $gate_area $key] && ![dict exists $diff_area $key]} {
            error "abstract: no antenna area for $key on port [$bterm getName]"
        }
    }
    if {$stage eq "6_final" && [$bterm getIoType] eq "INPUT" && $gate > 0 && $diff == 0} {
        error "abstract: input [$bterm getName] reaches gates inside the lane but no diode"
    }
    if {$gate > 0 || $diff > 0} {
        set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
        dict set values [$bterm getName] [list $gate $diff [$layer getName]]
    }
}

# Write the values into each pin of the abstract, after its USE statement
set file [open $results/dfe_lane_bare.lef]
set lines [split [read $file] "\n"]
close $file
set output {}
set pin ""
set written 0
foreach line $lines {
    lappend output $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        continue
    }
    if {[regexp {^\s*USE\s} $line] && [dict exists $values $pin]} {
        lassign [dict get $values $pin] gate diff layer
        if {$diff > 0} {
            lappend output [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
        }
        if {$gate > 0} {
            lappend output "    ANTENNAMODEL OXIDE1 ;"
            lappend output [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
        }
        incr written
        set pin ""
    }
}
if {$written != [dict size $values]} {
    error "abstract: antenna values written for $written of [dict size $values] pins"
}
set file [open $results/dfe_lane.lef w]
puts -nonewline $file [join $output "\n"]
close $file
file delete $results/dfe_lane_bare.lef
puts "wrote $results/dfe_lane.lef, antenna values on $written pins"

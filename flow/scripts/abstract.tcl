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
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/dfe_lane.lef
    puts "wrote $results/dfe_lane.lef"
}

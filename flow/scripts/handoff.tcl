# Bethel-DFE top hand-off views
source $::env(FLOW_DIR)/scripts/load.tcl
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

# Read one corner only, so that the view gets that corner's delays alone
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
set name [string toupper $corner]
if {![info exists ::env(LIB_$name)]} {
    error "handoff: unknown corner $corner"
}
read_liberty $::env(LIB_$name)
foreach lib $::env(MACRO_LIBS_$name) {
    read_liberty $lib
}
read_db $results/6_final.odb
source $::env(SET_RC)

# Take the clocks and the functional case from the mode's SDC. Its shared
# file is left out: port budgets, drivers and loads belong to the chip, and a
# driving cell here would be counted into every arc of the view.
set sdc [open $::env(SDC_FILE)]
set text [read $sdc]
close $sdc
if {[regsub -line {^source .*$} $text "" text] != 1} {
    error "handoff: expected one source line in $::env(SDC_FILE)"
}
uplevel #0 $text
set_propagated_clock [all_clocks]

# Time on the routed wires at sign-off's capacitance scale for the corner
set spef $results/6_final.spef
if {$corner ne "typ"} {
    set spef $results/6_final_$corner.spef
}
if {![file exists $spef]} {
    error "handoff: missing $spef"
}
read_spef $spef

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
puts "wrote $out/${level}_$corner.lib"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    puts "wrote $out/$level.lef"
}

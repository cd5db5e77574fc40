# Bethel-DFE top clock root ECO
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/eco.tcl
read_routed_checkpoint $::env(ECO_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]
set port [$block findBTerm clk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set sinks [lmap iterm [$clock_net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
puts [format "eco: clk enters at (%.2f %.2f) um and drives %s" [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}] $sinks]

# Without a root buffer, only write the views and extract the supply
# metal's coupling to the wires below it
if {$::env(ECO_ROOT_BUFFER) eq ""} {
    write_db $results/6_final.odb
    write_def $results/6_final.def
    write_verilog -remove_cells $::env(FILL_CELLS) $results/6_final.v
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $results/6_final.spef
    ::eco::read_scaled_spef 6_final
    write_timing_summary 6_final
    puts "eco: no root buffer, wrote $results/6_final.odb and its parasitics"
    exit
}

set cells_before [::eco::snapshot]
set pins_before [::eco::net_pins_all]
remove_fillers
::eco::layer_adjustments
global_route -start_incremental

# Put a root buffer in the row under the pin, so that the chip's driver sees
# one input and a short wire in place of the 976 um trunk
set master [[ord::get_db] findMaster $::env(ECO_ROOT_BUFFER)]
set buffer [odb::dbInst_create $block $master clock_root_buffer]
set trunk [odb::dbNet_create $block clock_root]
$trunk setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk
}
[$buffer findITerm A] connect $clock_net
[$buffer findITerm X] connect $trunk
[$buffer findITerm VDD] connect [$block findNet VDD]
[$buffer findITerm VSS] connect [$block findNet VSS]
$buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {[[$block getCoreArea] yMax] - [$master getHeight]}]
$buffer setPlacementStatus PLACED
::eco::legalize $cells_before
lassign [$buffer getLocation] buffer_x buffer_y
puts [format "eco: %s placed at (%.2f %.2f) um" [$master getName] [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]]

# Route the two nets of the clock's entry again
set touched [::eco::destroy_touched $cells_before $pins_before]
global_route -end_incremental -congestion_report_file $reports/6_clock_congestion.rpt
::eco::route_and_write 6_final
report_net -digits 3 clk
report_net -digits 3 clock_root

# Bethel-DFE top ECO, second round, and final views
#
# Reads the first round's database and its extraction (6_eco1, written by
# final_top.tcl) at sign-off's wire load, repairs setup by sizing and pin
# swaps on what the first round left, delays the clocks of registers that
# still miss where their outputs have slack to spare
# (flow/scripts/useful_skew.tcl), repairs hold with buffers, locks every
# unchanged cell around legalization, routes the changed nets and the long
# clock branches again (flow/scripts/eco.tcl), extracts, and writes the
# final database, DEF, netlist and parasitics as 6_final.
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/eco.tcl
source $::env(FLOW_DIR)/scripts/useful_skew.tcl
read_routed_checkpoint $results/6_eco1.odb
set_dont_use $::env(DONT_USE_CELLS)
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
::eco::read_scaled_spef 6_eco1
write_timing_summary 6_eco2_before

set cells_before [::eco::snapshot]
set pins_before [::eco::net_pins_all]
remove_fillers
::eco::layer_adjustments
global_route -start_incremental

set start [clock seconds]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffering -skip_buffer_removal
write_timing_summary 6_eco2_sized
set skew_cells [::useful_skew::apply eco_skew $::env(SKEW_SETUP_MARGIN) $::env(SKEW_HOLD_MARGIN) \
    $::env(SKEW_MAX) $::env(SKEW_FAST_RATIO)]
puts "eco: useful skew added $skew_cells cells"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
write_timing_summary 6_eco2_repaired
puts "eco: timing repair took [expr {[clock seconds] - $start}] s"

::eco::legalize $cells_before
set touched [::eco::destroy_touched $cells_before $pins_before]
global_route -end_incremental -congestion_report_file $reports/6_eco2_congestion.rpt
::eco::route_and_write 6_final

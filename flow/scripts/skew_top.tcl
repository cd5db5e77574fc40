# Bethel-DFE top useful-skew ECO on the final database
#
# The setup misses left after the sizing ECO (final_top.tcl) end at
# registers whose own outputs have slack to spare: the feedback sum's
# registers (z_data, z_magnitude) and the tap accumulators (ffe_words,
# dfe_words). Each such register's clock is delayed by buffers inserted
# between its clock-tree leaf and its clock pin, by no more than the setup
# slack of the paths that it launches and the hold slack of the paths that
# it captures allow. Registers on one leaf with compatible windows share one
# delay chain. Unchanged cells stay locked, only the changed nets are routed
# again, and the database, netlist and parasitics are written as 6_skew.
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/eco.tcl
source $::env(FLOW_DIR)/scripts/useful_skew.tcl
read_routed_checkpoint $results/6_final.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
::eco::read_scaled_spef 6_final
write_timing_summary 6_skew_before

# Setup margin that the skew leaves at each register's input and output,
# and the hold margin at its inputs (ns)
set setup_margin $::env(SKEW_SETUP_MARGIN)
set hold_margin $::env(SKEW_HOLD_MARGIN)
# Longest delay added to one register's clock at the slow corner (ns)
set max_skew $::env(SKEW_MAX)

set cells_before [::eco::snapshot]
set pins_before [::eco::net_pins_all]
remove_fillers
::eco::layer_adjustments
global_route -start_incremental

# Delay the clocks of the registers that miss (flow/scripts/useful_skew.tcl)
::useful_skew::apply skew $setup_margin $hold_margin $max_skew $::env(SKEW_FAST_RATIO)
write_timing_summary 6_skew_inserted

# Repair hold at the fast corner with buffers, and what setup is left by
# sizing alone
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffering -skip_buffer_removal
write_timing_summary 6_skew_repaired

::eco::legalize $cells_before
set touched [::eco::destroy_touched $cells_before $pins_before]
global_route -end_incremental -congestion_report_file $reports/6_skew_congestion.rpt
::eco::route_and_write 6_skew

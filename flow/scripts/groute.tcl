# Bethel-DFE global route
source $::env(FLOW_DIR)/scripts/load.tcl
read_routed_checkpoint $results/5_cts.odb
set_dont_use $::env(DONT_USE_CELLS)

# Route signals and clocks below the supply pins' layer
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers

# Keep more of Metal2 and Metal3 free for pin access, where the detailed
# router spends most of its time when they are crowded
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route
set start [clock seconds]
pin_access
global_route -congestion_report_file $reports/6_groute_congestion.rpt -verbose
puts "groute: global route took [expr {[clock seconds] - $start}] s"

# Repair capacitance, setup and hold on the routed wires, and route the
# changed nets again
set start [clock seconds]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_groute_congestion_repair.rpt
puts "groute: timing repair took [expr {[clock seconds] - $start}] s"

# Report both corners on the routed wires
estimate_parasitics -global_routing
write_timing_summary 6_groute

# Add diodes and jumpers where a wire collects too much charge for its
# gates. The timer's fanout check crashes on the repaired nets in this
# session, so the report above comes first.
set start [clock seconds]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $reports/6_groute_antenna.txt
puts "groute: antenna repair took [expr {[clock seconds] - $start}] s"

write_checkpoint 6_groute

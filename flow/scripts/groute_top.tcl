# Bethel-DFE top global route
source $::env(FLOW_DIR)/scripts/load.tcl
read_routed_checkpoint $results/5_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers

# Leave more of each layer to the router than the lane does. The top's own
# logic is packed into the east region and the west strip, and with the
# lane's adjustments (0.65, 0.5, 0.15, 0.15) overflow grew from 4,400 to
# 9,000 over 50 rounds, mostly over the product tables.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Route
set start [clock seconds]
pin_access
global_route -congestion_report_file $reports/6_groute_congestion.rpt -verbose
puts "groute: global route took [expr {[clock seconds] - $start}] s"

# Repair on the routed wires, and route the changed nets again
set start [clock seconds]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_groute_congestion_repair.rpt
puts "groute: timing repair took [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
write_timing_summary 6_groute

# Repair antennas on the top's own nets. The diodes beside the lanes' pins
# were placed with the clock tree.
set start [clock seconds]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $reports/6_groute_antenna.txt
puts "groute: antenna repair took [expr {[clock seconds] - $start}] s"

write_checkpoint 6_groute

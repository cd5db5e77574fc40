# Bethel-DFE final views
source $::env(FLOW_DIR)/scripts/load.tcl
read_routed_checkpoint $results/7_route.odb

# Feed the rails that the SRAM halo cuts
source $::env(FLOW_DIR)/scripts/feed_lane.tcl

# Write the database, DEF and netlist before extraction, which drops the
# router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/6_final.v
puts "final: wrote $results/6_final.odb, 6_final.def and 6_final.v"

# Extract the routed wires and report both corners
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/6_final.spef
}
write_timing_summary 6_final
report_clock_skew -setup -digits 3 > $reports/6_final_skew.txt
report_clock_skew -hold -digits 3 >> $reports/6_final_skew.txt

# Bethel-DFE top parasitics after the TopMetal2 redraw
#
# The final stage's ECO round extracts its database before the TopMetal2
# grid is redrawn, and the redraw's TopMetal1 bridges add coupling to the
# signal wires beneath them. This extracts the final database again and
# writes the final parasitics and timing summary from it.
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/eco.tcl
read_routed_checkpoint $results/6_final.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
::eco::read_scaled_spef 6_final
write_timing_summary 6_final
puts "extract: wrote $results/6_final.spef after the grid redraw"

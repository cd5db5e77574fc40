# Bethel-DFE lane power grid
source $::env(FLOW_DIR)/scripts/load.tcl
read_checkpoint $results/2_floorplan.odb

# Connect cell and SRAM supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Metal1 rails and TopMetal1 straps over the whole lane height, which are the lane's supply pins
set width $::env(LANE_STRAP_WIDTH)
set pitch $::env(STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set offset $::env(STRAP_OFFSET)
add_pdn_stripe -grid core -layer TopMetal1 -nets VDD -width $width -pitch $pitch -offset $offset -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -nets VSS -width $width -pitch $pitch \
    -offset [expr {$offset + $::env(STRAP_PAIR)}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across the SRAMs' Metal4 supply pins, tied to the TopMetal1 straps
define_pdn_grid -name sram -macro -cells $::env(SRAM) -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 6.0 -spacing 13.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_checkpoint 3_pdn

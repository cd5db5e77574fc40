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

# Put a diode beside every input pin that reaches a gate. The top's wires
# end on these pins, and the top's router and antenna check see only the
# lane's abstract, so the charge they bring is taken here, inside the lane.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] == 0} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$diode getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$diode getHeight])}]
    set name [string map {[ _ ] {}} [$bterm getName]]_diode
    set inst [odb::dbInst_create $block $diode $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diodes
}
puts "groute: $diodes diodes beside the input pins"

# Drive each SRAM output whose loads lie more than 100 um off from a buffer
# below the halo. Two read data nets of about 300 um, which the global
# route estimated at 40 fF, came out over the SRAM's 64 fF limit once
# routed and extracted at sign-off's slow wire load.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(100.0 * $dbu)}]
set buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [$box yMin]
        set far 0
        foreach load [$net getITerms] {
            set load_box [$load getBBox]
            if {$load ne $iterm && abs([$load_box xMin] - $pin_x) + abs([$load_box yMin] - $pin_y) > $reach} {
                set far 1
            }
        }
        if {!$far} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set name [string map {. _ [ _ ] {}} [$inst getName]_[[$iterm getMTerm] getName]]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects $pin]] \
            -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu - $::env(MACRO_HALO) - 5.0}]] \
            -buffer_name ${name}_buffer -net_name ${name}_net
        incr buffers
    }
}
puts "groute: $buffers SRAM outputs buffered below the halo"
global_connect
detailed_placement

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

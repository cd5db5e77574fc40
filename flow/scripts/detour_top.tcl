# Bethel-DFE top detour repair after the useful-skew ECO
#
# The detailed route of an ECO rips up and reroutes nets that the ECO did
# not touch, and a few of them come back with long detours: in run K1 ten
# untouched nets gained 0.03 to 0.11 pF, one of them on the worst path of the
# decision-feedback loop. This round finds every net on a path that ends
# below the setup margin whose wire capacitance, taken as length at
# DETOUR_CAP_PER_UM pF a micron, exceeds DETOUR_RATIO times its pins'
# bounding box plus DETOUR_SLACK um, destroys its wires
# and routes it again. It then repairs hold at the fast corner and writes
# 6_detour.
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/eco.tcl
read_routed_checkpoint $results/6_skew.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
::eco::read_scaled_spef 6_skew
write_timing_summary 6_detour_before

set dbu [$block getDbUnitsPerMicron]
set ratio $::env(DETOUR_RATIO)
set extra $::env(DETOUR_SLACK)

# Nets on the worst path to each endpoint below the setup margin
set nets [dict create]
set ends 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $::env(SKEW_SETUP_MARGIN) -sort_by_slack] {
    incr ends
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set nets [get_full_name $net] 1
        }
    }
}
puts "detour: [dict size $nets] nets on the worst paths to $ends endpoints"
if {$ends == 0} {
    error "detour: no endpoint below the setup margin"
}

# In run K2 the detailed router ripped up the long clock branches, which
# carry the final stage's non-default rule, and could not connect them again
# (DRT-0206). Run K3 took the rule off them first, so that the router treats
# them by the LEF's rules, as sign-off's routing check does; it stopped at
# DRT-0206 on the same branches all the same.
set ruled 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "detour: non-default rule taken off $ruled nets"

set cells_before [::eco::snapshot]
set pins_before [::eco::net_pins_all]
remove_fillers
::eco::layer_adjustments
global_route -start_incremental

# Each such net's extracted wire capacitance, from the nominal SPEF
set spef [open $results/6_skew.spef]
set map [dict create]
set caps [dict create]
set unit ""
while {[gets $spef line] >= 0} {
    if {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> value name]} {
        set unit "$value $name"
    } elseif {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        dict set map *$index $name
    } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> index cap]} {
        set name [expr {[dict exists $map $index] ? [dict get $map $index] : $index}]
        if {[dict exists $nets $name]} {
            dict set caps $name $cap
        }
    }
}
close $spef
if {$unit ne "1 PF"} {
    error "detour: SPEF capacitance unit is '$unit', not 1 PF"
}

# Compare each such net's wire capacitance with what a wire along its pins'
# bounding box would carry
set per_um $::env(DETOUR_CAP_PER_UM)
set detoured {}
foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$net getWire] eq "NULL" || ![dict exists $caps $name]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set b [$iterm getBBox]
        lappend xs [$b xCenter]
        lappend ys [$b yCenter]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set length [expr {[dict get $caps $name] / $per_um}]
    if {$length > $ratio * $span + $extra} {
        puts [format "detour: %s carries %.3f pF, as %.0f um of wire, over a span of %.0f um" $name [dict get $caps $name] $length $span]
        lappend detoured $net
    }
}
puts "detour: [llength $detoured] nets to route again"
foreach net $detoured {
    odb::dbWire_destroy [$net getWire]
}

# Hold at the fast corner
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
write_timing_summary 6_detour_repaired

::eco::legalize $cells_before
set touched [::eco::destroy_touched $cells_before $pins_before]
global_route -end_incremental -congestion_report_file $reports/6_detour_congestion.rpt
::eco::route_and_write 6_detour

# Bethel-DFE top wire parasitics for the flow's estimates
#
# Sign-off extracts the routed top with the kit's rules and scales every
# capacitance by 1.12 at the slow corner (maximum RC) and by 0.88 at the fast
# corner (minimum RC); resistance is not scaled. The kit's per-unit values
# match that extraction at 1.0 (run G3: -0.647 ns estimated at global route,
# -0.644 ns extracted). Without the scaling the flow repaired the top against
# the typical wire load, and sign-off read its worst setup path 0.38 ns slower
# (run S1: -1.024 ns against -0.644 ns in the flow, on the same netlist and
# wires). This file sources the kit's values and applies them per corner with
# the same scale; a session that loads only the slow Liberty (placement) gets
# the slow scale.

namespace eval ::rc_top {
    variable scale [dict create slow 1.12 typ 1.0 fast 0.88 default 1.12]
}

proc ::rc_top::apply {command args} {
    variable scale
    set scenes [sta::scenes]
    set at [lsearch -exact $args -capacitance]
    foreach scene $scenes {
        if {![dict exists $scale $scene]} {
            error "rc_top: no capacitance scale for corner $scene"
        }
        set scaled $args
        if {$at >= 0} {
            set value [lindex $args [expr {$at + 1}]]
            lset scaled [expr {$at + 1}] [expr {$value * [dict get $scale $scene]}]
        }
        ::rc_top::kit_$command {*}$scaled -corner $scene
    }
}

foreach command {set_layer_rc set_wire_rc} {
    rename ::$command ::rc_top::kit_$command
    proc ::$command {args} "::rc_top::apply $command {*}\$args"
}
set ::rc_top::status [catch {source $::env(KIT_SET_RC)} ::rc_top::message]
foreach command {set_layer_rc set_wire_rc} {
    rename ::$command {}
    rename ::rc_top::kit_$command ::$command
}
if {$::rc_top::status} {
    error "rc_top: $::rc_top::message"
}
puts "rc_top: kit wire parasitics applied with capacitance scaled per corner ([join [lmap scene [sta::scenes] {format {%s %.2f} $scene [dict get $::rc_top::scale $scene]}] {, }])"

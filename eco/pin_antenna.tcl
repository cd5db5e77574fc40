# Bethel-DFE pin antenna annotation

source [file join [file dirname [info script]] lef_pins.tcl]

proc area_text {value} {
    return [format %.5f $value]
}

# Check the inputs
foreach name {ANTENNA_ODB ANTENNA_LEF_IN ANTENNA_LEF_OUT CELL_LEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "antenna: $name is not set"
    }
}
set macro_lefs {}
if {[info exists ::env(ANTENNA_MACRO_LEFS)]} {
    set macro_lefs $::env(ANTENNA_MACRO_LEFS)
}
foreach path [concat $::env(ANTENNA_ODB) $::env(CELL_LEF) $macro_lefs] {
    if {![file readable $path]} {
        error "antenna: cannot read $path"
    }
}
# Read the masters' pin antenna values
set values [dict create]
foreach path [concat $::env(CELL_LEF) $macro_lefs] {
    set values [dict merge $values [lindex [parse_lef $path] 0]]
    puts "antenna: read pin values of $path"
}

# Read the level and the abstract
read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set level [$block getName]
lassign [parse_lef $::env(ANTENNA_LEF_IN)] abstract lines
if {[dict keys $abstract] ne [list $level]} {
    error "antenna: $::env(ANTENNA_LEF_IN) holds MACRO [dict keys $abstract], not $level alone"
}
set pins [dict get $abstract $level]

# Match the abstract's pins with the block pins
foreach name [dict keys $pins] {
    if {[$block findBTerm $name] eq "NULL"} {
        error "antenna: $name is a pin of $::env(ANTENNA_LEF_IN) and not of $level in $::env(ANTENNA_ODB)"
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
        error "antenna: $name is a pin of $level in $::env(ANTENNA_ODB) and not of $::env(ANTENNA_LEF_IN)"
    }
    if {[dict get $pins $name direction] ne [$bterm getIoType]} {
        error "antenna: $name is [dict get $pins $name direction] in the abstract and [$bterm getIoType] in the database"
    }
    if {[dict get $pins $name antenna]} {
        error "antenna: $name already carries antenna values in $::env(ANTENNA_LEF_IN)"
    }
}

# Sum gate and diffusion area on each pin's net. A block master's input
# counts with the gate area that its own annotated abstract gives.
set diode_master sg13g2_antennanp
set inserts [dict create]
set counts [dict create]
set gates {}
set diffs {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set direction [$bterm getIoType]
    set net [$bterm getNet]

    # Skip supplies
    if {[$bterm getSigType] in {POWER GROUND} || ($net ne "NULL" && [$net getSigType] in {POWER GROUND})} {
        puts "antenna: $name supply, skipped"
        dict incr counts supply
        continue
    }
    if {$net eq "NULL"} {
        error "antenna: $name is on no net"
    }

    # Add every driver's and diode's diffusion, and every other input's gate
    set gate 0.0
    set diff 0.0
    set diodes 0
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set master [[$iterm getInst] getMaster]
        set pin_name [$mterm getName]
        if {![dict exists $values [$master getName] $pin_name]} {
            error "antenna: no LEF read gives [$master getName] pin $pin_name, on the net of $name"
        }
        set pin_values [dict get $values [$master getName] $pin_name]
        set diff [expr {$diff + [dict get $pin_values diff]}]
        if {[$master getName] eq $diode_master} {
            incr diodes
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            if {![dict get $pin_values gate_given]} {
                error "antenna: [[$iterm getInst] getName]/$pin_name ([$master getName]) on the net of $name has no ANTENNAGATEAREA"
            }
            set gate [expr {$gate + [dict get $pin_values gate]}]
        }
    }

    # Choose the statements by direction
    set layer [dict get $pins $name layer]
    if {$layer eq ""} {
        error "antenna: $name has no port layer in $::env(ANTENNA_LEF_IN)"
    }
    set text {}
    set unread [expr {[llength [$net getITerms]] == 0 && [$net getWire] eq "NULL"}]
    switch -- $direction {
        INPUT {
            # An input that nothing reads inside the level states a gate area
            # of zero, so that the level above sees it as measured
            if {$gate <= 0.0 && !$unread} {
                error "antenna: input $name has no gate on its net [$net getName]"
            }
            set write_gate 1
            set write_diff [expr {$diff > 0.0}]
        }
        OUTPUT {
            if {$diff <= 0.0} {
                error "antenna: output $name has no driver diffusion on its net [$net getName]"
            }
            set write_gate 0
            set write_diff 1
        }
        default {
            if {$gate <= 0.0 && $diff <= 0.0} {
                error "antenna: $direction $name has neither gate nor diffusion on its net [$net getName]"
            }
            set write_gate [expr {$gate > 0.0}]
            set write_diff [expr {$diff > 0.0}]
        }
    }

    # Write the pin's statements ahead of its first PORT, as the kit's LEFs do
    set report "antenna: $name [string tolower $direction]"
    if {$write_diff} {
        lappend text "    ANTENNADIFFAREA [area_text $diff] LAYER $layer ;"
        append report " diffusion [area_text $diff] um2"
        lappend diffs $diff
    }
    if {$write_gate} {
        lappend text "    ANTENNAMODEL OXIDE1 ;" "      ANTENNAGATEAREA [area_text $gate] LAYER $layer ;"
        append report " gate [area_text $gate] um2"
        if {$gate > 0.0} {
            lappend gates $gate
        }
    }
    if {$unread} {
        append report " (unread)"
        dict incr counts unread
    }
    if {$diodes > 0} {
        append report " ($diodes [expr {$diodes == 1 ? "diode" : "diodes"}])"
        dict incr counts diode
    }
    puts $report
    dict set inserts [dict get $pins $name port] $text
    dict incr counts [string tolower $direction]
}

# Write the annotated abstract
set output [open $::env(ANTENNA_LEF_OUT) w]
set index -1
foreach line $lines {
    incr index
    if {[dict exists $inserts $index]} {
        puts $output [join [dict get $inserts $index] "\n"]
    }
    if {$index < [llength $lines] - 1 || $line ne ""} {
        puts $output $line
    }
}
close $output

# Summarize
set summary "antenna: $level, [dict size $inserts] pins annotated"
foreach {kind label} {input inputs unread "unread inputs" diode "pins with diodes" output outputs inout "bidirectional pins" supply "supply pins skipped"} {
    if {[dict exists $counts $kind]} {
        append summary ", [dict get $counts $kind] $label"
    }
}
puts $summary
if {[llength $gates]} {
    puts [format "antenna: gate area %.5f to %.5f um2 over %d pins" \
        [tcl::mathfunc::min {*}$gates] [tcl::mathfunc::max {*}$gates] [llength $gates]]
}
if {[llength $diffs]} {
    puts [format "antenna: diffusion area %.5f to %.5f um2 over %d pins" \
        [tcl::mathfunc::min {*}$diffs] [tcl::mathfunc::max {*}$diffs] [llength $diffs]]
}
puts "antenna: wrote $::env(ANTENNA_LEF_OUT)"

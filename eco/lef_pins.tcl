# Bethel-DFE LEF pin reader

# Parse the PIN blocks of every MACRO in a LEF file. Each pin gets its line
# range, the line of its first PORT, its direction and use, its first port
# layer, its largest OXIDE1 gate area (gate_given tells a stated zero from
# none) and its largest diffusion area. Like check_antennas, the largest of
# several layer entries is taken.
proc parse_lef {path} {
    if {![file readable $path]} {
        error "antenna: cannot read $path"
    }
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file

    set macros [dict create]
    set macro ""
    set pin ""
    set definitions 0
    set index -1
    foreach line $lines {
        incr index
        set words [regexp -all -inline {\S+} $line]
        set keyword [lindex $words 0]

        # Skip property definitions, which name MACRO as an object type
        if {$definitions} {
            set definitions [expr {$words ne {END PROPERTYDEFINITIONS}}]
            continue
        }
        if {$macro eq ""} {
            if {$keyword eq "PROPERTYDEFINITIONS"} {
                set definitions 1
            } elseif {$keyword eq "MACRO"} {
                set macro [lindex $words 1]
                dict set macros $macro [dict create]
            }
            continue
        }
        if {$pin eq ""} {
            if {$keyword eq "PIN"} {
                set pin [lindex $words 1]
                set record [dict create first $index port -1 direction "" use SIGNAL layer "" \
                    gate 0.0 gate_given 0 diff 0.0 antenna 0 model OXIDE1 in_port 0]
            } elseif {$keyword eq "END" && [lindex $words 1] eq $macro} {
                set macro ""
            }
            continue
        }

        # Inside a PIN block
        if {[dict get $record in_port]} {
            if {$keyword eq "END" && [llength $words] == 1} {
                dict set record in_port 0
            } elseif {$keyword eq "LAYER" && [dict get $record layer] eq ""} {
                dict set record layer [lindex $words 1]
            }
            continue
        }
        switch -- $keyword {
            PORT {
                if {[dict get $record port] < 0} {
                    dict set record port $index
                }
                dict set record in_port 1
            }
            DIRECTION {
                dict set record direction [lindex $words 1]
            }
            USE {
                dict set record use [lindex $words 1]
            }
            ANTENNAMODEL {
                dict set record model [lindex $words 1]
                dict set record antenna 1
            }
            ANTENNAGATEAREA {
                dict set record antenna 1
                if {[dict get $record model] eq "OXIDE1"} {
                    dict set record gate_given 1
                    dict set record gate [expr {max([dict get $record gate], [lindex $words 1])}]
                }
            }
            ANTENNADIFFAREA {
                dict set record antenna 1
                dict set record diff [expr {max([dict get $record diff], [lindex $words 1])}]
            }
            PIN - MACRO {
                error "antenna: $path line [expr {$index + 1}]: PIN $pin of $macro is not closed"
            }
            END {
                if {[lindex $words 1] ne $pin} {
                    error "antenna: $path line [expr {$index + 1}]: unexpected '[string trim $line]' in PIN $pin of $macro"
                }
                if {[dict get $record port] < 0 || [dict get $record direction] eq ""} {
                    error "antenna: $path: PIN $pin of $macro has no PORT or no DIRECTION"
                }
                dict set record last $index
                dict set macros $macro $pin $record
                set pin ""
            }
            default {
                if {[string match ANTENNA* $keyword]} {
                    dict set record antenna 1
                }
            }
        }
    }
    if {$macro ne "" || $pin ne ""} {
        error "antenna: $path ends inside MACRO $macro"
    }
    return [list $macros $lines]
}

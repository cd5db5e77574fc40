# Bethel-DFE hand-off constraints
source $::env(FLOW_DIR)/scripts/load.tcl
set out $::env(HANDOFF_DIR)
set step $::env(HANDOFF_SDC_STEP)
set shared [file join [file dirname $::env(SDC_FILE)] $level.sdc]

# Read every corner with its scaled parasitics
read_corner_views
read_db $results/6_final.odb
foreach corner $::env(CORNERS) {
    set spef $results/6_final.spef
    if {$corner ne "typ"} {
        set spef $results/6_final_$corner.spef
    }
    if {![file exists $spef]} {
        error "handoff: missing $spef"
    }
    read_spef -corner $corner $spef
}

# Worst slack of the paths through the ports at each corner
proc port_slacks {} {
    set found {}
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    foreach corner $::env(CORNERS) {
        foreach {name side end ports} [list \
            input_setup max -from $inputs input_hold min -from $inputs \
            output_setup max -to $outputs output_hold min -to $outputs] {
            set paths [sta::find_timing_paths -path_delay $side -scenes $corner \
                -group_path_count 1 -endpoint_path_count 1 $end $ports]
            set worst ""
            foreach path $paths {
                set slack [sta::time_sta_ui [$path slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst eq ""} {
                error "handoff: no $name path at $corner"
            }
            lappend found "$corner $name [format %.4f $worst]"
        }
    }
    return $found
}

if {$step eq "write"} {
    # Time the mode SDC as it stands, with the port budgets counted from the
    # register nearest the mean clock arrival at every corner
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set references [dict create]
    foreach key [array names ::clock_arrival::chosen] {
        lassign [split $key ,] clock pin
        if {[dict exists $references $clock]} {
            error "handoff: two reference registers for $clock"
        }
        dict set references $clock $pin
    }

    # Replace the library and its calls by the chosen register pins
    set file [open $shared]
    set text [read $file]
    close $file
    set header "# Port budgets count from the register nearest the mean clock arrival of\n"
    append header "# the routed block at the corners $::env(CORNERS), on propagated clocks\n"
    append header "set_propagated_clock \[all_clocks\]"
    if {[regsub {(# Port budgets[^\n]*\n)?source [^\n]*signoff/sdc\.tcl\n} $text "$header\n" text] != 1} {
        error "handoff: expected one source line of the sign-off SDC library in $shared"
    }
    set calls [regexp -all {\[at_mean_arrival \w+\]} $text]
    if {$calls != [dict size $references]} {
        error "handoff: $calls calls of at_mean_arrival in $shared, [dict size $references] reference registers"
    }
    dict for {clock pin} $references {
        if {[regsub "\\\[at_mean_arrival $clock\\\]" $text "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]" text] != 1} {
            error "handoff: no call of at_mean_arrival for $clock in $shared"
        }
        puts "handoff: $clock counts from $pin"
    }
    if {[string match *at_mean_arrival* $text]} {
        error "handoff: at_mean_arrival left in the hand-off SDC"
    }
    set file [open $out/$level.sdc w]
    puts -nonewline $file $text
    close $file
    puts "wrote $out/$level.sdc"

    # Record the port slacks for the check
    set file [open $out/logs/port_slacks.txt w]
    puts $file [join [port_slacks] \n]
    close $file
} elseif {$step eq "check"} {
    # Time the hand-off copy of the mode SDC, without the sign-off library
    if {[info commands at_mean_arrival] ne ""} {
        error "handoff: the sign-off SDC library is loaded"
    }
    read_sdc $out/[file tail $::env(SDC_FILE)]
    set file [open $out/logs/port_slacks.txt]
    set expected [split [string trim [read $file]] \n]
    close $file
    set failures 0
    foreach line [port_slacks] reference $expected {
        lassign $line corner name slack
        lassign $reference reference_corner reference_name reference_slack
        if {$corner ne $reference_corner || $name ne $reference_name} {
            error "handoff: port slacks out of order ($line, $reference)"
        }
        set difference [expr {abs($slack - $reference_slack)}]
        set verdict ok
        if {$difference > 0.001} {
            set verdict FAIL
            incr failures
        }
        puts [format "%-5s %-13s hand-off %9.4f  constraints %9.4f  %s" $corner $name $slack $reference_slack $verdict]
    }
    if {$failures} {
        puts "HANDOFF SDC FAIL: $failures port slacks differ by more than 1 ps"
        exit 1
    }
    puts "HANDOFF SDC PASS"
} else {
    error "handoff: unknown step $step"
}

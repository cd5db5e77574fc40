# Bethel-DFE lane view check

fconfigure stdout -buffering line
set step $::env(LANE_VIEW_STEP)
set corner $::env(LANE_VIEW_CORNER)
set results $::env(LANE_VIEW_RESULTS)
set view_file $results/dfe_lane_$corner.lib

proc number {text where} {
    if {![string is double -strict $text] || abs($text) > 1e6} {
        error "$where: not a number: '$text'"
    }
    return $text
}

# Read the arcs of a lane view
#
# The view's writer puts one statement on a line, and the reader takes only
# those forms, so that anything it does not know stops the check.
proc read_view {file} {
    set arcs [dict create]
    set templates [dict create]
    set groups {}
    set number 0
    set pin ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        incr number
        set where "$file:$number"
        set text [string trim $line]
        if {$text eq ""} {
            continue
        }

        # Open a group
        if {[regexp {^(\w+)\s*\(\s*"?([^"()]*)"?\s*\)\s*\{$} $text -> group name]} {
            lappend groups $group
            switch $group {
                pin {
                    set pin $name
                    set direction ""
                    set capacitance ""
                }
                timing {
                    set related ""
                    set type ""
                    set sense ""
                    set tables [dict create]
                }
                lu_table_template {
                    set template $name
                    set index ""
                    set variable ""
                }
                cell_rise - cell_fall - rise_transition - fall_transition - rise_constraint - fall_constraint {
                    set table_template $name
                    set index ""
                    set values ""
                }
                library - cell - type - bus {}
                default {
                    error "$where: group $group is not read by this check"
                }
            }
            continue
        }

        # Close a group
        if {$text eq "\}"} {
            if {![llength $groups]} {
                error "$where: brace without a group"
            }
            set group [lindex $groups end]
            set groups [lrange $groups 0 end-1]
            switch $group {
                lu_table_template {
                    if {$variable ne "total_output_net_capacitance" || $index eq ""} {
                        error "$where: template $template is not a load table"
                    }
                    dict set templates $template $index
                }
                cell_rise - cell_fall - rise_transition - fall_transition - rise_constraint - fall_constraint {
                    if {$table_template eq "scalar"} {
                        if {$index ne "" || [llength $values] != 1} {
                            error "$where: scalar $group with [llength $values] values"
                        }
                    } else {
                        if {$index eq ""} {
                            if {![dict exists $templates $table_template]} {
                                error "$where: unknown template $table_template"
                            }
                            set index [dict get $templates $table_template]
                        }
                        if {[llength $values] != [llength $index]} {
                            error "$where: $group has [llength $values] values on [llength $index] index points"
                        }
                    }
                    dict set tables $group [list $index $values]
                }
                timing {
                    set arcs [dict merge $arcs [timing_arcs $where $pin $direction $related $type $sense $tables]]
                }
                pin {
                    # Supply pins are written as inputs without a load
                    if {$direction eq "input" && $pin ni {VDD VSS}} {
                        if {$capacitance eq ""} {
                            error "$where: input $pin has no capacitance"
                        }
                        dict set arcs [list capacitance $pin] $capacitance
                    }
                    set pin ""
                }
            }
            continue
        }

        # Read a table's index or values
        if {[regexp {^(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;$} $text -> attribute list]} {
            set [dict get {index_1 index values values} $attribute] [lmap item [split $list ,] { number [string trim $item] $where }]
            continue
        }

        # Check the units
        if {[regexp {^(\w+)\s*\(([^()]*)\)\s*;$} $text -> attribute value]} {
            switch $attribute {
                capacitive_load_unit {
                    if {[string map {" " ""} $value] ne "1,pF"} {
                        error "$where: capacitance unit $value, the check reads pF"
                    }
                }
                library_features {}
                default {
                    error "$where: attribute $attribute is not read by this check"
                }
            }
            continue
        }

        # Read a simple attribute, with or without its semicolon
        if {[regexp {^(\w+)\s*:\s*("?)([^";]*)\2\s*;?$} $text -> attribute - value]} {
            set value [string trim $value]
            switch $attribute {
                time_unit {
                    if {$value ne "1ns"} {
                        error "$where: time unit $value, the check reads ns"
                    }
                }
                variable_1 {
                    set variable $value
                }
                direction {
                    set direction $value
                }
                capacitance {
                    if {[lindex $groups end] eq "pin"} {
                        set capacitance [number $value $where]
                    }
                }
                related_pin {
                    set related $value
                }
                timing_type {
                    set type $value
                }
                timing_sense {
                    set sense $value
                }
            }
            continue
        }
        error "$where: unparsed line: $text"
    }
    close $channel
    if {[llength $groups]} {
        error "$file: groups left open at the end: $groups"
    }
    return $arcs
}

# Turn one timing group of the view into arcs
proc timing_arcs {where pin direction related type sense tables} {
    set arcs [dict create]
    switch $type {
        setup_rising - hold_rising {
            set check [lindex [split $type _] 0]
            if {$related ne "clk" || $direction ne "input"} {
                error "$where: $check arc of $pin on '$related'"
            }
            foreach {table edge} {rise_constraint rise fall_constraint fall} {
                if {[dict exists $tables $table]} {
                    dict set arcs [list $check $pin $edge] [lindex [dict get $tables $table] 1 0]
                }
            }
            if {![dict size $arcs]} {
                error "$where: $check arc of $pin has no constraint table"
            }
        }
        rising_edge {
            if {$related ne "clk" || $direction ne "output"} {
                error "$where: clock-to-output arc of $pin on '$related'"
            }
            foreach {table edge} {cell_rise rise cell_fall fall} {
                if {![dict exists $tables $table]} {
                    error "$where: output arc of $pin has no $table"
                }
                lassign [dict get $tables $table] index values
                foreach load $index value $values {
                    dict set arcs [list output $pin $edge $load] $value
                }
            }
        }
        min_clock_tree_path - max_clock_tree_path {
            set side [lindex [split $type _] 0]
            if {$pin ne "clk" || $sense ne "positive_unate"} {
                error "$where: $type on $pin, $sense"
            }
            foreach {table edge} {cell_rise rise cell_fall fall} {
                if {![dict exists $tables $table]} {
                    error "$where: $type has no $table"
                }
                dict set arcs [list latency $side $edge] [lindex [dict get $tables $table] 1 0]
            }
        }
        default {
            error "$where: timing type '$type' of $pin is not checked"
        }
    }
    return $arcs
}

# Return the tolerance of an arc
proc tolerance {arc} {
    if {[lindex $arc 0] eq "capacitance"} {
        return $::env(LANE_VIEW_CAP_TOLERANCE)
    }
    return $::env(LANE_VIEW_TIME_TOLERANCE)
}

proc arc_name {arc} {
    switch [lindex $arc 0] {
        output {
            lassign $arc - pin edge load
            return "clk->$pin $edge @${load}pF"
        }
        capacitance {
            return "[lindex $arc 1] pin capacitance"
        }
        latency {
            return "clk [lindex $arc 1] latency [lindex $arc 2]"
        }
        wire {
            return "[lindex $arc 1] own wire"
        }
        default {
            lassign $arc check pin edge
            return "$pin $check $edge"
        }
    }
}

# Read a figures file of the time step
proc read_figures {file} {
    set figures [dict create]
    set channel [open $file]
    set complete 0
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[string match "#*" $line]} {
            continue
        }
        if {[catch {llength $line} length] || $length != 2} {
            error "$file:$number: unparsed line: $line"
        }
        lassign $line arc value
        if {$arc eq "end"} {
            if {$value != [dict size $figures]} {
                error "$file: $value figures announced, [dict size $figures] read"
            }
            set complete 1
            continue
        }
        dict set figures $arc [number $value "$file:$number"]
    }
    close $channel
    if {!$complete} {
        error "$file ends early"
    }
    return $figures
}

proc figure {figures arc} {
    if {![dict exists $figures $arc]} {
        error "no lane figure for [arc_name $arc]"
    }
    return [dict get $figures $arc]
}

# Stop with status 2 on any tool error, apart from the verdict's status 1
if {[catch {
    puts "lane view check: $step, corner $corner"
    if {$step ni {time compare}} {
        error "unknown step $step"
    }
    set view [read_view $view_file]
    foreach class {output setup hold latency capacitance} {
        set count($class) [llength [dict keys $view [list $class *]]]
    }
    puts "view $view_file: $count(output) output, $count(setup) setup, $count(hold) hold, $count(latency) latency and $count(capacitance) capacitance figures"
    foreach class {output setup hold latency capacitance} {
        if {$count($class) == 0} {
            error "view $view_file has no $class figure"
        }
    }

    if {$step eq "time"} {
        set scale $::env(LANE_VIEW_SCALE)
        set spef $::env(LANE_VIEW_SPEF)

        # Read the corner's cells and SRAM
        foreach library $::env(LANE_VIEW_LIBS) {
            puts "reading $library"
            read_liberty $library
        }
        set_cmd_units -time ns -capacitance pF

        # Read the lane's netlist, or its database where it has none
        if {[file exists $results/6_final.v]} {
            puts "reading $results/6_final.v"
            read_verilog $results/6_final.v
            link_design dfe_lane
        } else {
            foreach lef $::env(LANE_VIEW_LEFS) {
                read_lef $lef
            }
            puts "reading $results/6_final.odb"
            read_db $results/6_final.odb
        }

        # Read the wires at the session's scale and count drivers left without
        # parasitics. Tie cells and unused inputs drive no net, so drivers
        # without loads are counted apart.
        puts "reading $spef (wire capacitance $scale times nominal)"
        read_spef $spef
        with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
        set unannotated {}
        set floating 0
        foreach line [split $annotation \n] {
            if {![regexp {^ (\S+)$} $line -> name]} {
                continue
            }
            set pin [sta::find_pin $name]
            set loaded 1
            if {$pin ne "NULL"} {
                set edges [[lindex [$pin vertices] 0] out_edge_iterator]
                set loaded [$edges has_next]
                $edges finish
            }
            if {$loaded} {
                lappend unannotated $name
            } else {
                incr floating
            }
        }
        puts "annotation: [llength $unannotated] loaded drivers without parasitics, $floating drivers without loads"
        if {[llength $unannotated]} {
            error "drivers without parasitics: [lrange $unannotated 0 9]"
        }

        # Clock and functional case, as the view is written
        create_clock -name clk -period $::env(CLOCK_PERIOD) [get_ports clk]
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports mbist_bist_en]
        set_propagated_clock [all_clocks]
        set figures [dict create]

        # Read each input's load
        puts "timing input loads"
        foreach arc [dict keys $view {capacitance *}] {
            set pin [lindex $arc 1]
            set net [sta::find_net $pin]
            if {$net eq "NULL"} {
                error "no net named after input $pin"
            }
            set load [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]
            dict set figures $arc [number $load "net $pin"]
        }

        # Read the clock network delay to the registers and SRAMs
        puts "timing clock latency"
        set latest(rise) ""
        set latest(fall) ""
        set earliest(rise) ""
        set earliest(fall) ""
        set sinks 0
        foreach pin [all_registers -clock_pins] {
            if {[lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] clk] < 0} {
                continue
            }
            incr sinks
            foreach edge {rise fall} {
                set late [number [get_property $pin arrival_max_$edge] "arrival at [get_full_name $pin]"]
                set early [number [get_property $pin arrival_min_$edge] "arrival at [get_full_name $pin]"]
                if {$latest($edge) eq "" || $late > $latest($edge)} {
                    set latest($edge) $late
                }
                if {$earliest($edge) eq "" || $early < $earliest($edge)} {
                    set earliest($edge) $early
                }
            }
        }
        if {$sinks == 0} {
            error "no register is clocked by clk"
        }
        set period [get_property [get_clocks clk] period]
        foreach {edge time} [list rise 0 fall [expr {$period / 2}]] {
            dict set figures [list latency max $edge] [expr {$latest($edge) - $time}]
            dict set figures [list latency min $edge] [expr {$earliest($edge) - $time}]
        }
        puts "clock latency over $sinks clock pins: rise $earliest(rise) to $latest(rise) ns, fall $earliest(fall) to $latest(fall) ns"

        # Read each output's own wire, which the view's load points stand in
        # for, so every output must have a driver of its own
        puts "timing output wires"
        set outputs [lsort -unique [lmap arc [dict keys $view {output *}] { lindex $arc 1 }]]
        foreach pin $outputs {
            set net [sta::find_net $pin]
            if {$net eq "NULL"} {
                error "no net named after output $pin"
            }
            set drivers [get_pins -quiet -of_objects [get_nets $pin]]
            if {[llength $drivers] != 1 || [get_property $drivers direction] ne "output"} {
                error "output $pin is not driven by a cell pin of its own"
            }
            dict set figures [list wire $pin] [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]
        }

        # Time each output from the clock at each load point of the view,
        # without output delays. A port load above the extracted capacitance
        # of its net takes the place of that extraction, as in the view, and
        # only such points are compared later. The delays are found again in
        # full after each change, because incremental updates gave a port
        # different delays for one load depending on the load before it.
        puts "timing outputs"
        dict for {arc value} [dict filter $view key {output *}] {
            dict lappend points [lindex $arc 3] [lindex $arc 1]
        }
        foreach load [lsort -real [dict keys $points]] {
            set pins {}
            foreach pin [lsort -unique [dict get $points $load]] {
                if {$load > [dict get $figures [list wire $pin]]} {
                    lappend pins $pin
                }
            }
            if {![llength $pins]} {
                puts "load $load pF: below the wire of every output"
                continue
            }
            set_load $load [get_ports $pins]
            sta::delays_invalid
            foreach pin $pins {
                set total [sta::capacitance_sta_ui [[sta::find_net $pin] capacitance [sta::cmd_scene] max]]
                if {abs($total - $load) > 1e-6} {
                    error "output $pin at $load pF: the net carries $total pF, not the port load alone"
                }
                foreach edge {rise fall} {
                    if {![dict exists $view [list output $pin $edge $load]]} {
                        continue
                    }
                    set ends [find_timing_paths -${edge}_to [get_ports $pin] -unconstrained -path_delay max]
                    if {[llength $ends] != 1} {
                        error "[llength $ends] paths to $pin $edge"
                    }
                    set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
                    dict set figures [list output $pin $edge $load] [number $arrival "arrival at $pin"]
                }
            }
            puts "load $load pF on [llength $pins] outputs"
        }
        set_load 0 [get_ports $outputs]

        # Time each input to the registers behind it from an input delay of
        # zero: setup is the period less the worst slack, hold the negated slack
        puts "timing inputs"
        set inputs [lsort -unique [lmap arc [dict keys $view {setup *}] { lindex $arc 1 }]]
        set_input_delay 0 -clock clk [get_ports $inputs]
        foreach arc [concat [dict keys $view {setup *}] [dict keys $view {hold *}]] {
            lassign $arc check pin edge
            set side [dict get {setup max hold min} $check]
            set ends [find_timing_paths -${edge}_from [get_ports $pin] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
                error "no $check path from $pin $edge"
            }
            set slack [tcl::mathfunc::min {*}[lmap end $ends { number [get_property $end slack] "slack from $pin" }]]
            if {$check eq "setup"} {
                dict set figures $arc [expr {$period - $slack}]
            } else {
                dict set figures $arc [expr {-$slack}]
            }
        }

        # Write the figures
        set file [open $::env(LANE_VIEW_FIGURES) w]
        puts $file "# lane timing at the $corner corner, wire capacitance $scale times nominal ($spef)"
        dict for {arc value} $figures {
            puts $file [list $arc $value]
        }
        puts $file [list end [dict size $figures]]
        close $file
        puts "wrote [dict size $figures] figures to $::env(LANE_VIEW_FIGURES)"
    }

    if {$step eq "compare"} {
        set scaled [read_figures $::env(LANE_VIEW_SCALED)]
        set nominal [read_figures $::env(LANE_VIEW_NOMINAL)]
        set table [open $::env(LANE_VIEW_TABLE) w]
        puts $table "Corner $corner: $view_file"
        puts $table "lane timed at $::env(LANE_VIEW_SCALE) times nominal wire capacitance ($::env(LANE_VIEW_SCALED)) and at nominal ($::env(LANE_VIEW_NOMINAL))"
        puts $table ""
        puts $table [format "%-40s %10s %10s %10s %10s  %s" arc view scaled nominal "view-scaled" verdict]

        # Judge every arc of the view
        set counts [dict create]
        set failed {}
        foreach arc [lsort -dictionary [dict keys $view]] {
            set class [lindex $arc 0]
            set value [dict get $view $arc]
            set limit [tolerance $arc]

            # Skip load points that the lane's own output wire exceeds
            if {$class eq "output"} {
                set pin [lindex $arc 1]
                set wire [expr {max([figure $scaled [list wire $pin]], [figure $nominal [list wire $pin]])}]
                if {[lindex $arc 3] <= $wire} {
                    puts $table [format "%-40s %10.5f %10s %10s %10s  %s" [arc_name $arc] $value - - - [format "not compared, own wire %.5f pF" $wire]]
                    dict incr counts skipped
                    continue
                }
            }
            set at_scale [figure $scaled $arc]
            set at_nominal [figure $nominal $arc]

            # Judge the scale only where the two timings lie clearly apart,
            # more than twice the tolerance, since the view's own error could
            # otherwise bring it within the tolerance of both
            set error [expr {$value - $at_scale}]
            set apart [expr {abs($at_scale - $at_nominal) > 2 * $limit}]
            if {abs($error) > $limit && abs($value - $at_nominal) <= $limit} {
                set verdict "FAIL, matches nominal"
            } elseif {abs($error) > $limit} {
                set verdict FAIL
            } elseif {$apart && abs($value - $at_nominal) <= $limit} {
                set verdict "FAIL, within tolerance of nominal too"
            } elseif {$apart} {
                set verdict "pass, scales apart"
            } else {
                set verdict pass
            }
            if {$apart} {
                dict incr counts apart_[expr {$class eq "capacitance" ? "load" : "timing"}]
            }
            if {[string match FAIL* $verdict]} {
                lappend failed $arc
            }
            if {$verdict eq "FAIL, matches nominal"} {
                dict incr counts nominal
            }
            dict incr counts $class
            puts $table [format "%-40s %10.5f %10.5f %10.5f %10.5f  %s" [arc_name $arc] $value $at_scale $at_nominal $error $verdict]
        }

        # Summarize the corner
        foreach key {output setup hold latency capacitance skipped apart_timing apart_load nominal} {
            if {![dict exists $counts $key]} {
                dict set counts $key 0
            }
        }
        set minimum $::env(LANE_VIEW_MIN_APART)
        set summary [format "%s: %d arcs compared (%d output, %d setup, %d hold, %d latency, %d capacitance), %d output points below their own wire, %d timing and %d capacitance figures with the scales apart, %d failed (%d matching nominal)" \
            $corner [expr {[dict get $counts output] + [dict get $counts setup] + [dict get $counts hold] + [dict get $counts latency] + [dict get $counts capacitance]}] \
            [dict get $counts output] [dict get $counts setup] [dict get $counts hold] [dict get $counts latency] [dict get $counts capacitance] \
            [dict get $counts skipped] [dict get $counts apart_timing] [dict get $counts apart_load] [llength $failed] [dict get $counts nominal]]
        puts $table ""
        puts $table $summary
        puts $summary
        foreach class {output setup hold latency capacitance} {
            foreach arc [lrange [lsearch -all -inline -index 0 $failed $class] 0 1] {
                puts [format "  FAIL %s: view %.5f, scaled %.5f, nominal %.5f" [arc_name $arc] [dict get $view $arc] [figure $scaled $arc] [figure $nominal $arc]]
            }
        }
        set result PASS
        if {[llength $failed]} {
            set result FAIL
        }

        # A corner with its own scale must show it in enough arcs
        if {$::env(LANE_VIEW_SCALE) != 1.0} {
            foreach kind {timing load} {
                if {[dict get $counts apart_$kind] < $minimum} {
                    puts "  FAIL only [dict get $counts apart_$kind] $kind figures differ clearly between $::env(LANE_VIEW_SCALE) and 1.0 times nominal (at least $minimum needed)"
                    puts $table "only [dict get $counts apart_$kind] $kind figures differ clearly between the scales, at least $minimum needed"
                    set result FAIL
                }
            }
        }
        puts $table "result $result"
        close $table
        if {$result ne "PASS"} {
            exit 1
        }
    }
} message]} {
    puts "Error: $message"
    exit 2
}

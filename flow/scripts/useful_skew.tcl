# Bethel-DFE useful skew
#
# Delays the clocks of registers whose data inputs miss setup by less than
# the slack of the paths that they launch, with chains of buffers and delay
# cells between each register's clock-tree leaf and its clock pin. Used on
# the top's clock tree (cts_top.tcl) and on its final database
# (skew_top.tcl). Timing must be up to date at both corners.
namespace eval ::useful_skew {}

# Slack of a pin, in ns; a pin without a timed path has none
proc ::useful_skew::pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
        return ""
    }
    return $slack
}

# Clock arrival of a register's clock pin at the slow and fast corners (ns)
proc ::useful_skew::register_arrival {pin} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [list [sta::time_sta_ui [dict get $times clk slow]] [sta::time_sta_ui [dict get $times clk fast]]]
}

# Delay of each stage at the slow corner with a light load (ns), from the
# kit's slow Liberty
namespace eval ::useful_skew {
    variable stages {sg13g2_dlygate4sd3_1 0.56 sg13g2_dlygate4sd2_1 0.29 sg13g2_dlygate4sd1_1 0.21 sg13g2_buf_1 0.09}
}
proc ::useful_skew::pick_stage {need} {
    foreach {cell delay} $::useful_skew::stages {
        if {$delay <= $need + 0.03} {
            return $cell
        }
    }
    return sg13g2_buf_1
}

# Give each register whose input setup slack is under setup_margin a window,
# share chains among the registers of one leaf and build them. The new cells
# and nets are named after prefix. Returns the number of cells added.
proc ::useful_skew::apply {prefix setup_margin hold_margin max_skew fast_ratio} {
    set block [ord::get_db_block]
    # Each candidate register's window: the least delay that gives its input the
    # setup margin, and the most that its output's setup and the hold of its data
    # and reset inputs allow, the fast corner's share of a delay taken as
    # fast_ratio of the slow one. The scan data input is left to the hold repair
    # that follows: a buffer there delays no functional path.
    set leaves [dict create]
    set db_insts [dict create]
    foreach inst [get_cells -hierarchical *] {
        set name [get_full_name $inst]
        set clock [get_pins -quiet $name/CLK]
        set data [get_pins -quiet $name/D]
        set output [get_pins -quiet $name/Q]
        if {$clock eq "" || $data eq "" || $output eq ""} {
            continue
        }
        set setup_in [::useful_skew::pin_slack $data max]
        if {$setup_in eq "" || $setup_in >= $setup_margin} {
            continue
        }
        set setup_out [::useful_skew::pin_slack $output max]
        if {$setup_out eq ""} {
            set setup_out [expr {$max_skew + $setup_margin}]
        }
        set hold_in ""
        foreach input {D RESET_B} {
            set pin [get_pins -quiet $name/$input]
            if {$pin ne ""} {
                set slack [::useful_skew::pin_slack $pin min]
                if {$slack ne "" && ($hold_in eq "" || $slack < $hold_in)} {
                    set hold_in $slack
                }
            }
        }
        set least [expr {$setup_margin - $setup_in}]
        set most [expr {min($max_skew, $setup_out - $setup_margin)}]
        if {$hold_in ne ""} {
            set most [expr {min($most, ($hold_in - $hold_margin) / $fast_ratio)}]
        }
        puts [format "$prefix: %-40s input %7.3f output %7.3f hold %7.3f window %6.3f to %6.3f ns" \
            $name $setup_in $setup_out [expr {$hold_in eq "" ? "nan" : $hold_in}] $least $most]
        if {$most < 0.05} {
            continue
        }
        set db_inst [sta::sta_to_db_inst $inst]
        dict set db_insts $name $db_inst
        set leaf [[$db_inst findITerm CLK] getNet]
        dict lappend leaves [$leaf getName] [list $name $least $most]
    }

    # Registers on one leaf share a chain where their windows overlap. A chain
    # aims at its members' least delay plus a little, within their most.
    set clusters {}
    dict for {leaf members} $leaves {
        set cluster {}
        set low -1e9
        set high 1e9
        foreach member [lsort -real -index 1 $members] {
            lassign $member name least most
            if {$cluster ne "" && (max($low, $least) > min($high, $most))} {
                lappend clusters [list $leaf $cluster $low $high]
                set cluster {}
                set low -1e9
                set high 1e9
            }
            lappend cluster $name
            set low [expr {max($low, $least)}]
            set high [expr {min($high, $most)}]
        }
        lappend clusters [list $leaf $cluster $low $high]
    }
    puts "$prefix: [dict size $leaves] leaves, [llength $clusters] chains"

    # Build each chain: a buf_4 at the registers, then delay stages ahead of
    # it until the first member's measured arrival has grown by the target
    set dbu [$block getDbUnitsPerMicron]
    set chain 0
    set added_cells 0
    set ratios {}
    foreach cluster $clusters {
        lassign $cluster leaf members low high
        set target [expr {$low > $high ? $high : min($low + 0.05, $high)}]
        set pins [get_pins [lmap member $members {expr {"$member/CLK"}}]]
        set x 0.0
        set y 0.0
        foreach member $members {
            set box [[dict get $db_insts $member] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        set location [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
        set probe [get_pins [lindex $members 0]/CLK]
        lassign [::useful_skew::register_arrival $probe] slow0 fast0
        set stage 0
        set front ""
        set added 0.0
        while {$stage < 8} {
            if {$stage == 0} {
                set cell sg13g2_buf_4
                set loads $pins
            } else {
                set need [expr {$target - $added}]
                if {$need < 0.03} {
                    break
                }
                set cell [::useful_skew::pick_stage $need]
                set loads [get_pins $front/A]
            }
            # insert_buffer returns the new instance, whose name it makes unique
            set made [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
                -buffer_name ${prefix}_${chain}_$stage -net_name ${prefix}_${chain}_${stage}_clk]
            if {[catch {sta::sta_to_db_inst $made} buffer]} {
                set buffer $made
            }
            if {$buffer eq "" || $buffer eq "NULL" || [catch {$buffer getName} front]} {
                error "$prefix: insert_buffer returned no instance ($made)"
            }
            [[$buffer findITerm X] getNet] setSigType CLOCK
            incr added_cells
            incr stage
            lassign [::useful_skew::register_arrival $probe] slow fast
            set added [expr {$slow - $slow0}]
        }
        if {$added > 0.05} {
            lappend ratios [expr {($fast - $fast0) / $added}]
        }
        puts [format "$prefix: chain %d on %s, %d registers, window %.3f to %.3f, target %.3f, %d stages, added %.3f slow %.3f fast" \
            $chain $leaf [llength $members] $low $high $target $stage $added [expr {$fast - $fast0}]]
        incr chain
    }
    if {[llength $ratios] > 0} {
        puts [format "$prefix: %d cells in %d chains; fast to slow delay ratio %.2f to %.2f (assumed %.2f)" $added_cells $chain \
            [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios] $fast_ratio]
    }
    return $added_cells
}

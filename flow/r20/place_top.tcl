# Bethel-DFE top global placement, release 2.0
#
# The lane's placement script with two changes for the top's decision-feedback
# loop, whose worst paths in run S1 ran 3.5 mm of wire in one cycle (the
# slicer's one-hot label to the product table and the sums back): stronger
# timing-driven net weights, so that the placer pulls the loop's critical nets
# together, and a setup margin in the repair for the wire that global routing
# adds to the placement's estimate (0.4 ns in runs C7 and G3).
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/scan.tcl
read_checkpoint $results/3_pdn.odb
set_dont_use $::env(DONT_USE_CELLS)

# Timing-driven weights (the placer's defaults are 1.9 and 10 %) and the
# repair's setup margin
set net_weight_max 5.0
set nets_percentage 10
set setup_margin 0.3

# Place at the real clock, timing-driven, at the set density or just above
# what the free area allows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set free_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set density [expr {max($::env(PLACE_DENSITY), $cell_area / $free_area + 0.08)}]
puts [format "place: cells %.0f um2 in rows of %.0f um2, density %.2f" $cell_area $free_area $density]

# Registers of a unit, by their instance names
proc unit_registers {unit} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $unit.* [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend registers $inst
        }
    }
    return $registers
}

# Centre of a set of ports, in um
proc port_centroid {ports} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    foreach port $ports {
        set box [[[ord::get_db_block] findBTerm [get_full_name $port]] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    return [list [expr {$sum_x / [llength $ports]}] [expr {$sum_y / [llength $ports]}]]
}

# Report where a unit's registers lie against the north edge and its ports
proc report_unit {step unit ports} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set north [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set registers [unit_registers $unit]
    set sum_x 0.0
    set sum_y 0.0
    set low $north
    set high 0.0
    foreach inst $registers {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set low [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
    }
    set x [expr {$sum_x / [llength $registers]}]
    set y [expr {$sum_y / [llength $registers]}]
    lassign [port_centroid $ports] port_x port_y
    puts [format "place: %s %s: %d registers at (%.1f, %.1f) um, %.1f um below the north edge, %.1f um from its %d ports at (%.1f, %.1f) um, registers %.1f to %.1f um below the north edge" \
        $step $unit [llength $registers] $x $y [expr {$north - $y}] [expr {hypot($x - $port_x, $y - $port_y)}] \
        [llength $ports] $port_x $port_y [expr {$north - $high}] [expr {$north - $low}]]
}

# Ports that serve the register file (APB) and the BIST controller (APB and
# JTAG, since BIST is started and read back from both)
set unit_ports [dict create \
    u_regs [get_ports p*] \
    u_mbist [concat [get_ports p*] [get_ports {tck trst_n tms tdi tdo tdo_en}]]]

# The logic that goes with the two units: every cell whose outputs reach only
# their registers, the APB bridge's registers or other such cells. Left where
# global placement put it, the register file's read multiplexer spread the
# APB read path over 460 um and missed setup by 0.48 ns after the tree (run
# C17). The set depends on the netlist alone.
set targets [dict create]
foreach unit [concat [dict keys $unit_ports] u_apb] {
    foreach inst [unit_registers $unit] {
        dict set targets $inst $unit
    }
}
set owned {}
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {[dict exists $targets $inst]} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
            continue
        }
        set loads 0
        set inside 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[llength [$net getBTerms]] > 0} {
                set inside 0
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                incr loads
                if {![dict exists $targets $other_inst]} {
                    set inside 0
                }
            }
        }
        if {$inside && $loads > 0} {
            dict set targets $inst ""
            lappend owned $inst
            set changed 1
        }
    }
}

# Give each such cell to the moved unit that most of its neighbours on its
# nets belong to, by votes repeated until no label changes; a cell that only
# neighbours the APB bridge goes with the register file, whose read
# multiplexer it is part of
set label [dict create]
foreach unit [dict keys $unit_ports] {
    foreach inst [unit_registers $unit] {
        dict set label $inst $unit
    }
}
foreach pass {1 2 3 4 5 6 7 8} {
    set changed 0
    foreach inst $owned {
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && [dict exists $label $other_inst]} {
                    dict incr votes [dict get $label $other_inst]
                }
            }
        }
        set best u_regs
        set best_votes 0
        foreach {unit count} $votes {
            if {$count > $best_votes} {
                set best $unit
                set best_votes $count
            }
        }
        if {![dict exists $label $inst] || [dict get $label $inst] ne $best} {
            dict set label $inst $best
            set changed 1
        }
    }
    if {!$changed} {
        break
    }
}
puts "place: [llength $owned] cells of logic go with the register file and the BIST controller"

# A room for each unit below its ports, for its registers and its logic at
# a fill of 55 %, set side by side west to east in the order of their port
# centres. Hard placement blockages keep global placement out of the rooms,
# so that moving the units in displaces nothing. Registers moved into blocks
# at 50 % fill after global placement had pushed the cells there into rows
# filled to 100 %, where detailed routing stalled (run R6).
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set room_fill 0.55
set room_gap 10.0
set room_top [expr {[$core yMax] / double($dbu) - 2 * $row_height}]
set east_x0 $::env(LANE_EDGE)
foreach row [$block getRows] {
    if {[string match *_east [$row getName]]} {
        set east_x0 [expr {max($east_x0, [[$row getBBox] xMin] / double($dbu))}]
    }
}
set east_x1 [expr {[$core xMax] / double($dbu)}]
set members [dict create]
foreach unit [dict keys $unit_ports] {
    dict set members $unit [list [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [unit_registers $unit]] {}]
}
foreach inst $owned {
    set unit [dict get $label $inst]
    dict set members $unit [list [lindex [dict get $members $unit] 0] [concat [lindex [dict get $members $unit] 1] [list $inst]]]
}
set rooms {}
foreach unit [dict keys $unit_ports] {
    lassign [dict get $members $unit] registers logic
    set area 0.0
    foreach inst [concat $registers $logic] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set rows [expr {max(1, round(sqrt($area / $room_fill / 2.0) / $row_height))}]
    set room_width [expr {$area / $room_fill / ($rows * $row_height)}]
    lassign [port_centroid [dict get $unit_ports $unit]] center_x
    lappend rooms [list $unit $center_x $room_width $rows $registers $logic $area]
}
set rooms [lsort -real -index 1 $rooms]
set placed {}
set previous_x1 $east_x0
set shift 0.0
foreach room $rooms {
    lassign $room unit center_x room_width rows registers logic area
    set x0 [expr {max($center_x - $room_width / 2, $previous_x1)}]
    set shift [expr {$x0 - ($center_x - $room_width / 2)}]
    lappend placed [list $unit $x0 $room_width $rows $registers $logic $area]
    set previous_x1 [expr {$x0 + $room_width + $room_gap}]
}
set core_y0 [expr {[$core yMin] / double($dbu)}]
set top_row [expr {int(floor(($room_top - $core_y0) / $row_height)) - 1}]
set placed [lmap room $placed {
    lassign $room unit x0 room_width rows registers logic area
    set x0 [expr {round(min(max($x0 - $shift / 2, $east_x0), $east_x1 - $room_width) / $site_width) * $site_width}]
    set y0 [expr {$core_y0 + ($top_row - $rows + 1) * $row_height}]
    set y1 [expr {$core_y0 + ($top_row + 1) * $row_height}]
    list $unit $x0 $room_width $rows $registers $logic $area $y0 $y1
}]
set blockages {}
foreach room $placed {
    lassign $room unit x0 room_width rows registers logic area y0 y1
    lappend blockages [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round(($x0 + $room_width) * $dbu)}] [expr {round($y1 * $dbu)}]]
    puts [format "place: room of %s %.1f x %.1f um at (%.1f, %.1f), %d registers and %d cells of logic, %.0f um2" \
        $unit $room_width [expr {$y1 - $y0}] $x0 $y0 [llength $registers] [llength $logic] $area]
}

set start [clock seconds]
global_placement -timing_driven -density $density \
    -timing_driven_net_weight_max $net_weight_max -timing_driven_nets_percentage $nets_percentage
puts "place: global placement took [expr {[clock seconds] - $start}] s"
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

# Report where global placement put them
foreach unit [dict keys $unit_ports] {
    report_unit "global placement" $unit [dict get $unit_ports $unit]
}

# Move the units into their rooms after global placement. A fence for them
# made the placer diverge in run T3 (GPL-0305). Held under their ports as
# fixed cells during global placement instead (run P3), the registers left
# the loop's slicer stage 0.16 ns and its lookup stage 0.38 ns worse before
# repair, and a second global placement from the first one's positions (P4)
# made both stages worse by more than 1.4 ns. The registers are spread evenly
# over the room's rows in name order.
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set room_box [dict create]
foreach room $placed {
    lassign $room unit x0 room_width rows registers logic area y0 y1
    dict set room_box $unit [list $x0 $y0 [expr {$x0 + $room_width}] $y1]
    set per_row [expr {int(ceil(double([llength $registers]) / $rows))}]
    set pitch [expr {$room_width / $per_row}]
    set index 0
    foreach inst $registers {
        set row [expr {$top_row - $index / $per_row}]
        set x [expr {round(($x0 + ($index % $per_row + 0.5) * $pitch) / $site_width) * $site_width}]
        set y_dbu [expr {round(($core_y0 + $row * $row_height) * $dbu)}]
        $inst setOrient [dict get $row_orient $y_dbu]
        $inst setLocation [expr {round($x * $dbu)}] $y_dbu
        incr index
    }
}

# Set each cell of their logic at the mean of the cells that it joins, held
# inside its unit's room, a few times over. Left free, a cell with one input
# from far away went to the middle of a long net (run T14).
foreach pass {1 2 3 4 5 6} {
    foreach inst $owned {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst} {
                    lassign [$other_inst getLocation] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        if {$count > 0} {
            lassign [dict get $room_box [dict get $label $inst]] bx0 by0 bx1 by1
            set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
            set x [expr {min(max($sum_x / $count / $dbu, $bx0), $bx1 - $width)}]
            set y [expr {min(max($sum_y / $count / $dbu, $by0), $by1 - $row_height)}]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        }
    }
}

foreach unit [dict keys $unit_ports] {
    report_unit "moved" $unit [dict get $unit_ports $unit]
}

# Stitch the scan chains by location
source $::env(CHAINS_TCL)

# Give each load of a tie cell its own tie cell beside it, since one tie
# cell drove every SRAM mask pin through a wire with a slow slew
foreach port {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    repair_tie_fanout -separation 5.0 [get_lib_pins */$port]
}

# Free the test and BIST enables from case analysis while the ports are
# buffered and the nets repaired: buffer_ports and repair_design skip nets
# held constant, which left the scan enable unbuffered
set held {}
foreach port {scan_en test_mode mbist_bist_en} {
    if {[get_ports -quiet $port] ne ""} {
        unset_case_analysis [get_ports $port]
        lappend held $port
    }
}
buffer_ports -inputs -outputs

# Report the loop's two stages before repair
estimate_parasitics -placement
foreach {stage pins} {
    slicer {g_slicer*.u_slicer.g_copy*.g_register.u_label.label*/D g_slicer*.u_slicer.decision*/D}
    lookup {u_feedback.z_magnitude*/D u_feedback.z_data*/D}
} {
    set path [find_timing_paths -path_delay max -to [get_pins $pins] -group_path_count 1]
    puts [format "place: loop stage %s %.3f ns before repair, from %s" $stage [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
}

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
foreach port $held {
    set_case_analysis 0 [get_ports $port]
}
detailed_placement

# Repair setup at the real clock in the functional mode, then legalize again
estimate_parasitics -placement
set start [clock seconds]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
puts "place: timing repair took [expr {[clock seconds] - $start}] s"

# Remove chains of repair buffers and repair again by sizing only. The repair
# can string buffers one after another on a net: the worst path of the first
# run at this margin ran through 18 single-fanout sg13g2_buf_1 in a row
# (rebuffer32284 to rebuffer32301, 2.0 ns) into u_taps.dfe_words[91].
set chained {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
        continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
        lappend chained [$inst getName] [[lindex $loads 0] getName]
    }
}
set chained [lsort -unique $chained]
puts "place: [llength $chained] repair buffers in chains"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
}
detailed_placement

check_placement -verbose
foreach unit [dict keys $unit_ports] {
    report_unit "legalized" $unit [dict get $unit_ports $unit]
}

# Stop on an unconstrained endpoint or a clocking fault, now that the chains
# are stitched. The first stages of the far-end reset synchronizers take a raw
# reset port as data; the SDC bounds them by set_max_delay from that port,
# which OpenSTA does not count as a constraint, so they alone are let pass.
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set setup_faults {}
foreach line [split $setup_report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
        continue
    }
    if {[string match "*_alive.stage_q\\\[0\\\]/D" $line]} {
        continue
    }
    lappend setup_faults $line
}
if {[llength $setup_faults] > 0} {
    puts $setup_report
    error "place: check_setup reports [llength $setup_faults] unconstrained endpoints or clocking faults"
}

# Report setup at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 3 > $reports/4_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/4_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt

# Summarize
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set summary [open $reports/4_place_summary.txt w]
puts $summary [format "level            %s" $level]
puts $summary [format "die              %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "core             %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "cells            %d" $cells]
puts $summary [format "cell area        %.0f um2" $cell_area]
puts $summary [format "macro area       %.0f um2" $macro_area]
puts $summary [format "utilization      %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach group [concat [lmap clock [all_clocks] {get_name $clock}] asynchronous] {
    set path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -path_group $group]
    if {$path ne ""} {
        puts $summary [format "%-16s %.3f ns at %s" "WNS $group" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
puts $summary [format "setup WNS        %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup TNS        %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS         %.3f ns (ideal clock)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "violations       %d slew, %d capacitance, %d fanout" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# Measure the top's west strip and east region by their rows
set row_area [dict create]
set west_edge 0
foreach row [$block getRows] {
    if {[regexp {_(west|east)$} [$row getName] -> side]} {
        set box [$row getBBox]
        dict incr row_area $side [expr {[$box dx] * [$box dy]}]
        if {$side eq "west"} {
            set west_edge [expr {max($west_edge, [$box xMax])}]
        }
    }
}
if {[dict size $row_area] > 0} {
    set used [dict create west 0 east 0]
    set count [dict create west 0 east 0]
    set strangers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set side [expr {[[$inst getBBox] xMin] < $west_edge ? "west" : "east"}]
        dict incr used $side [expr {[$master getWidth] * [$master getHeight]}]
        dict incr count $side
        set name [$inst getName]
        if {$side eq "west" && [string match u_* $name] && ![string match u_ingress.* $name]} {
            incr strangers
        }
    }
    foreach side {west east} {
        puts $summary [format "%-16s %d cells, %.1f %% of its rows" "$side rows" [dict get $count $side] \
            [expr {100.0 * [dict get $used $side] / [dict get $row_area $side]}]]
    }
    puts $summary [format "west strip       %d named cells of units other than the ingress" $strangers]
}
close $summary
report_wns
report_tns
report_design_area

write_checkpoint 4_place
write_def $results/4_place.def

# Picture of the placed level
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/scripts/picture.py $results/4_place.def $reports/4_place.png \
    $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)

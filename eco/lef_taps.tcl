# Bethel-DFE supply taps in the hand-off abstract
#
# write_abstract_lef covers every occupied layer with one obstruction over
# the whole die, the supply pins included. This cuts the TopMetal2
# obstruction back around the TopMetal2 pins of VDD and VSS, so that each
# tap can be reached from the die edge.

foreach name {LEF_IN LEF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "taps: $name is not set"
    }
}
set layer TopMetal2
set input [open $::env(LEF_IN)]
set lines [split [read $input] "\n"]
close $input

# Supply pins on the layer
set pins {}
set pin ""
set port_layer ""
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {$pin in {VDD VSS} && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set port_layer $name
    } elseif {$pin in {VDD VSS} && $port_layer eq $layer
        && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        lappend pins [list $pin $x0 $y0 $x1 $y1]
    }
}
if {[llength $pins] == 0} {
    error "taps: $::env(LEF_IN) has no $layer pin of VDD or VSS"
}

# The obstruction on the layer, which must be one rectangle
set start [lsearch -regexp $lines {^\s*OBS\s*$}]
if {$start < 0} {
    error "taps: $::env(LEF_IN) has no OBS section"
}
set found -1
for {set index $start} {$index < [llength $lines]} {incr index} {
    if {[regexp "^\\s*LAYER\\s+$layer\\s*;" [lindex $lines $index]]} {
        set found $index
        break
    }
    if {[regexp {^\s*END\s*$} [lindex $lines $index]]} {
        break
    }
}
if {$found < 0} {
    error "taps: the OBS section has no $layer layer"
}
if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} [lindex $lines $found+1] -> ox0 oy0 ox1 oy1]
    || [regexp {^\s*RECT} [lindex $lines $found+2]]} {
    error "taps: the $layer obstruction is not one rectangle"
}

# Split the obstruction at every pin edge, and keep each strip's part
# outside the pins
set edges [list $ox0 $ox1]
foreach pin $pins {
    lassign $pin name x0 y0 x1 y1
    if {$x0 < $ox0 || $x1 > $ox1 || $y0 < $oy0 || $y1 > $oy1} {
        error "taps: $name pin ($x0 $y0 $x1 $y1) lies outside the obstruction"
    }
    lappend edges $x0 $x1
}
set edges [lsort -real -unique $edges]
set rects {}
foreach strip_x0 [lrange $edges 0 end-1] strip_x1 [lrange $edges 1 end] {
    set covered {}
    foreach pin $pins {
        lassign $pin name x0 y0 x1 y1
        if {$x0 < $strip_x1 && $x1 > $strip_x0} {
            lappend covered [list $y0 $y1]
        }
    }
    set y $oy0
    foreach span [lsort -real -index 0 $covered] {
        lassign $span y0 y1
        if {$y0 > $y} {
            lappend rects [list $strip_x0 $y $strip_x1 $y0]
        }
        set y [expr {max($y, $y1)}]
    }
    if {$y < $oy1} {
        lappend rects [list $strip_x0 $y $strip_x1 $oy1]
    }
}
set indent [lindex [regexp -inline {^\s*} [lindex $lines $found+1]] 0]
set new_lines [lmap rect $rects {format "%sRECT  %s %s %s %s ;" $indent {*}$rect}]
set lines [concat [lrange $lines 0 $found] $new_lines [lrange $lines $found+2 end]]
puts "taps: [llength $pins] $layer supply pins cut out of the obstruction, which is now [llength $rects] rectangles"

set output [open $::env(LEF_OUT) w]
puts -nonewline $output [join $lines "\n"]
close $output
puts "taps: wrote $::env(LEF_OUT)"

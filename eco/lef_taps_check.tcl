# Bethel-DFE check of the supply taps in an abstract
#
# Reads the abstract into a fresh database and fails unless each rail has
# TAP_COUNT pins on TopMetal2 that reach the south edge with no obstruction
# of the abstract over them.

foreach name {TECH_LEF LEF_IN MACRO TAP_COUNT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "tap check: $name is not set"
    }
}
read_lef $::env(TECH_LEF)
read_lef $::env(LEF_IN)
set master [[ord::get_db] findMaster $::env(MACRO)]
if {$master eq "NULL"} {
    error "tap check: $::env(LEF_IN) holds no macro $::env(MACRO)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {box} {
    global dbu
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.2f [expr {double($value) / $dbu}]}]
}

# Obstructions on the tap layer
set obstructions {}
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend obstructions $box
    }
}

# Each rail's pins
set faults 0
foreach net {VDD VSS} use {POWER GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
        puts "tap check: no pin $net"
        incr faults
        continue
    }
    if {[$mterm getSigType] ne $use} {
        puts "tap check: $net is a [$mterm getSigType] pin, not $use"
        incr faults
    }
    set taps 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set covered {}
            foreach obstruction $obstructions {
                if {[$obstruction xMin] < [$box xMax] && [$obstruction xMax] > [$box xMin]
                    && [$obstruction yMin] < [$box yMax] && [$obstruction yMax] > [$box yMin]} {
                    lappend covered [microns $obstruction]
                }
            }
            set state "open"
            if {$layer ne "TopMetal2"} {
                set state "not on TopMetal2"
            } elseif {[$box yMin] != 0} {
                set state "off the south edge"
            } elseif {$covered ne ""} {
                set state "covered by the obstruction at [join $covered {, }]"
            } else {
                incr taps
            }
            puts "tap check: $net $use $layer [microns $box] um, $state"
        }
    }
    if {$taps != $::env(TAP_COUNT)} {
        puts "tap check: $net has $taps open taps at the south edge, not $::env(TAP_COUNT)"
        incr faults
    }
}
if {$faults > 0} {
    error "tap check: $faults faults in $::env(LEF_IN)"
}
puts "tap check: every tap of $::env(LEF_IN) is open at the south edge"

# Bethel-DFE block master antenna update

source [file join [file dirname [info script]] lef_pins.tcl]

# Check the inputs
foreach name {ANTENNA_ODB ANTENNA_ODB_OUT ANTENNA_MACRO_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "antenna: $name is not set"
    }
}
if {![file readable $::env(ANTENNA_ODB)]} {
    error "antenna: cannot read $::env(ANTENNA_ODB)"
}
read_db $::env(ANTENNA_ODB)
set db [ord::get_db]
set tech [$db getTech]

# Copy each pin's values into the master that the database holds. The
# database keeps the masters as they were read at floorplan, and
# check_antennas reads them from there, not from the LEF files.
foreach path $::env(ANTENNA_MACRO_LEFS) {
    set macros [lindex [parse_lef $path] 0]
    dict for {macro pins} $macros {
        set master [$db findMaster $macro]
        if {$master eq "NULL"} {
            error "antenna: $path gives $macro, which $::env(ANTENNA_ODB) does not hold"
        }

        # Refuse a master that was updated before, since diffusion entries add up
        set mark [odb::dbStringProperty_find $master pin_antenna]
        if {$mark ne "NULL"} {
            error "antenna: $macro was updated before, from [$mark getValue]"
        }
        foreach mterm [$master getMTerms] {
            if {![dict exists $pins [$mterm getName]]} {
                error "antenna: $macro pin [$mterm getName] is not in $path"
            }
        }

        set gates 0
        set diffs 0
        dict for {name values} $pins {
            set mterm [$master findMTerm $name]
            if {$mterm eq "NULL"} {
                error "antenna: $path gives $macro pin $name, which the database master lacks"
            }
            set layer [$tech findLayer [dict get $values layer]]
            if {$layer eq "NULL"} {
                error "antenna: $macro pin $name is on unknown layer [dict get $values layer]"
            }
            if {[dict get $values gate_given]} {
                if {[$mterm hasDefaultAntennaModel]} {
                    error "antenna: $macro pin $name already has an antenna model"
                }
                set model [$mterm createDefaultAntennaModel]
                $model addGateAreaEntry [dict get $values gate] $layer
                incr gates
            }
            if {[dict get $values diff] > 0.0} {
                $mterm addDiffAreaEntry [dict get $values diff] $layer
                incr diffs
            }
        }
        odb::dbStringProperty_create $master pin_antenna $path
        puts "antenna: $macro, $gates gate areas and $diffs diffusion areas from $path"
    }
}

write_db $::env(ANTENNA_ODB_OUT)
puts "antenna: wrote $::env(ANTENNA_ODB_OUT)"

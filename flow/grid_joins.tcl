source [file join [file dirname [info script]] sensor_supply.tcl]
source [file join [file dirname [info script]] array_straps.tcl]

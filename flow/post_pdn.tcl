source [file join [file dirname [info script]] pad_straps.tcl]
source [file join [file dirname [info script]] check_supply.tcl]

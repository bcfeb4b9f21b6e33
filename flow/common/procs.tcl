# Procedures shared by the hooks of both levels
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] clock.tcl]

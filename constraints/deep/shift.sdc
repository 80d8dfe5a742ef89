# Scan shift, deep build
source [file join [file dirname [info script]] .. shift.sdc]

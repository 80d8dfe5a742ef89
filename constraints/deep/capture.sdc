# Scan capture, deep build
source [file join [file dirname [info script]] .. capture.sdc]

set mode capture
source [file join [file dirname [info script]] crossbeam_stab.sdc]

set mode func
source [file join [file dirname [info script]] crossbeam_stab.sdc]

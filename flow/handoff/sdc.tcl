set corners slow
source [file join [file dirname [info script]] load.tcl]

write_sdc -no_timestamp $out/${design}_$::env(SIGNOFF_MODE).sdc

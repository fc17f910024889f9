source [file join [file dirname [info script]] database.tcl]

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)

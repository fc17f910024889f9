# One corner is loaded in the session. With both loaded, the fast model took
# the slow corner's minimum period.
source [file join [file dirname [info script]] database.tcl]

write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_OUT)

source [file join [file dirname [info script]] hold_delay_cells.tcl]
source [file join [file dirname [info script]] $::env(POST_CTS_BASE)]

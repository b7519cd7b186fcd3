source [file join [file dirname [info script]] top_grt_layers.tcl]
source [file join [file dirname [info script]] hold_delay_cells.tcl]

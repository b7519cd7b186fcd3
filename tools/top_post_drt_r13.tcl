# the detailed route step sets no barred cells, so the repair below would take any cell of the library
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] top_post_drt.tcl]

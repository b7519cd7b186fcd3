# release 1.3: spare groups first, so that the chains take their flip-flops
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] top_post_global_place_r12.tcl]

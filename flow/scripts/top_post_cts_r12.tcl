# release 1.2: the registers that capture partition outputs are clocked earlier before timing repair
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] top_early_clock.tcl]
source [file join [file dirname [info script]] post_cts.tcl]

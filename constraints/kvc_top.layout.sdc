source constraints/kvc_top.func.sdc

# scan paths share the tree with mission paths, so the layout leaves scan_en free, which sign-off's
# mission mode holds at 0, and the chains get hold repair
unset_case_analysis [get_ports scan_en]

# scan_en changes only at the shift clock, a tenth of the mission clock, and sign-off's shift mode
# times it there
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]

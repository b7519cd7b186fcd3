# routed top: repair slew, load, setup and hold on extracted parasitics, then route and extract again
repair_routed_timing -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)]

# release 1.3's top: the routed top's repair runs with the barred cells set, so that the library's delay
# cells serve only the hold repair of the tree and global route stages (top_post_drt_r13.tcl)
R13_TOP_PNR_FLOW_VARS = $(PNR_FLOW_VARS) PRE_GLOBAL_ROUTE_TCL=$(abspath $(TOOLS_DIR)/top_pre_grt.tcl) \
  POST_DETAIL_ROUTE_TCL=$(abspath $(TOOLS_DIR)/top_post_drt_r13.tcl)
R13_TOP_TOOL_HOOKS = $(abspath $(addprefix $(TOOLS_DIR)/,r13.mk top_pre_grt.tcl top_post_drt_r13.tcl))

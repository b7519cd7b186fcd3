top_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BANK_VIEWS ?= $(top_root)/build/top_flow/placeholder

export DESIGN_NAME = kvc_top
export DESIGN_NICKNAME = kvc_top
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export NUM_CORES = 4

# synthesis, with the partition as a black box
export SYNTH_NETLIST_FILES = $(top_root)/build/top_flow/synth/kvc_top.v
export SDC_FILE = $(top_root)/constraints/kvc_top.layout.sdc
export ADDITIONAL_LEFS = $(TOP_BANK_VIEWS)/kvc_bank.lef \
	$(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TOP_MACRO_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(TOP_BANK_VIEWS)/kvc_bank_ss.lib $(TOP_MACRO_LIB_FILES)
export ADDITIONAL_GDS = $(TOP_BANK_VIEWS)/kvc_bank.gds
export GDS_ALLOW_EMPTY = fake.*

# corners: slow for setup, fast for hold, each with the partition's own view
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_BANK_VIEWS)/kvc_bank_ss.lib $(TOP_MACRO_LIB_FILES)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_BANK_VIEWS)/kvc_bank_ff.lib $(TOP_MACRO_LIB_FILES)

# floorplan: the die is the bounding box of the L, and the notch lies north-east of the inner corner
include $(top_root)/flow/kvc_top/outline.mk
export DIE_AREA = $(TOP_DIE)
export CORE_AREA = $(TOP_DIE)
export TOP_INNER_CORNER
export TOP_ARM_CHANNEL
export FOOTPRINT_TCL = $(top_root)/flow/scripts/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(top_root)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(top_root)/flow/scripts/top_macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(top_root)/flow/scripts/top_pdn.tcl
export POST_PDN_TCL = $(top_root)/flow/scripts/top_pdn_partitions.tcl

# placement: the arms size the elbow, so the logic is spread out to lower the supply drop;
# the top's scan chains are stitched by location after global placement
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(top_root)/flow/scripts/top_post_global_place.tcl

# tree: port budgets follow it, so timing repair waits for the constraints to be read again
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(top_root)/flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# repair keeps a fifth of each slew and load limit in hand: estimates at global route read the long
# nets into the partitions faster than their extraction does
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# final report: the mesh layers have no resistance in the platform
export PRE_FINAL_REPORT_TCL = $(top_root)/flow/scripts/top_final_rc.tcl
export SKIP_REPORT_METRICS = 1

BANK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BANK_SCRIPTS = $(BANK_ROOT)/flow/scripts

export DESIGN_NAME = kvc_bank
export DESIGN_NICKNAME = kvc_bank
export PLATFORM = asap7

# the netlist comes from synthesis and enters the flow as 1_2_yosys.v, so these sources are not read
export VERILOG_FILES = $(BANK_ROOT)/rtl/kvc_bank.sv
export SDC_FILE = $(BANK_ROOT)/constraints/kvc_bank.layout.sdc
export LAYOUT_SDC = $(SDC_FILE)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners: slow for setup, fast for hold
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan: core of 152.064 x 108 um for 54% at the routed database
export DIE_AREA = 0 0 154.224 112.32
export CORE_AREA = 1.08 2.16 153.144 110.16
export FOOTPRINT_TCL = $(BANK_SCRIPTS)/bank_pins.tcl
export POST_FLOORPLAN_TCL = $(BANK_SCRIPTS)/scan_swap.tcl

# macros: two facing pairs at the back, channel between each pair's pin edges
export MACRO_PLACEMENT_TCL = $(BANK_SCRIPTS)/bank_macros.tcl
export BANK_MACRO_CHANNEL = 12.0
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# grid
export PDN_TCL = $(BANK_SCRIPTS)/bank_pdn.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(BANK_SCRIPTS)/bank_scan_stitch.tcl

# tree: port budgets follow it, so timing repair waits for the constraints to be read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# reports
export SKIP_REPORT_METRICS = 1

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT = $(TOOLS_DIR)/synth.tcl
SYNTH_THREADS ?= 4
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT) -threads $(SYNTH_THREADS)
SYNTH_REF = $(SYNTH) ref

# place and route, also as the flow's OpenROAD
PNR ?= /usr/local/bin/laypnr
PNR_THREADS ?= 4
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS)
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR) NUM_CORES=$(PNR_THREADS)

# the top's repairs from global route on take no cures against neighbours' noise (top_pre_grt.tcl),
# and the routed top is repaired on its extracted parasitics (top_post_drt.tcl)
TOP_PNR_FLOW_VARS = $(PNR_FLOW_VARS) PRE_GLOBAL_ROUTE_TCL=$(abspath $(TOOLS_DIR)/top_pre_grt.tcl) \
  POST_DETAIL_ROUTE_TCL=$(abspath $(TOOLS_DIR)/top_post_drt.tcl)

# simulation
SIM ?= poppy
SIM_RUN = $(SIM) sim

# equivalence
EQUIV ?= eqcheck
EQUIV_RUN = $(EQUIV) --config
EQUIV_JOB = $(TOOLS_DIR)/eqcheck/kvc_bank.yaml
EQUIV_PREPARE = $(TOOLS_DIR)/eqcheck/prepare.sh

# every bench run of the top in the simulator, beside the sign-off command's runs in Verilator
BENCH_SIM = $(PYTHON) $(TOOLS_DIR)/bench_sim.py

# scan flush and the four-state check after reset, in the simulator
SCAN_SIM = $(PYTHON) $(TOOLS_DIR)/scan_sim.py

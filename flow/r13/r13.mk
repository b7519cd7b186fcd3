# release 1.3: release 1.2's function laid out anew at both levels with spare groups, on release 1.2's
# outline, pins and floorplan. Its RTL is release 1.2's; its bench patches add tests.
R13_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
R13_BUILD = $(abspath $(or $(BUILD),$(R13_ROOT)/build))/r13
R13_PATCH_DIR ?= $(R13_ROOT)/eco/r1.3
R13_PATCHES = $(sort $(wildcard $(R13_PATCH_DIR)/*.patch))
R13_SRC = $(R13_BUILD)/src
R13_LAYOUT_SETTINGS = $(R13_ROOT)/flow/r13/layout.mk
include $(R13_LAYOUT_SETTINGS)
include $(R13_ROOT)/tools/r13.mk

$(eval $(call content_stamp,$(R13_BUILD)/stamps/src.md5,$(R13_PATCHES) $(R12_SRC)/patched.md5))

$(R13_SRC)/patched.md5: $(R13_BUILD)/stamps/src.md5
	rm -rf $(R13_SRC)
	mkdir -p $(R13_SRC)
	cp -r $(R12_SRC)/rtl $(R12_SRC)/tb $(R13_SRC)
	for patch in $(R13_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(R13_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(R13_SRC) && find rtl tb -type f | LC_ALL=C sort | xargs md5sum > $@

.PHONY: r13-src
r13-src: r12-src $(R13_SRC)/patched.md5

# partition
R13_BANK_RTL = $(patsubst $(R12_SRC)/%,$(R13_SRC)/%,$(R12_BANK_RTL))
R13_BANK_BUILD = $(R13_BUILD)/bank_flow
R13_BANK_RESULTS = $(R13_BANK_BUILD)/orfs/results/asap7/kvc_bank/base
R13_BANK_ABSTRACT = $(R13_BANK_BUILD)/abstract
R13_SCRIPTS = $(R13_ROOT)/flow/scripts
R13_BANK_PLACE = $(R13_SCRIPTS)/bank_post_global_place_r13.tcl
R13_COMMON_HOOKS = $(addprefix $(R13_SCRIPTS)/,spare_cells.tcl hold_delay_cells.tcl post_cts_r13.tcl) $(R13_LAYOUT_SETTINGS)
R13_BANK_VARS = BANK_BUILD=$(R13_BANK_BUILD) BANK_RTL="$(R13_BANK_RTL)" POST_GLOBAL_PLACE_TCL=$(R13_BANK_PLACE) \
  POST_PDN_TCL=$(R12_BANK_FOOT) BANK_CHANNEL_FOOT=$(R12_BANK_CHANNEL_FOOT) BANK_DONT_USE="$(R13_DONT_USE)" \
  BUFFER_PORTS_ARGS="-buffer_cell $(R12_BANK_PORT_BUFFER)" POST_CTS_TCL=$(R13_SCRIPTS)/post_cts_r13.tcl \
  POST_CTS_BASE=post_cts.tcl PRE_GLOBAL_ROUTE_TCL=$(R13_SCRIPTS)/hold_delay_cells.tcl \
  HOLD_DELAY_CELLS="$(R13_HOLD_DELAY_CELLS)" $(R13_SPARE_VARS) HOLD_SLACK_MARGIN=$(R13_BANK_HOLD_MARGIN) \
  BANK_HOOKS="$(filter-out %/bank_scan_stitch.tcl,$(BANK_HOOKS)) $(R12_BANK_STITCH) $(R12_BANK_FOOT) $(R13_BANK_PLACE) \
    $(R13_COMMON_HOOKS)"

.PHONY: r13-bank-synth r13-bank-place r13-bank-cts r13-bank-grt r13-bank-route r13-bank-abstract
r13-bank-synth r13-bank-place r13-bank-cts r13-bank-grt r13-bank-route: r13-bank-%: r13-src
	$(MAKE) --no-print-directory bank-$* $(R13_BANK_VARS)

r13-bank-abstract: r13-src
	$(MAKE) --no-print-directory bank-abstract $(R13_BANK_VARS)
	cp $(R13_BANK_RESULTS)/6_final.gds $(R13_BANK_ABSTRACT)/kvc_bank.gds

# top
R13_TOP_RTL = $(patsubst $(R12_SRC)/%,$(R13_SRC)/%,$(R12_TOP_RTL))
R13_TOP_BUILD = $(R13_BUILD)/top_flow
R13_TOP_RESULTS = $(R13_TOP_BUILD)/orfs/results/asap7/kvc_top/base
R13_TOP_ABSTRACT = $(R13_TOP_BUILD)/abstract
R13_TOP_PLACE = $(R13_SCRIPTS)/top_post_global_place_r13.tcl
R13_TOP_HOOKS = $(addprefix $(R13_SCRIPTS)/,top_post_cts_r12.tcl top_early_clock.tcl top_grt_layers.tcl \
  top_post_global_place_r12.tcl top_grt_r13.tcl) $(R13_TOP_PLACE) $(R13_COMMON_HOOKS) $(R13_TOP_TOOL_HOOKS)
R13_TOP_VARS = TOP_BUILD=$(R13_TOP_BUILD) TOP_RTL="$(R13_TOP_RTL)" TOP_BANK_ABSTRACT=$(R13_BANK_ABSTRACT) \
  TOP_BANK_GDS=$(R13_BANK_RESULTS)/6_final.gds POST_CTS_TCL=$(R13_SCRIPTS)/post_cts_r13.tcl \
  POST_CTS_BASE=top_post_cts_r12.tcl TOP_EXTRA_HOOKS="$(R13_TOP_HOOKS)" TOP_EARLY_PS=90 TOP_EARLY_MARGIN_PS=100 \
  TOP_EARLY_HOLD_PS=45 TOP_DONT_USE="$(R13_DONT_USE)" BUFFER_PORTS_ARGS="-buffer_cell $(R13_TOP_PORT_BUFFER)" \
  TOP_SCAN_BY_BRANCH=$(R12_TOP_SCAN_BY_BRANCH) TOP_GRT_SETTINGS=$(R13_SCRIPTS)/top_grt_r13.tcl \
  TOP_UPPER_ADJUSTMENT=$(R12_TOP_UPPER_ADJUSTMENT) POST_GLOBAL_PLACE_TCL=$(R13_TOP_PLACE) \
  HOLD_DELAY_CELLS="$(R13_HOLD_DELAY_CELLS)" $(R13_SPARE_VARS) HOLD_SLACK_MARGIN=$(R13_TOP_HOLD_MARGIN) \
  TOP_PNR_FLOW_VARS="$(R13_TOP_PNR_FLOW_VARS)"

.PHONY: r13-top-synth r13-top-place r13-top-cts r13-top-grt r13-top-route r13-top-abstract
r13-top-synth r13-top-place r13-top-cts r13-top-grt r13-top-route r13-top-abstract: r13-top-%: r13-src
	$(MAKE) --no-print-directory top-$* $(R13_TOP_VARS)

# CI: the partition through placement with its equivalence, and the early sign-off of both levels
.PHONY: r13-bank-equivalence r13-bank-early r13-top-early
r13-bank-equivalence: r13-bank-place
	$(MAKE) --no-print-directory bank-equivalence $(R13_BANK_VARS)

r13-bank-early: r13-bank-place
	cd $(R13_ROOT) && $(SIGNOFF) run signoff/kvc_bank_r13.toml --early $(R13_BANK_RESULTS)/3_place.def \
	  --out build/r13/bank_early

r13-top-early: r13-src
	$(MAKE) --no-print-directory top-early $(R13_TOP_VARS) TOP_EARLY_CONFIG=signoff/kvc_top_r13.toml \
	  TOP_EARLY_OUT=build/r13/top_early

# the project's own checks on release 1.3's layouts and sign-off reports
R13_SIGNOFF_BANK = $(R13_ROOT)/build/signoff/kvc_bank_r13
R13_SIGNOFF_TOP = $(R13_ROOT)/build/signoff/kvc_top_r13
R13_CHECKS_BUILD = $(R13_BUILD)/checks

.PHONY: flat-timing-r13 scan-flush-r13 xcheck-r13 r13-routed-check r13-lef-check r13-spare-check targets-check-r13 \
  r13-probe r13-bank-power
flat-timing-r13:
	$(MAKE) --no-print-directory flat-timing FLAT_BANK_OUT=$(R13_SIGNOFF_BANK) FLAT_TOP_OUT=$(R13_SIGNOFF_TOP) \
	  FLAT_BUILD=$(R13_BUILD)/flat

scan-flush-r13:
	$(MAKE) --no-print-directory scan-flush SCAN_BANK_NETLIST=$(R13_BANK_RESULTS)/6_final.v \
	  SCAN_TOP_NETLIST=$(R13_TOP_RESULTS)/6_final.v SCAN_BUILD=$(R13_BUILD)/scan_sim

xcheck-r13:
	$(MAKE) --no-print-directory xcheck-netlist SCAN_BANK_NETLIST=$(R13_BANK_RESULTS)/6_final.v \
	  SCAN_TOP_NETLIST=$(R13_TOP_RESULTS)/6_final.v XCHECK_BUILD=$(R13_BUILD)/xcheck

r13-routed-check:
	cd $(R13_ROOT) && $(PYTHON) flow/checks/floorplan_check.py --def $(R13_BANK_RESULTS)/6_final.def \
	  --config $(BANK_FLOW_DIR)/config.mk --routed
	cd $(R13_ROOT) && $(PYTHON) flow/checks/top_floorplan_check.py --def $(R13_TOP_RESULTS)/6_final.def \
	  --lef $(R13_BANK_ABSTRACT)/kvc_bank.lef --corner "$(TOP_INNER_CORNER)" --routed --bank-def $(R13_BANK_RESULTS)/6_final.def

# the new layouts keep release 1.2's outline and pins at both levels, so they drop into the chip in its place
r13-lef-check:
	cd $(R13_ROOT) && $(PYTHON) flow/checks/lef_compare.py --macro kvc_bank --released $(R12_BANK_ABSTRACT)/kvc_bank.lef \
	  --new $(R13_BANK_ABSTRACT)/kvc_bank.lef
	cd $(R13_ROOT) && $(PYTHON) flow/checks/lef_compare.py --macro kvc_top --released $(R12_TOP_ABSTRACT)/kvc_top.lef \
	  --new $(R13_TOP_ABSTRACT)/kvc_top.lef

# the spare groups of both routed levels: complete, tied, clocked and chained, their share of the standard-cell
# area, and the reach from every cell to a complete group
R13_TOP_MACRO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_256x32.lef fakeregfile_128x64.lef)
r13-spare-check:
	cd $(R13_ROOT) && $(PYTHON) flow/checks/spare_check.py --def $(R13_BANK_RESULTS)/6_final.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
	cd $(R13_ROOT) && $(PYTHON) flow/checks/spare_check.py --def $(R13_TOP_RESULTS)/6_final.def \
	  --lef $(R13_BANK_ABSTRACT)/kvc_bank.lef $(addprefix --lef ,$(R13_TOP_MACRO_LEFS))

targets-check-r13:
	mkdir -p $(R13_CHECKS_BUILD)
	rm -f $(R13_CHECKS_BUILD)/hazard_timing.txt
	$(if $(wildcard $(R13_TOP_RESULTS)/6_final.odb),cd $(R13_ROOT) && TOP_ODB=$(R13_TOP_RESULTS)/6_final.odb \
	  TOP_SPEF=$(R13_TOP_RESULTS)/6_final.spef \
	  TOP_MACRO_LIBS="$(filter-out $(TOP_BANK_VIEWS)/%,$(TOP_MACRO_LIBS)) $(R13_BANK_ABSTRACT)/kvc_bank_ss.lib" \
	  $(PNR_RUN) flow/checks/hazard_timing.tcl > $(R13_CHECKS_BUILD)/hazard_timing.txt 2>&1)
	cd $(R13_ROOT) && $(PYTHON) flow/checks/targets_check.py --timing $(R13_CHECKS_BUILD)/hazard_timing.txt \
	  --bank-report build/signoff/kvc_bank_r13/report.json --top-report build/signoff/kvc_top_r13/report.json \
	  $$(for log in build/signoff/kvc_top_r13/bench/*.log; do echo --bench-log $$log; done)

r13-probe: r13-src
	cd $(R13_ROOT) && $(BENCH_SIM) --design designs/kvc_top_r13.json --top kvc_probe_top \
	  --file build/r13/src/tb/kvc_tb_probe.sv --run +test=age_limit --run +test=hazards --run +test=wait_limits \
	  --out $(R13_BUILD)/probe

r13-bank-power: r13-src
	cd $(R13_ROOT) && $(SIGNOFF) run signoff/kvc_bank_r13_workload.toml --only power --out build/signoff/kvc_bank_r13_workload
	cd $(R13_ROOT) && $(PYTHON) flow/checks/partition_power.py --report build/signoff/kvc_bank_r13_workload/report.json \
	  --config signoff/kvc_top_r13.toml

# hold repair cells of both routed levels: every delay cell and every cell named as a hold buffer
r13-hold-check:
	cd $(R13_ROOT) && $(PYTHON) flow/checks/hold_cells.py --netlist $(R13_BANK_RESULTS)/6_final.v --level partition --max 500
	cd $(R13_ROOT) && $(PYTHON) flow/checks/hold_cells.py --netlist $(R13_TOP_RESULTS)/6_final.v --level top --max 1400

# the routed top with its spare groups marked, for the run record
PYTHON_EXE ?= python3
.PHONY: r13-spare-picture
r13-spare-picture:
	cd $(R13_ROOT) && $(PYTHON_EXE) flow/scripts/spare_picture.py --def $(R13_TOP_RESULTS)/6_final.def \
	  --lef $(R13_BANK_ABSTRACT)/kvc_bank.lef $(addprefix --lef ,$(R13_TOP_MACRO_LEFS)) --out $(R13_BUILD)/top_spares.png

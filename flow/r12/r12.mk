# release 1.2: release 1.1's function with clock gates and macro clock gates, laid out anew at both levels
# on release 1.1's floorplan. Its sources are release 1.1's with this release's patches on a copy.
R12_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
R12_BUILD = $(abspath $(or $(BUILD),$(R12_ROOT)/build))/r12
R12_PATCH_DIR ?= $(R12_ROOT)/eco/r1.2
R12_PATCHES = $(sort $(wildcard $(R12_PATCH_DIR)/*.patch))
R12_SRC = $(R12_BUILD)/src
R12_LAYOUT_SETTINGS = $(R12_ROOT)/flow/r12/layout.mk
include $(R12_LAYOUT_SETTINGS)

$(eval $(call content_stamp,$(R12_BUILD)/stamps/src.md5,$(R12_PATCHES) $(R11_SRC)/patched.md5))

$(R12_SRC)/patched.md5: $(R12_BUILD)/stamps/src.md5
	@test -n "$(R12_PATCHES)" || { echo "no patch in $(R12_PATCH_DIR)"; exit 1; }
	rm -rf $(R12_SRC)
	mkdir -p $(R12_SRC)
	cp -r $(R11_SRC)/rtl $(R11_SRC)/tb $(R12_SRC)
	for patch in $(R12_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(R12_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(R12_SRC) && find rtl tb -type f | LC_ALL=C sort | xargs md5sum > $@

.PHONY: r12-src
r12-src: $(R11_SRC)/patched.md5 $(R12_SRC)/patched.md5

# both levels are laid out anew by the frozen flows, run on this release's sources in folders of its own;
# each flow takes this release's choices by variables, so the frozen layouts keep their scripts and settings
R12_BANK_RTL = $(addprefix $(R12_SRC)/rtl/,kvc_pkg.sv kvc_clock_gate.sv kvc_bank_arbiter.sv kvc_bank_fill_buffer.sv \
  kvc_bank_parity_check.sv kvc_bank_parity_gen.sv kvc_bank_req_buffer.sv kvc_bank_skid.sv kvc_sram_256x256.sv kvc_bank.sv)
R12_BANK_BUILD = $(R12_BUILD)/bank_flow
R12_BANK_RESULTS = $(R12_BANK_BUILD)/orfs/results/asap7/kvc_bank/base
R12_BANK_ABSTRACT = $(R12_BANK_BUILD)/abstract

# the partition's chains keep each clock branch's flops together
R12_BANK_STITCH = $(R12_ROOT)/flow/scripts/bank_scan_stitch_branches.tcl
R12_BANK_FOOT = $(R12_ROOT)/flow/scripts/bank_channel_foot.tcl
R12_BANK_VARS = BANK_BUILD=$(R12_BANK_BUILD) BANK_RTL="$(R12_BANK_RTL)" POST_GLOBAL_PLACE_TCL=$(R12_BANK_STITCH) \
  POST_PDN_TCL=$(R12_BANK_FOOT) BANK_CHANNEL_FOOT=$(R12_BANK_CHANNEL_FOOT) BANK_DONT_USE="$(R12_DONT_USE)" \
  BUFFER_PORTS_ARGS="-buffer_cell $(R12_BANK_PORT_BUFFER)" \
  BANK_HOOKS="$(filter-out %/bank_scan_stitch.tcl,$(BANK_HOOKS)) $(R12_BANK_STITCH) $(R12_BANK_FOOT) $(R12_LAYOUT_SETTINGS)"

.PHONY: r12-bank-synth r12-bank-place r12-bank-grt r12-bank-route r12-bank-abstract
r12-bank-synth r12-bank-place r12-bank-grt r12-bank-route: r12-bank-%: r12-src
	$(MAKE) --no-print-directory bank-$* $(R12_BANK_VARS)

# the top's sign-off reads the partition's layout beside its views
r12-bank-abstract: r12-src
	$(MAKE) --no-print-directory bank-abstract $(R12_BANK_VARS)
	cp $(R12_BANK_RESULTS)/6_final.gds $(R12_BANK_ABSTRACT)/kvc_bank.gds

# the top reads this release's partition views; the gates of the registers that capture partition outputs
# move up the tree after it is built (top_early_clock.tcl), planned as 45 ps at the fast corner from release
# 1.1's routed top, by at most 90 ps at the slow corner and keeping 100 ps of setup slack at the placement's
# estimate
R12_TOP_RTL = $(R12_SRC)/rtl/kvc_pkg.sv \
  $(addprefix $(R12_SRC)/rtl/,$(filter-out kvc_pkg.sv kvc_bank%.sv kvc_sram_256x256.sv,$(notdir $(TOP_RTL)))) \
  $(R12_SRC)/rtl/kvc_bank.sv
R12_TOP_BUILD = $(R12_BUILD)/top_flow
R12_TOP_RESULTS = $(R12_TOP_BUILD)/orfs/results/asap7/kvc_top/base
R12_TOP_ABSTRACT = $(R12_TOP_BUILD)/abstract
R12_TOP_HOOKS = $(addprefix $(R12_ROOT)/flow/scripts/,top_post_cts_r12.tcl top_early_clock.tcl top_grt_layers.tcl \
  top_post_global_place_r12.tcl)
R12_TOP_VARS = TOP_BUILD=$(R12_TOP_BUILD) TOP_RTL="$(R12_TOP_RTL)" TOP_BANK_ABSTRACT=$(R12_BANK_ABSTRACT) \
  TOP_BANK_GDS=$(R12_BANK_RESULTS)/6_final.gds POST_CTS_TCL=$(R12_ROOT)/flow/scripts/top_post_cts_r12.tcl \
  TOP_EXTRA_HOOKS="$(R12_TOP_HOOKS) $(R12_LAYOUT_SETTINGS)" TOP_EARLY_PS=90 TOP_EARLY_MARGIN_PS=100 TOP_EARLY_HOLD_PS=45 \
  TOP_DONT_USE="$(R12_DONT_USE)" BUFFER_PORTS_ARGS="-buffer_cell $(R12_TOP_PORT_BUFFER)" \
  TOP_SCAN_BY_BRANCH=$(R12_TOP_SCAN_BY_BRANCH) TOP_GRT_SETTINGS=$(R12_ROOT)/flow/scripts/top_grt_layers.tcl \
  TOP_UPPER_ADJUSTMENT=$(R12_TOP_UPPER_ADJUSTMENT) \
  POST_GLOBAL_PLACE_TCL=$(R12_ROOT)/flow/scripts/top_post_global_place_r12.tcl

.PHONY: r12-top-synth r12-top-place r12-top-grt r12-top-route r12-top-abstract
r12-top-synth r12-top-place r12-top-grt r12-top-route r12-top-abstract: r12-top-%: r12-src
	$(MAKE) --no-print-directory top-$* $(R12_TOP_VARS)

# CI: the partition through placement with its equivalence, and the early sign-off of both levels
.PHONY: r12-bank-equivalence r12-bank-early r12-top-early
r12-bank-equivalence: r12-bank-place
	$(MAKE) --no-print-directory bank-equivalence $(R12_BANK_VARS)

r12-bank-early: r12-bank-place
	cd $(R12_ROOT) && $(SIGNOFF) run signoff/kvc_bank_r12.toml --early $(R12_BANK_RESULTS)/3_place.def \
	  --out build/r12/bank_early

r12-top-early: r12-src
	$(MAKE) --no-print-directory top-early $(R12_TOP_VARS) TOP_EARLY_CONFIG=signoff/kvc_top_r12.toml \
	  TOP_EARLY_OUT=build/r12/top_early

# the project's own checks on release 1.2's layouts and sign-off reports
R12_SIGNOFF_BANK = $(R12_ROOT)/build/signoff/kvc_bank_r12
R12_SIGNOFF_TOP = $(R12_ROOT)/build/signoff/kvc_top_r12
R12_CHECKS_BUILD = $(R12_BUILD)/checks

.PHONY: flat-timing-r12 scan-flush-r12 xcheck-r12 r12-routed-check r12-lef-check targets-check-r12 r12-probe r12-bank-power
flat-timing-r12:
	$(MAKE) --no-print-directory flat-timing FLAT_BANK_OUT=$(R12_SIGNOFF_BANK) FLAT_TOP_OUT=$(R12_SIGNOFF_TOP) \
	  FLAT_BUILD=$(R12_BUILD)/flat

scan-flush-r12:
	$(MAKE) --no-print-directory scan-flush SCAN_BANK_NETLIST=$(R12_BANK_RESULTS)/6_final.v \
	  SCAN_TOP_NETLIST=$(R12_TOP_RESULTS)/6_final.v SCAN_BUILD=$(R12_BUILD)/scan_sim

xcheck-r12:
	$(MAKE) --no-print-directory xcheck-netlist SCAN_BANK_NETLIST=$(R12_BANK_RESULTS)/6_final.v \
	  SCAN_TOP_NETLIST=$(R12_TOP_RESULTS)/6_final.v XCHECK_BUILD=$(R12_BUILD)/xcheck

r12-routed-check:
	cd $(R12_ROOT) && $(PYTHON) flow/checks/floorplan_check.py --def $(R12_BANK_RESULTS)/6_final.def \
	  --config $(BANK_FLOW_DIR)/config.mk --routed
	cd $(R12_ROOT) && $(PYTHON) flow/checks/top_floorplan_check.py --def $(R12_TOP_RESULTS)/6_final.def \
	  --lef $(R12_BANK_ABSTRACT)/kvc_bank.lef --corner "$(TOP_INNER_CORNER)" --routed --bank-def $(R12_BANK_RESULTS)/6_final.def

# the new layouts keep release 1.1's outline and pins at both levels, so they drop into the chip in its place
r12-lef-check:
	cd $(R12_ROOT) && $(PYTHON) flow/checks/lef_compare.py --macro kvc_bank --released $(R11_ABSTRACT)/kvc_bank.lef \
	  --new $(R12_BANK_ABSTRACT)/kvc_bank.lef
	cd $(R12_ROOT) && $(PYTHON) flow/checks/lef_compare.py --macro kvc_top --released $(R11_TOP_ABSTRACT)/kvc_top.lef \
	  --new $(R12_TOP_ABSTRACT)/kvc_top.lef

targets-check-r12:
	mkdir -p $(R12_CHECKS_BUILD)
	rm -f $(R12_CHECKS_BUILD)/hazard_timing.txt
	$(if $(wildcard $(R12_TOP_RESULTS)/6_final.odb),cd $(R12_ROOT) && TOP_ODB=$(R12_TOP_RESULTS)/6_final.odb \
	  TOP_SPEF=$(R12_TOP_RESULTS)/6_final.spef \
	  TOP_MACRO_LIBS="$(filter-out $(TOP_BANK_VIEWS)/%,$(TOP_MACRO_LIBS)) $(R12_BANK_ABSTRACT)/kvc_bank_ss.lib" \
	  $(PNR_RUN) flow/checks/hazard_timing.tcl > $(R12_CHECKS_BUILD)/hazard_timing.txt 2>&1)
	cd $(R12_ROOT) && $(PYTHON) flow/checks/targets_check.py --timing $(R12_CHECKS_BUILD)/hazard_timing.txt \
	  --bank-report build/signoff/kvc_bank_r12/report.json --top-report build/signoff/kvc_top_r12/report.json \
	  $$(for log in build/signoff/kvc_top_r12/bench/*.log; do echo --bench-log $$log; done)

r12-probe: r12-src
	cd $(R12_ROOT) && $(BENCH_SIM) --design designs/kvc_top_r12.json --top kvc_probe_top \
	  --file build/r12/src/tb/kvc_tb_probe.sv --run +test=age_limit --run +test=hazards --run +test=wait_limits \
	  --out $(R12_BUILD)/probe

# the partition's power under the top bench's workload, which the top's supply analysis and power take for
# each partition, measured again and compared with the value in the top's configuration
r12-bank-power: r12-src
	cd $(R12_ROOT) && $(SIGNOFF) run signoff/kvc_bank_r12_workload.toml --only power --out build/signoff/kvc_bank_r12_workload
	cd $(R12_ROOT) && $(PYTHON) flow/checks/partition_power.py --report build/signoff/kvc_bank_r12_workload/report.json \
	  --config signoff/kvc_top_r12.toml

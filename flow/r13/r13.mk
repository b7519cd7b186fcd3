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
  HOLD_DELAY_CELLS="$(R13_HOLD_DELAY_CELLS)" $(R13_SPARE_VARS) \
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
  TOP_EARLY_HOLD_PS=45 TOP_DONT_USE="$(R13_DONT_USE)" BUFFER_PORTS_ARGS="-buffer_cell $(R12_TOP_PORT_BUFFER)" \
  TOP_SCAN_BY_BRANCH=$(R12_TOP_SCAN_BY_BRANCH) TOP_GRT_SETTINGS=$(R13_SCRIPTS)/top_grt_r13.tcl \
  TOP_UPPER_ADJUSTMENT=$(R12_TOP_UPPER_ADJUSTMENT) POST_GLOBAL_PLACE_TCL=$(R13_TOP_PLACE) \
  HOLD_DELAY_CELLS="$(R13_HOLD_DELAY_CELLS)" $(R13_SPARE_VARS) TOP_PNR_FLOW_VARS="$(R13_TOP_PNR_FLOW_VARS)"

.PHONY: r13-top-synth r13-top-place r13-top-cts r13-top-grt r13-top-route r13-top-abstract
r13-top-synth r13-top-place r13-top-cts r13-top-grt r13-top-route r13-top-abstract: r13-top-%: r13-src
	$(MAKE) --no-print-directory top-$* $(R13_TOP_VARS)

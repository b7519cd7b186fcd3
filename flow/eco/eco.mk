ECO_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ECO_ROOT := $(abspath $(ECO_FLOW_DIR)/../..)

ifeq ($(origin BANK_RESULTS),undefined)
include $(ECO_ROOT)/flow/kvc_bank/flow.mk
endif

PYTHON ?= python3
ECO_BUILD = $(abspath $(or $(BUILD),$(ECO_ROOT)/build))/eco
ECO_PATCH_DIR ?= $(ECO_ROOT)/eco
ECO_PATCHES = $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))

# the frozen sources with the change applied; the frozen tree is only read
ECO_SRC = $(ECO_BUILD)/src
ECO_FROZEN_SOURCES = $(sort $(shell cd $(ECO_ROOT) && find rtl tb -type f))

$(eval $(call content_stamp,$(ECO_BUILD)/stamps/src.md5,$(ECO_PATCHES) $(addprefix $(ECO_ROOT)/,$(ECO_FROZEN_SOURCES))))

$(ECO_SRC)/patched.md5: $(ECO_BUILD)/stamps/src.md5
	@test -n "$(ECO_PATCHES)" || { echo "no patch in $(ECO_PATCH_DIR)"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && find rtl tb -type f | LC_ALL=C sort | xargs md5sum > $@

.PHONY: bank-eco-src
bank-eco-src: $(ECO_SRC)/patched.md5

# synthesis as for the frozen partition, so that registers keep their names; the file list is read
# after patching, because a patch may add a unit
ECO_SYNTH = $(ECO_BUILD)/synth
ECO_NETLIST = $(ECO_SYNTH)/kvc_bank.v
ECO_RTL_LIST = $(addprefix $(ECO_SRC)/rtl/,kvc_pkg.sv kvc_clock_gate.sv) \
  $$(ls $(ECO_SRC)/rtl/kvc_bank_*.sv | LC_ALL=C sort) $(addprefix $(ECO_SRC)/rtl/,kvc_sram_256x256.sv kvc_bank.sv)

$(eval $(call content_stamp,$(ECO_BUILD)/stamps/synth.md5,$(ECO_SRC)/patched.md5 $(BANK_SDC) $(SYNTH_SCRIPT)))

$(ECO_NETLIST): $(ECO_BUILD)/stamps/synth.md5
	mkdir -p $(ECO_SYNTH)
	cd $(ECO_ROOT) && $(SYNTH_RUN) -top kvc_bank -sdc $(BANK_SDC) -out $(ECO_SYNTH) \
	  -macro_lib $(BANK_MACRO_LIB) $(ECO_RTL_LIST) > $(ECO_SYNTH)/synth.log 2>&1
	grep -E "FLOW-04[0-2]" $(ECO_SYNTH)/synth.log

.PHONY: bank-eco-synth
bank-eco-synth: $(ECO_NETLIST)

# the patch on a copy of the routed partition: the cones whose function changed, edited in, placed among
# locked cells and routed; then the stock flow's final stage and GDS. The frozen results are only read.
ECO_WORK = $(ECO_BUILD)/orfs
ECO_RESULTS = $(ECO_WORK)/results/asap7/kvc_bank/eco
ECO_LOGS = $(ECO_WORK)/logs/asap7/kvc_bank/eco
ECO_CONES = $(ECO_BUILD)/cones
# the frozen flow's call and settings, with a work folder of its own (the later WORK_HOME counts)
ECO_ORFS = $(BANK_ORFS) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco
ECO_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(firstword \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib*))) $(BANK_MACRO_LIB)
ECO_SCRIPTS = $(addprefix $(ECO_ROOT)/flow/scripts/,eco_cones.py eco_apply.tcl)

# the frozen netlist and layout count in the stamp but are no prerequisites, so that nothing here
# remakes them
ECO_FROZEN_INPUTS = $(BANK_NETLIST) $(addprefix $(BANK_RESULTS)/6_final.,odb sdc v spef)

$(ECO_BUILD)/stamps/layout.md5: content-changed $(ECO_NETLIST) $(ECO_SCRIPTS) $(BANK_ROOT)/$(BANK_FLOW_DIR)/config.mk \
  $(BANK_ROOT)/tools/tools.mk
	@mkdir -p $(dir $@)
	@md5sum $(filter-out content-changed,$^) $(ECO_FROZEN_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RESULTS)/6_final.gds: $(ECO_BUILD)/stamps/layout.md5
	rm -rf $(ECO_WORK) $(ECO_CONES)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_CONES)
	cd $(ECO_ROOT) && $(PYTHON) flow/scripts/eco_cones.py --frozen $(BANK_NETLIST) --patched $(ECO_NETLIST) \
	  --routed $(BANK_RESULTS)/6_final.v $(addprefix --liberty ,$(ECO_LIBERTY)) --out $(ECO_CONES) \
	  > $(ECO_LOGS)/eco_cones.log 2>&1 || { tail -5 $(ECO_LOGS)/eco_cones.log; exit 1; }
	grep -E "^(endpoints|registers|nets|cells)" $(ECO_CONES)/summary.txt
	cp $(BANK_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_frozen.odb
	for stage in 6_0_frozen 6_1_fill 6_final; do cp $(BANK_RESULTS)/6_final.sdc $(ECO_RESULTS)/$$stage.sdc; done
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=eco_apply \
	  ECO_CHANGES=$(ECO_CONES)/changes.tcl ECO_FROZEN_SPEF=$(BANK_RESULTS)/6_final.spef \
	  ECO_REPORT=$(ECO_BUILD)/eco_report.txt > /dev/null || { tail -20 $(ECO_LOGS)/eco_apply.log; exit 1; }
	cat $(ECO_BUILD)/eco_report.txt
	$(ECO_ORFS) do-6_report > /dev/null || { tail -20 $(ECO_LOGS)/6_report.log; exit 1; }
	$(ECO_ORFS) do-gds > /dev/null || { tail -20 $(ECO_LOGS)/6_1_merge.log; exit 1; }
	rm $(ECO_RESULTS)/6_0_frozen.odb

.PHONY: bank-eco
bank-eco: $(ECO_RESULTS)/6_final.gds

# views of the patched partition, as the frozen partition's
ECO_ABSTRACT = $(ECO_BUILD)/abstract

.PHONY: bank-eco-abstract
bank-eco-abstract: bank-eco
	$(call abstract_views,kvc_bank,$(ECO_RESULTS),$(ECO_ABSTRACT),-bloat_occupied_layers,$(BANK_MACRO_LIB))
	cp $(ECO_RESULTS)/6_final.gds $(ECO_ABSTRACT)/kvc_bank.gds

# the share of cells that the change touched, from the sign-off command's frozen figures
ECO_SIGNOFF_REPORT ?= $(ECO_ROOT)/build/signoff/kvc_bank_eco/report.json

.PHONY: bank-eco-check
bank-eco-check:
	cd $(ECO_ROOT) && $(PYTHON) flow/checks/eco_cells.py --report $(ECO_SIGNOFF_REPORT)

# the project's own checks on the changed design: flat timing across both levels with the changed
# partition's layout and parasitics, and the scan flush through its netlist
.PHONY: flat-timing-eco scan-flush-eco
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_BANK_OUT=$(ECO_ROOT)/build/signoff/kvc_bank_eco \
	  FLAT_TOP_OUT=$(ECO_ROOT)/build/signoff/kvc_top_eco FLAT_BUILD=$(ECO_BUILD)/flat

scan-flush-eco:
	$(MAKE) --no-print-directory scan-flush SCAN_BANK_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_BUILD=$(ECO_BUILD)/scan_sim

# the pipeline model with the age limit, on a copy of the models with the change's own patch (outside
# CI, like make model)
ECO_MODEL = $(ECO_BUILD)/model

.PHONY: model-eco
model-eco:
	rm -rf $(ECO_MODEL)
	mkdir -p $(ECO_MODEL)
	cp -r $(ECO_ROOT)/model $(ECO_MODEL)
	patch -d $(ECO_MODEL) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_ROOT)/eco/model/pipeline.patch
	$(MAKE) --no-print-directory -C $(ECO_MODEL) -f model/model.mk model model-faults

# the probe of the four partitions' beat commands beside the top bench, in the simulator: the wait of
# every move beat from its latest first issue (move_wait_cycles, at most 8) and the cancel chains
.PHONY: eco-probe
eco-probe: bank-eco-src
	cd $(ECO_ROOT) && $(BENCH_SIM) --design designs/kvc_top_eco.json --top kvc_probe_top \
	  --file build/eco/src/tb/kvc_tb_probe.sv --run +test=age_limit --run +test=hazards --out $(ECO_BUILD)/probe

# the top with the changed partition: its routed database with the changed partition's views, the
# nets into the partitions' age pins repaired (those pins load the partition now) and rerouted, and the
# GDS merged with the changed partition's layout
ECO_TOP_WORK = $(ECO_BUILD)/top
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/asap7/kvc_top/eco
ECO_TOP_LOGS = $(ECO_TOP_WORK)/logs/asap7/kvc_top/eco
ECO_TOP_ORFS = $(TOP_ORFS) WORK_HOME=$(ECO_TOP_WORK) FLOW_VARIANT=eco TOP_BANK_VIEWS=$(ECO_ABSTRACT)

# the stage follows the content of its inputs: the routed top, the changed partition's views that the
# top's flow reads, and the stage's scripts and settings. The routed top counts in the stamp but is no
# prerequisite, so that nothing here remakes it.
ECO_TOP_FROZEN_INPUTS = $(addprefix $(TOP_RESULTS)/6_final.,odb sdc spef)
ECO_TOP_INPUTS = $(addprefix $(ECO_ABSTRACT)/kvc_bank,.lef .gds _ss.lib _tt.lib _ff.lib) \
  $(addprefix $(ECO_ROOT)/flow/scripts/,eco_top.tcl extract_spef.tcl) $(TOP_ROOT)/$(TOP_FLOW_DIR)/config.mk \
  $(ECO_ROOT)/tools/tools.mk

$(ECO_BUILD)/stamps/top.md5: content-changed $(ECO_TOP_INPUTS)
	@mkdir -p $(dir $@)
	@md5sum $(filter-out content-changed,$^) $(ECO_TOP_FROZEN_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: top-eco
top-eco: bank-eco-abstract top-route
	$(MAKE) --no-print-directory $(ECO_TOP_RESULTS)/6_final.spef

$(ECO_TOP_RESULTS)/6_final.spef: $(ECO_BUILD)/stamps/top.md5
	rm -rf $(ECO_TOP_WORK)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_LOGS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_0_frozen.odb
	for stage in 6_0_frozen 6_1_fill 6_final; do cp $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/$$stage.sdc; done
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/scripts/eco_top.tcl RUN_LOG_NAME_STEM=eco_top \
	  ECO_FROZEN_SPEF=$(TOP_RESULTS)/6_final.spef ECO_REPORT=$(ECO_BUILD)/eco_top_report.txt > /dev/null \
	  || { tail -20 $(ECO_TOP_LOGS)/eco_top.log; exit 1; }
	cat $(ECO_BUILD)/eco_top_report.txt
	$(ECO_TOP_ORFS) do-6_report > /dev/null || { tail -20 $(ECO_TOP_LOGS)/6_report.log; exit 1; }
	$(ECO_TOP_ORFS) do-gds > /dev/null || { tail -20 $(ECO_TOP_LOGS)/6_1_merge.log; exit 1; }
	rm $(ECO_TOP_RESULTS)/6_0_frozen.odb
	cd $(ECO_ROOT) && SPEF_DB=$(ECO_TOP_RESULTS)/6_final.odb SPEF_CORNER=SS SPEF_OUT=$(ECO_TOP_RESULTS)/6_final.spef \
	  $(PNR_RUN) flow/scripts/extract_spef.tcl > $(ECO_TOP_LOGS)/6_final.spef.log 2>&1

# views of the changed top for the chip, with the changed partition's views
ECO_TOP_ABSTRACT = $(ECO_BUILD)/top_abstract
ECO_TOP_ABSTRACT_LIBS = $(TOP_PLATFORM)/lib/NLDM/fakeram7_256x32.lib $(TOP_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
                        $(ECO_ABSTRACT)/kvc_bank_$$view.lib

.PHONY: top-eco-abstract
top-eco-abstract: top-eco
	$(call abstract_views,kvc_top,$(ECO_TOP_RESULTS),$(ECO_TOP_ABSTRACT),-bloat_factor 10,$(ECO_TOP_ABSTRACT_LIBS))

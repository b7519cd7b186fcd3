# release 1.1: the wait limits, made on release 1.0's routed databases. Its sources are the frozen ones
# with release 1.0's patches and then its own, on a copy; nothing of release 1.0 is changed.
R11_BUILD = $(abspath $(or $(BUILD),$(ECO_ROOT)/build))/eco11
R11_PATCH_DIR ?= $(ECO_ROOT)/eco/r1.1
R11_PATCHES = $(sort $(wildcard $(R11_PATCH_DIR)/*.patch))

R11_SRC = $(R11_BUILD)/src

$(eval $(call content_stamp,$(R11_BUILD)/stamps/src.md5,$(R11_PATCHES) $(ECO_SRC)/patched.md5))

$(R11_SRC)/patched.md5: $(R11_BUILD)/stamps/src.md5
	@test -n "$(R11_PATCHES)" || { echo "no patch in $(R11_PATCH_DIR)"; exit 1; }
	rm -rf $(R11_SRC)
	mkdir -p $(R11_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(R11_SRC)
	for patch in $(R11_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(R11_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(R11_SRC) && find rtl tb -type f | LC_ALL=C sort | xargs md5sum > $@

.PHONY: r11-src
r11-src: $(R11_SRC)/patched.md5

# synthesis of the partition as for the frozen one, so that registers keep their names
R11_SYNTH = $(R11_BUILD)/synth
R11_NETLIST = $(R11_SYNTH)/kvc_bank.v
R11_RTL_LIST = $(addprefix $(R11_SRC)/rtl/,kvc_pkg.sv kvc_clock_gate.sv) \
  $$(ls $(R11_SRC)/rtl/kvc_bank_*.sv | LC_ALL=C sort) $(addprefix $(R11_SRC)/rtl/,kvc_sram_256x256.sv kvc_bank.sv)

$(eval $(call content_stamp,$(R11_BUILD)/stamps/synth.md5,$(R11_SRC)/patched.md5 $(BANK_SDC) $(SYNTH_SCRIPT)))

$(R11_NETLIST): $(R11_BUILD)/stamps/synth.md5
	mkdir -p $(R11_SYNTH)
	cd $(ECO_ROOT) && $(SYNTH_RUN) -top kvc_bank -sdc $(BANK_SDC) -out $(R11_SYNTH) \
	  -macro_lib $(BANK_MACRO_LIB) $(R11_RTL_LIST) > $(R11_SYNTH)/synth.log 2>&1
	grep -E "FLOW-04[0-2]" $(R11_SYNTH)/synth.log

.PHONY: r11-bank-synth
r11-bank-synth: $(R11_NETLIST)

# the top's netlist of release 1.1: the frozen top's netlist with the change edited in, so that only the
# changed cones differ from it (a new synthesis would restructure logic that the change leaves alone);
# the sign-off command proves it equal to the changed RTL
R11_TOP_SYNTH = $(R11_BUILD)/top_synth
R11_TOP_NETLIST = $(R11_TOP_SYNTH)/kvc_top.v
R11_TOP_LIBERTY = $(filter-out $(BANK_MACRO_LIB),$(ECO_LIBERTY)) $(TOP_MACRO_LIBS)

$(eval $(call content_stamp,$(R11_BUILD)/stamps/top_synth.md5,$(TOP_NETLIST) $(ECO_ROOT)/flow/scripts/r11_top_netlist.py))

$(R11_TOP_NETLIST): $(R11_BUILD)/stamps/top_synth.md5
	mkdir -p $(R11_TOP_SYNTH)
	cd $(ECO_ROOT) && $(PYTHON) flow/scripts/r11_top_netlist.py --netlist $(TOP_NETLIST) \
	  $(addprefix --liberty ,$(R11_TOP_LIBERTY)) --out $@

.PHONY: r11-top-synth
r11-top-synth: $(R11_TOP_NETLIST)

# the change on a copy of release 1.0's routed partition: the cones whose function changed from release
# 1.0's netlist, edited in, placed among locked cells and routed; then the final stage and GDS
R11_WORK = $(R11_BUILD)/orfs
R11_RESULTS = $(R11_WORK)/results/asap7/kvc_bank/eco
R11_LOGS = $(R11_WORK)/logs/asap7/kvc_bank/eco
R11_CONES = $(R11_BUILD)/cones
R11_ORFS = $(BANK_ORFS) WORK_HOME=$(R11_WORK) FLOW_VARIANT=eco

# release 1.0's netlist and layout count in the stamp but are no prerequisites, so that nothing here
# remakes them
R11_BASE_INPUTS = $(ECO_NETLIST) $(addprefix $(ECO_RESULTS)/6_final.,odb sdc v spef)

$(R11_BUILD)/stamps/layout.md5: content-changed $(R11_NETLIST) $(ECO_SCRIPTS) $(BANK_ROOT)/$(BANK_FLOW_DIR)/config.mk \
  $(BANK_ROOT)/tools/tools.mk
	@mkdir -p $(dir $@)
	@md5sum $(filter-out content-changed,$^) $(R11_BASE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R11_RESULTS)/6_final.gds: $(R11_BUILD)/stamps/layout.md5
	rm -rf $(R11_WORK) $(R11_CONES)
	mkdir -p $(R11_RESULTS) $(R11_LOGS) $(R11_CONES)
	cd $(ECO_ROOT) && $(PYTHON) flow/scripts/eco_cones.py --frozen $(ECO_NETLIST) --patched $(R11_NETLIST) \
	  --routed $(ECO_RESULTS)/6_final.v $(addprefix --liberty ,$(ECO_LIBERTY)) --out $(R11_CONES) \
	  > $(R11_LOGS)/eco_cones.log 2>&1 || { tail -5 $(R11_LOGS)/eco_cones.log; exit 1; }
	grep -E "^(endpoints|registers|nets|cells)" $(R11_CONES)/summary.txt
	cp $(ECO_RESULTS)/6_final.odb $(R11_RESULTS)/6_0_frozen.odb
	for stage in 6_0_frozen 6_1_fill 6_final; do cp $(ECO_RESULTS)/6_final.sdc $(R11_RESULTS)/$$stage.sdc; done
	$(R11_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=eco_apply \
	  ECO_CHANGES=$(R11_CONES)/changes.tcl ECO_FROZEN_SPEF=$(ECO_RESULTS)/6_final.spef \
	  ECO_REPORT=$(R11_BUILD)/eco_report.txt > /dev/null || { tail -20 $(R11_LOGS)/eco_apply.log; exit 1; }
	cat $(R11_BUILD)/eco_report.txt
	$(R11_ORFS) do-6_report > /dev/null || { tail -20 $(R11_LOGS)/6_report.log; exit 1; }
	$(R11_ORFS) do-gds > /dev/null || { tail -20 $(R11_LOGS)/6_1_merge.log; exit 1; }
	rm $(R11_RESULTS)/6_0_frozen.odb

.PHONY: r11-bank
r11-bank: $(R11_RESULTS)/6_final.gds

R11_ABSTRACT = $(R11_BUILD)/abstract

.PHONY: r11-bank-abstract
r11-bank-abstract: r11-bank
	$(call abstract_views,kvc_bank,$(R11_RESULTS),$(R11_ABSTRACT),-bloat_occupied_layers,$(BANK_MACRO_LIB))
	cp $(R11_RESULTS)/6_final.gds $(R11_ABSTRACT)/kvc_bank.gds

# the top: the same edit on a copy of release 1.0's routed top (its ECO stage), with the changed
# partition's views, its new cells placed among locked ones and routed; then the final stage, the GDS
# merged with the changed partition's layout, and the extraction
R11_TOP_WORK = $(R11_BUILD)/top
R11_TOP_RESULTS = $(R11_TOP_WORK)/results/asap7/kvc_top/eco
R11_TOP_LOGS = $(R11_TOP_WORK)/logs/asap7/kvc_top/eco
R11_TOP_CONES = $(R11_BUILD)/top_cones
R11_TOP_ORFS = $(TOP_ORFS) WORK_HOME=$(R11_TOP_WORK) FLOW_VARIANT=eco TOP_BANK_VIEWS=$(R11_ABSTRACT)
R11_TOP_BASE_INPUTS = $(addprefix $(ECO_TOP_RESULTS)/6_final.,odb sdc v spef)
R11_TOP_INPUTS = $(ECO_ROOT)/flow/scripts/r11_top_netlist.py $(addprefix $(R11_ABSTRACT)/kvc_bank,.lef .gds _ss.lib _tt.lib _ff.lib) $(ECO_SCRIPTS) \
  $(ECO_ROOT)/flow/scripts/extract_spef.tcl $(TOP_ROOT)/$(TOP_FLOW_DIR)/config.mk $(ECO_ROOT)/tools/tools.mk

$(R11_BUILD)/stamps/top.md5: content-changed $(R11_TOP_INPUTS)
	@mkdir -p $(dir $@)
	@md5sum $(filter-out content-changed,$^) $(R11_TOP_BASE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: r11-top
r11-top: r11-bank-abstract top-eco $(R11_TOP_NETLIST)
	$(MAKE) --no-print-directory $(R11_TOP_RESULTS)/6_final.spef

$(R11_TOP_RESULTS)/6_final.spef: $(R11_BUILD)/stamps/top.md5
	rm -rf $(R11_TOP_WORK) $(R11_TOP_CONES)
	mkdir -p $(R11_TOP_RESULTS) $(R11_TOP_LOGS) $(R11_TOP_CONES)
	cd $(ECO_ROOT) && $(PYTHON) flow/scripts/r11_top_netlist.py --netlist $(ECO_TOP_RESULTS)/6_final.v \
	  $(addprefix --liberty ,$(R11_TOP_LIBERTY)) --changes $(R11_TOP_CONES)/changes.tcl
	cp $(ECO_TOP_RESULTS)/6_final.odb $(R11_TOP_RESULTS)/6_0_frozen.odb
	for stage in 6_0_frozen 6_1_fill 6_final; do cp $(ECO_TOP_RESULTS)/6_final.sdc $(R11_TOP_RESULTS)/$$stage.sdc; done
	$(R11_TOP_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=eco_apply \
	  ECO_CHANGES=$(R11_TOP_CONES)/changes.tcl ECO_FROZEN_SPEF=$(ECO_TOP_RESULTS)/6_final.spef \
	  ECO_REPORT=$(R11_BUILD)/eco_top_report.txt > /dev/null || { tail -20 $(R11_TOP_LOGS)/eco_apply.log; exit 1; }
	cat $(R11_BUILD)/eco_top_report.txt
	$(R11_TOP_ORFS) do-6_report > /dev/null || { tail -20 $(R11_TOP_LOGS)/6_report.log; exit 1; }
	$(R11_TOP_ORFS) do-gds > /dev/null || { tail -20 $(R11_TOP_LOGS)/6_1_merge.log; exit 1; }
	rm $(R11_TOP_RESULTS)/6_0_frozen.odb
	cd $(ECO_ROOT) && SPEF_DB=$(R11_TOP_RESULTS)/6_final.odb SPEF_CORNER=SS SPEF_OUT=$(R11_TOP_RESULTS)/6_final.spef \
	  $(PNR_RUN) flow/scripts/extract_spef.tcl > $(R11_TOP_LOGS)/6_final.spef.log 2>&1

R11_TOP_ABSTRACT = $(R11_BUILD)/top_abstract
R11_TOP_ABSTRACT_LIBS = $(TOP_PLATFORM)/lib/NLDM/fakeram7_256x32.lib $(TOP_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
                        $(R11_ABSTRACT)/kvc_bank_$$view.lib

.PHONY: r11-top-abstract
r11-top-abstract: r11-top
	$(call abstract_views,kvc_top,$(R11_TOP_RESULTS),$(R11_TOP_ABSTRACT),-bloat_factor 10,$(R11_TOP_ABSTRACT_LIBS))

# the project's own checks on release 1.1: flat timing across both levels, the scan flush through both
# netlists, the share of changed cells at each level, and the probe of the partitions' command pins
R11_SIGNOFF_BANK = $(ECO_ROOT)/build/signoff/kvc_bank_r11
R11_SIGNOFF_TOP = $(ECO_ROOT)/build/signoff/kvc_top_r11

.PHONY: flat-timing-r11 scan-flush-r11 r11-bank-check r11-top-check r11-probe
flat-timing-r11:
	$(MAKE) --no-print-directory flat-timing FLAT_BANK_OUT=$(R11_SIGNOFF_BANK) FLAT_TOP_OUT=$(R11_SIGNOFF_TOP) \
	  FLAT_BUILD=$(R11_BUILD)/flat

scan-flush-r11:
	$(MAKE) --no-print-directory scan-flush SCAN_BANK_NETLIST=$(R11_RESULTS)/6_final.v \
	  SCAN_TOP_NETLIST=$(R11_TOP_RESULTS)/6_final.v SCAN_BUILD=$(R11_BUILD)/scan_sim

# the partition's count includes release 1.0's change, because both are counted from the frozen layout
r11-bank-check:
	cd $(ECO_ROOT) && $(PYTHON) flow/checks/eco_cells.py --report $(R11_SIGNOFF_BANK)/report.json

r11-top-check:
	cd $(ECO_ROOT) && $(PYTHON) flow/checks/eco_cells.py --report $(R11_SIGNOFF_TOP)/report.json

r11-probe: r11-src
	cd $(ECO_ROOT) && $(BENCH_SIM) --design designs/kvc_top_r11.json --top kvc_probe_top \
	  --file build/eco11/src/tb/kvc_tb_probe.sv --run +test=age_limit --run +test=hazards --run +test=wait_limits \
	  --out $(R11_BUILD)/probe

# the four-state check after reset on release 1.1's routed netlists
.PHONY: xcheck-r11
xcheck-r11:
	$(MAKE) --no-print-directory xcheck-netlist SCAN_BANK_NETLIST=$(R11_RESULTS)/6_final.v \
	  SCAN_TOP_NETLIST=$(R11_TOP_RESULTS)/6_final.v XCHECK_BUILD=$(R11_BUILD)/xcheck

# the routed floorplan checks and the targets that the sign-off command does not measure, on release 1.1's
# layouts and reports
R11_CHECKS_BUILD = $(R11_BUILD)/checks

.PHONY: r11-routed-check targets-check-r11
r11-routed-check:
	cd $(ECO_ROOT) && $(PYTHON) flow/checks/floorplan_check.py --def $(R11_RESULTS)/6_final.def \
	  --config $(BANK_FLOW_DIR)/config.mk --routed
	cd $(ECO_ROOT) && $(PYTHON) flow/checks/top_floorplan_check.py --def $(R11_TOP_RESULTS)/6_final.def \
	  --lef $(R11_ABSTRACT)/kvc_bank.lef --corner "$(TOP_INNER_CORNER)" --routed --bank-def $(R11_RESULTS)/6_final.def

targets-check-r11:
	mkdir -p $(R11_CHECKS_BUILD)
	rm -f $(R11_CHECKS_BUILD)/hazard_timing.txt
	$(if $(wildcard $(R11_TOP_RESULTS)/6_final.odb),cd $(ECO_ROOT) && TOP_ODB=$(R11_TOP_RESULTS)/6_final.odb \
	  TOP_SPEF=$(R11_TOP_RESULTS)/6_final.spef \
	  TOP_MACRO_LIBS="$(filter-out $(TOP_BANK_VIEWS)/%,$(TOP_MACRO_LIBS)) $(R11_ABSTRACT)/kvc_bank_ss.lib" \
	  $(PNR_RUN) flow/checks/hazard_timing.tcl > $(R11_CHECKS_BUILD)/hazard_timing.txt 2>&1)
	cd $(ECO_ROOT) && $(PYTHON) flow/checks/targets_check.py --timing $(R11_CHECKS_BUILD)/hazard_timing.txt \
	  --bank-report build/signoff/kvc_bank_r11/report.json --top-report build/signoff/kvc_top_r11/report.json \
	  $$(for log in build/signoff/kvc_top_r11/bench/*.log; do echo --bench-log $$log; done)

# the models of release 1.1, on a copy of the models with release 1.0's patch and then this release's
# (outside CI, like make model)
R11_MODEL = $(R11_BUILD)/model

.PHONY: model-r11
model-r11:
	rm -rf $(R11_MODEL)
	mkdir -p $(R11_MODEL)
	cp -r $(ECO_ROOT)/model $(R11_MODEL)
	for patch in $(ECO_ROOT)/eco/model/pipeline.patch $(ECO_ROOT)/eco/r1.1/model/pipeline.patch; do \
	  patch -d $(R11_MODEL) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(MAKE) --no-print-directory -C $(R11_MODEL) -f model/model.mk model model-faults

# the picture of release 1.1's routed top
.PHONY: r11-top-image
r11-top-image:
	cd $(ECO_ROOT) && QT_QPA_PLATFORM=offscreen TOP_DEF=$(R11_TOP_RESULTS)/6_final.def \
	  TOP_BANK_LEF=$(R11_ABSTRACT)/kvc_bank.lef TOP_IMAGE=$(R11_BUILD)/top_final.png \
	  openroad -exit -no_init flow/scripts/top_image.tcl > $(R11_TOP_LOGS)/image_final.log 2>&1

# the partition's power under the top bench's workload, which the top's supply analysis takes for each
# partition, measured again and compared with the value in the top's configuration
.PHONY: r11-bank-power
r11-bank-power: r11-src
	cd $(ECO_ROOT) && $(SIGNOFF) run signoff/kvc_bank_r11_workload.toml --only power --out build/signoff/kvc_bank_r11_workload
	cd $(ECO_ROOT) && $(PYTHON) flow/checks/partition_power.py --report build/signoff/kvc_bank_r11_workload/report.json \
	  --config signoff/kvc_top_r11.toml

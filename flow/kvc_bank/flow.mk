BANK_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BANK_ROOT := $(abspath $(BANK_FLOW_DIR)/../..)

ifeq ($(origin SYNTH_RUN),undefined)
include $(BANK_ROOT)/tools/tools.mk
endif
ifeq ($(origin content_stamp),undefined)
include $(BANK_ROOT)/flow/stamp.mk
endif
ifeq ($(origin abstract_views),undefined)
include $(BANK_ROOT)/flow/abstract.mk
endif

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON ?= python3
SIGNOFF ?= signoff
BANK_BUILD = $(BANK_ROOT)/build/bank_flow
BANK_RTL = $(addprefix $(BANK_ROOT)/rtl/,kvc_pkg.sv kvc_clock_gate.sv) \
           $(sort $(wildcard $(BANK_ROOT)/rtl/kvc_bank_*.sv)) \
           $(addprefix $(BANK_ROOT)/rtl/,kvc_sram_256x256.sv kvc_bank.sv)
BANK_MACRO_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
BANK_SDC = $(BANK_ROOT)/constraints/kvc_bank.func.sdc

# synthesis: the flat netlist for layout, and a run with the hierarchy kept to count cells by unit
BANK_SYNTH = $(BANK_BUILD)/synth
BANK_NETLIST = $(BANK_SYNTH)/kvc_bank.v

.PHONY: bank-synth
bank-synth: $(BANK_NETLIST)

$(eval $(call content_stamp,$(BANK_BUILD)/stamps/synth.md5,$(BANK_RTL) $(BANK_SDC) $(SYNTH_SCRIPT)))

$(BANK_NETLIST): $(BANK_BUILD)/stamps/synth.md5
	mkdir -p $(BANK_SYNTH) $(BANK_BUILD)/synth_units
	cd $(BANK_ROOT) && $(SYNTH_RUN) -top kvc_bank -sdc $(BANK_SDC) -out $(BANK_SYNTH) \
	  -macro_lib $(BANK_MACRO_LIB) $(BANK_RTL) > $(BANK_SYNTH)/synth.log 2>&1
	cd $(BANK_ROOT) && $(SYNTH_RUN) -top kvc_bank -sdc $(BANK_SDC) -out $(BANK_BUILD)/synth_units \
	  -hierarchy -macro_lib $(BANK_MACRO_LIB) $(BANK_RTL) > $(BANK_BUILD)/synth_units/synth.log 2>&1
	grep -E "FLOW-04[0-2]" $(BANK_SYNTH)/synth.log

# layout through the stock flow; its synthesis step is skipped (-o) in favour of the netlist above
BANK_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R
BANK_WORK = $(BANK_BUILD)/orfs
BANK_RESULTS = $(BANK_WORK)/results/asap7/kvc_bank/base
BANK_ORFS = cd $(BANK_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BANK_ROOT)/$(BANK_FLOW_DIR)/config.mk WORK_HOME=$(BANK_WORK) $(PNR_FLOW_VARS) \
  DONT_USE_CELLS="$(BANK_DONT_USE)" \
  -o $(BANK_RESULTS)/1_2_yosys.v -o $(BANK_RESULTS)/1_2_yosys.sdc
BANK_DEF_RUN = $(PNR_RUN) $(BANK_ROOT)/flow/scripts/bank_write_def.tcl

define bank_defs
for stage in $(1); do \
  BANK_ODB=$(BANK_RESULTS)/$$stage.odb BANK_DEF=$(BANK_RESULTS)/$$stage.def \
    $(BANK_DEF_RUN) > $(BANK_WORK)/logs/$$stage.def.log 2>&1 || exit 1; \
done
endef

# the stock flow follows neither its settings nor the hooks, so a change to either starts it afresh
BANK_HOOKS = $(addprefix $(BANK_ROOT)/flow/scripts/,bank_pins.tcl scan_swap.tcl bank_macros.tcl bank_pdn.tcl bank_scan_stitch.tcl post_cts.tcl)

$(eval $(call content_stamp,$(BANK_BUILD)/stamps/layout.md5,$(BANK_NETLIST) $(BANK_ROOT)/constraints/kvc_bank.layout.sdc \
  $(BANK_SDC) $(BANK_ROOT)/$(BANK_FLOW_DIR)/config.mk $(BANK_HOOKS) $(BANK_ROOT)/tools/tools.mk))

$(BANK_RESULTS)/1_2_yosys.v: $(BANK_BUILD)/stamps/layout.md5
	rm -rf $(BANK_RESULTS) $(BANK_WORK)/logs $(BANK_WORK)/reports $(BANK_WORK)/objects
	mkdir -p $(BANK_RESULTS) $(BANK_WORK)/logs
	cp $(BANK_NETLIST) $@
	cp $(BANK_ROOT)/constraints/kvc_bank.layout.sdc $(BANK_RESULTS)/1_2_yosys.sdc

.PHONY: bank-floorplan
bank-floorplan: $(BANK_RESULTS)/1_2_yosys.v
	$(BANK_ORFS) floorplan
	$(call bank_defs,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan)

.PHONY: bank-place
bank-place: bank-floorplan
	$(BANK_ORFS) place
	$(call bank_defs,3_3_place_gp 3_4_place_resized 3_place)
	for mode in func shift; do \
	  cd $(BANK_ROOT) && BANK_RESULTS=$(BANK_RESULTS) BANK_MODE=$$mode \
	    $(PNR_RUN) flow/scripts/bank_place_report.tcl > $(BANK_BUILD)/place_timing.$$mode.txt 2>&1 || exit 1; \
	done
	grep -hE "^(mode|worst slack|tns)|utilization" $(BANK_BUILD)/place_timing.func.txt $(BANK_BUILD)/place_timing.shift.txt
	cd $(BANK_ROOT) && BANK_RESULTS=$(BANK_RESULTS) BANK_REPORTS=$(BANK_BUILD)/reports \
	  $(PNR_RUN) flow/scripts/bank_congestion.tcl > $(BANK_WORK)/logs/congestion.log 2>&1
	grep "^overflowing gcells" $(BANK_WORK)/logs/congestion.log
	cd $(BANK_ROOT) && QT_QPA_PLATFORM=offscreen BANK_DEF=$(BANK_RESULTS)/3_place.def \
	  BANK_IMAGE=$(BANK_BUILD)/bank_place.png openroad -exit -no_init flow/scripts/bank_image.tcl \
	  > $(BANK_WORK)/logs/image.log 2>&1

# tree, global route, detailed route and the final database with its GDS; each stage's DEF for
# the pictures and sign-off
define bank_stage_report
for mode in func shift; do \
  cd $(BANK_ROOT) && BANK_RESULTS=$(BANK_RESULTS) BANK_STAGE=$(1) BANK_MODE=$$mode \
    $(PNR_RUN) flow/scripts/bank_place_report.tcl > $(BANK_BUILD)/$(1).$$mode.txt 2>&1 || exit 1; \
done
grep -hE "^(mode|worst slack|tns)|utilization" $(BANK_BUILD)/$(1).func.txt $(BANK_BUILD)/$(1).shift.txt
endef

.PHONY: bank-cts bank-grt bank-route
bank-cts: bank-place
	$(BANK_ORFS) cts
	$(call bank_defs,4_cts)
	$(call bank_stage_report,4_cts)

bank-grt: bank-cts
	$(BANK_ORFS) grt
	$(call bank_defs,5_1_grt)
	grep -hE "Total|overflow" $(BANK_WORK)/logs/asap7/kvc_bank/base/5_1_grt.log | tail -5

bank-route: bank-grt
	$(BANK_ORFS) finish
	cd $(BANK_ROOT) && QT_QPA_PLATFORM=offscreen BANK_DEF=$(BANK_RESULTS)/6_final.def \
	  BANK_IMAGE=$(BANK_BUILD)/bank_final.png openroad -exit -no_init flow/scripts/bank_image.tcl \
	  > $(BANK_WORK)/logs/image_final.log 2>&1

.PHONY: bank-clean
bank-clean:
	rm -rf $(BANK_BUILD)

# checks on the placed bank
.PHONY: bank-check
bank-check:
	cd $(BANK_ROOT) && $(PYTHON) flow/checks/floorplan_check.py --def $(BANK_RESULTS)/3_place.def \
	  --config $(BANK_FLOW_DIR)/config.mk --require-chains

.PHONY: bank-early
bank-early:
	cd $(BANK_ROOT) && $(SIGNOFF) run signoff/kvc_bank.toml --early $(BANK_RESULTS)/3_place.def \
	  --out build/bank_flow/early

# equivalence of the placed netlist with the RTL, scan held off
BANK_EQ = $(BANK_BUILD)/equivalence

.PHONY: bank-equivalence
bank-equivalence:
	cd $(BANK_ROOT) && BANK_ODB=$(BANK_RESULTS)/3_place.odb BANK_NETLIST_OUT=$(BANK_EQ)/placed.v \
	  $(PNR_RUN) flow/scripts/bank_write_netlist.tcl > $(BANK_WORK)/logs/eq_netlist.log 2>&1
	cd $(BANK_ROOT) && $(EQUIV_PREPARE) $(BANK_EQ) $(BANK_SYNTH)/stages $(BANK_EQ)/placed.v $(BANK_RTL)
	cd $$(realpath $(BANK_EQ)) && $(EQUIV_RUN) $(notdir $(EQUIV_JOB)) > equivalence.log 2>&1; \
	  status=$$?; tail -5 equivalence.log; exit $$status

# views of the routed bank for the top: its LEF, and a timing view for each mode and corner
BANK_ABSTRACT = $(BANK_BUILD)/abstract

.PHONY: bank-abstract
bank-abstract: bank-route
	$(call abstract_views,kvc_bank,$(BANK_RESULTS),$(BANK_ABSTRACT),-bloat_occupied_layers,$(BANK_MACRO_LIB))

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

ifeq ($(origin SYNTH_RUN),undefined)
include $(TOP_ROOT)/tools/tools.mk
endif
ifeq ($(origin content_stamp),undefined)
include $(TOP_ROOT)/flow/stamp.mk
endif
ifeq ($(origin abstract_views),undefined)
include $(TOP_ROOT)/flow/abstract.mk
endif

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff
TOP_BUILD = $(TOP_ROOT)/build/top_flow
TOP_SDC = $(TOP_ROOT)/constraints/kvc_top.func.sdc
TOP_LAYOUT_SDC = $(TOP_ROOT)/constraints/kvc_top.layout.sdc
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7

# the top's own RTL; the partition is a black box, declared by its port list
TOP_RTL = $(TOP_ROOT)/rtl/kvc_pkg.sv \
          $(filter-out $(TOP_ROOT)/rtl/kvc_pkg.sv $(TOP_ROOT)/rtl/kvc_bank%.sv $(TOP_ROOT)/rtl/kvc_sram_256x256.sv, \
                       $(sort $(wildcard $(TOP_ROOT)/rtl/kvc_*.sv))) \
          $(TOP_ROOT)/rtl/kvc_bank.sv

# views of the partition: a copy of its abstract where it has written one, else a stand-in; the
# copy keeps a top run apart from the partition's next build
TOP_BANK_ABSTRACT = $(TOP_ROOT)/build/bank_flow/abstract
TOP_BANK_GDS = $(TOP_ROOT)/build/bank_flow/orfs/results/asap7/kvc_bank/base/6_final.gds
TOP_BANK_VIEWS ?= $(if $(wildcard $(TOP_BANK_ABSTRACT)/kvc_bank.lef),$(TOP_BUILD)/bank_views,$(TOP_BUILD)/placeholder)
TOP_BANK_LEF = $(TOP_BANK_VIEWS)/kvc_bank.lef
TOP_MACRO_LIBS = $(TOP_PLATFORM)/lib/NLDM/fakeram7_256x32.lib $(TOP_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
                 $(TOP_BANK_VIEWS)/kvc_bank_ss.lib

$(eval $(call content_stamp,$(TOP_BUILD)/stamps/bank_views.md5,$(wildcard $(TOP_BANK_ABSTRACT)/kvc_bank.lef \
  $(TOP_BANK_ABSTRACT)/kvc_bank_*.lib $(TOP_BANK_GDS))))

# a view whose content is unchanged keeps its date, since the stock flow starts the top afresh on a
# newer LEF or Liberty file, and the partition's GDS, which carries the time it was written, changes
# the stamp at every merge
$(TOP_BUILD)/bank_views/kvc_bank.lef: $(TOP_BUILD)/stamps/bank_views.md5
	mkdir -p $(dir $@)
	for view in $(TOP_BANK_ABSTRACT)/kvc_bank.lef $(TOP_BANK_ABSTRACT)/kvc_bank_*.lib; do \
	  cmp -s $$view $(dir $@)$$(basename $$view) || cp $$view $(dir $@) || exit 1; \
	done
	cp $(TOP_BANK_GDS) $(dir $@)kvc_bank.gds

$(TOP_BUILD)/placeholder/kvc_bank.lef: $(TOP_ROOT)/flow/scripts/top_bank_placeholder.py $(TOP_ROOT)/rtl/kvc_bank.sv
	cd $(TOP_ROOT) && $(PYTHON) flow/scripts/top_bank_placeholder.py --rtl rtl/kvc_bank.sv --out $(TOP_BUILD)/placeholder

# outline, from the partition's
include $(TOP_ROOT)/$(TOP_FLOW_DIR)/outline.mk

# synthesis
TOP_SYNTH = $(TOP_BUILD)/synth
TOP_NETLIST = $(TOP_SYNTH)/kvc_top.v

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

# synthesis times the partition by its slow view, so that view joins the inputs
$(eval $(call content_stamp,$(TOP_BUILD)/stamps/synth.md5,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_BANK_LEF) \
  $(TOP_BANK_VIEWS)/kvc_bank_ss.lib))

$(TOP_NETLIST): $(TOP_BUILD)/stamps/synth.md5
	mkdir -p $(TOP_SYNTH)
	cd $(TOP_ROOT) && $(SYNTH_RUN) -top kvc_top -sdc $(TOP_SDC) -out $(TOP_SYNTH) -blackbox kvc_bank \
	  $(addprefix -macro_lib ,$(TOP_MACRO_LIBS)) $(TOP_RTL) > $(TOP_SYNTH)/synth.log 2>&1
	grep -E "FLOW-04[0-2]" $(TOP_SYNTH)/synth.log

# layout through the stock flow, from the netlist above
TOP_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R
TOP_WORK = $(TOP_BUILD)/orfs
TOP_RESULTS = $(TOP_WORK)/results/asap7/kvc_top/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/kvc_top/base
TOP_ORFS = cd $(TOP_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROOT)/$(TOP_FLOW_DIR)/config.mk WORK_HOME=$(TOP_WORK) $(TOP_PNR_FLOW_VARS) \
  TOP_BANK_VIEWS=$(TOP_BANK_VIEWS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

define top_defs
for stage in $(1); do \
  TOP_ODB=$(TOP_RESULTS)/$$stage.odb TOP_DEF=$(TOP_RESULTS)/$$stage.def \
    $(PNR_RUN) $(TOP_ROOT)/flow/scripts/top_write_def.tcl > $(TOP_LOGS)/$$stage.def.log 2>&1 || exit 1; \
done
endef

# the stock flow follows neither its configuration nor the hooks: a change to either starts it afresh
TOP_FLOW_INPUTS = $(TOP_NETLIST) $(addprefix $(TOP_ROOT)/tools/,tools.mk top_pre_grt.tcl top_post_drt.tcl) $(TOP_SDC) $(TOP_LAYOUT_SDC) $(TOP_BANK_LEF) $(addprefix $(TOP_BANK_VIEWS)/,kvc_bank_ss.lib kvc_bank_ff.lib) $(addprefix $(TOP_ROOT)/$(TOP_FLOW_DIR)/,config.mk outline.mk) \
                  $(addprefix $(TOP_ROOT)/flow/scripts/,top_floorplan.tcl top_macros.tcl top_pdn.tcl top_pdn_partitions.tcl top_post_global_place.tcl top_scan_stitch.tcl \
                    top_final_rc.tcl scan_swap.tcl post_cts.tcl) $(TOP_EXTRA_HOOKS)

$(eval $(call content_stamp,$(TOP_BUILD)/stamps/layout.md5,$(TOP_FLOW_INPUTS)))

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/stamps/layout.md5
	rm -rf $(TOP_RESULTS) $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
	mkdir -p $(TOP_RESULTS) $(TOP_LOGS)
	cp $(TOP_NETLIST) $@
	cp $(TOP_LAYOUT_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-floorplan
top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) floorplan
	$(call top_defs,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan)

# placement, timing repair at placement, and reports: timing and route estimate at the slow corner,
# supply drop at the typical one
TOP_IR_LIBS = $(TOP_PLATFORM)/lib/NLDM/fakeram7_256x32.lib $(TOP_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
              $(TOP_BANK_VIEWS)/kvc_bank_tt.lib

.PHONY: top-place
top-place: top-floorplan
	$(TOP_ORFS) place
	$(call top_defs,3_3_place_gp 3_4_place_resized 3_place)
	cd $(TOP_ROOT) && TOP_RESULTS=$(TOP_RESULTS) TOP_REPORTS=$(TOP_BUILD)/reports TOP_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	  $(PNR_RUN) flow/scripts/top_place_report.tcl > $(TOP_LOGS)/place_report.log 2>&1
	cd $(TOP_ROOT) && TOP_RESULTS=$(TOP_RESULTS) TOP_REPORTS=$(TOP_BUILD)/reports \
	  TOP_MACRO_LIBS="$(TOP_IR_LIBS)" TOP_INNER_CORNER="$(TOP_INNER_CORNER)" \
	  $(PNR_RUN) flow/scripts/top_ir_report.tcl > $(TOP_LOGS)/ir_report.log 2>&1
	grep -E "^Net|Worstcase IR drop|Percentage" $(TOP_LOGS)/ir_report.log >> $(TOP_BUILD)/reports/3_place.summary.txt
	cd $(TOP_ROOT) && QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_RESULTS)/3_place.def \
	  TOP_BANK_LEF=$(TOP_BANK_LEF) TOP_IMAGE=$(TOP_BUILD)/top_place.png \
	  openroad -exit -no_init flow/scripts/top_image.tcl > $(TOP_LOGS)/image.log 2>&1
	cat $(TOP_BUILD)/reports/3_place.summary.txt

# floorplan check on the latest layout, with the route estimate where placement has made one
TOP_CHECK_DEF ?= $(firstword $(wildcard $(TOP_RESULTS)/3_place.def $(TOP_RESULTS)/2_floorplan.def))
TOP_CHECK_ROUTE = $(if $(wildcard $(TOP_BUILD)/reports/route.guide), \
  --congestion $(TOP_BUILD)/reports/congestion.rpt --guides $(TOP_BUILD)/reports/route.guide)

.PHONY: top-check
top-check:
	cd $(TOP_ROOT) && $(PYTHON) flow/checks/top_floorplan_check.py --def $(TOP_CHECK_DEF) \
	  --lef $(TOP_BANK_LEF) --corner "$(TOP_INNER_CORNER)" $(TOP_CHECK_ROUTE)

# early sign-off: the placed layout where there is one, else the netlist
TOP_EARLY_INPUT ?= $(firstword $(wildcard $(TOP_RESULTS)/3_place.def) $(TOP_NETLIST))

.PHONY: top-early
TOP_EARLY_CONFIG ?= signoff/kvc_top.toml
TOP_EARLY_OUT ?= build/top_flow/early

top-early: $(TOP_NETLIST)
	cd $(TOP_ROOT) && $(SIGNOFF) run $(TOP_EARLY_CONFIG) -D bank_views=$(patsubst $(TOP_ROOT)/%,%,$(TOP_BANK_VIEWS)) \
	  --early $(TOP_EARLY_INPUT) --out $(TOP_EARLY_OUT)

# tree, global route, detailed route and the final database with its GDS
.PHONY: top-cts top-grt top-route
top-cts: top-place
	$(TOP_ORFS) cts
	$(call top_defs,4_cts)

top-grt: top-cts
	$(TOP_ORFS) grt
	$(call top_defs,5_1_grt)
	grep -hE "overflow|Clock clk slack" $(TOP_LOGS)/5_1_grt.log | tail -4

top-route: top-grt
	$(TOP_ORFS) finish
	cd $(TOP_ROOT) && QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_RESULTS)/6_final.def \
	  TOP_BANK_LEF=$(TOP_BANK_LEF) TOP_IMAGE=$(TOP_BUILD)/top_final.png \
	  openroad -exit -no_init flow/scripts/top_image.tcl > $(TOP_LOGS)/image_final.log 2>&1

# views of the routed top for the chip: a LEF of the L, and a timing view for each mode and corner, with
# the partition's view of the same mode and corner
TOP_ABSTRACT ?= $(TOP_BUILD)/abstract
TOP_ABSTRACT_BANK_VIEWS ?= $(TOP_BANK_VIEWS)
TOP_ABSTRACT_LIBS = $(TOP_PLATFORM)/lib/NLDM/fakeram7_256x32.lib $(TOP_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
                    $(TOP_ABSTRACT_BANK_VIEWS)/kvc_bank_$$view.lib

.PHONY: top-abstract
top-abstract: top-route
	$(call abstract_views,kvc_top,$(TOP_RESULTS),$(TOP_ABSTRACT),-bloat_factor 10,$(TOP_ABSTRACT_LIBS))

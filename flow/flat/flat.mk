FLAT_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLAT_ROOT := $(abspath $(FLAT_DIR)/../..)

ifeq ($(origin PNR_RUN),undefined)
include $(FLAT_ROOT)/tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLAT_BUILD = $(FLAT_ROOT)/build/flat
FLAT_MODES = func shift
FLAT_CORNERS = SS FF

# sign-off layouts of both levels, with their parasitics at each corner
FLAT_TOP_OUT ?= $(FLAT_ROOT)/build/signoff/kvc_top
FLAT_BANK_OUT ?= $(FLAT_ROOT)/build/signoff/kvc_bank
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_BANK_NETLIST ?= $(FLAT_BANK_OUT)/layout/final.v
FLAT_REQUIRE_SPEF ?= 1
FLAT_CLOCK ?= propagated
FLAT_SECTIONS = parasitics setup hold paths boundary macros check_setup clock scan_en summary

# one session for each mode and corner. All of them run, and a failed session or a missing section fails the target
define flat_sessions
mkdir -p $(FLAT_BUILD)
echo "inputs $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) clock $(FLAT_CLOCK)$(if $(filter 0,$(FLAT_REQUIRE_SPEF)), parasitics optional: an estimate where any are missing)" \
  > $(FLAT_BUILD)/summary.txt
status=0; \
for mode in $(FLAT_MODES); do \
  for corner in $(FLAT_CORNERS); do \
    report=$(FLAT_BUILD)/$$mode.$$corner.txt; \
    start=$$(date +%s); \
    if ! (cd $(FLAT_ROOT) && FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CLOCK=$(FLAT_CLOCK) \
          FLAT_REQUIRE_SPEF=$(FLAT_REQUIRE_SPEF) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
          FLAT_TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$$corner.spef FLAT_BANK_SPEF=$(FLAT_BANK_OUT)/parasitics/$$corner.spef \
          $(PNR_RUN) flow/scripts/flat_timing.tcl > $$report 2>&1); then \
      echo "failed $$mode $$corner: $$(grep -m1 -E '^Error' $$report)" >> $(FLAT_BUILD)/summary.txt; \
      status=1; \
    fi; \
    for section in $(FLAT_SECTIONS); do \
      grep -q "^== $$section$$" $$report || { echo "missing $$mode $$corner section $$section" >> $(FLAT_BUILD)/summary.txt; status=1; }; \
    done; \
    for kind in flat boundary clock level pin macro_checks scan_en budget constraints verdict; do grep "^$$kind " $$report >> $(FLAT_BUILD)/summary.txt; done; \
    echo "runtime $$mode $$corner $$(( $$(date +%s) - start )) s" >> $(FLAT_BUILD)/summary.txt; \
  done; \
done; \
cat $(FLAT_BUILD)/summary.txt; \
exit $$status
endef

.PHONY: flat-timing
flat-timing:
	$(flat_sessions)

# development run on the placed databases, before parasitics and the tree exist: clocks stay ideal and every
# figure is an estimate
FLAT_PLACED = $(FLAT_BUILD)/placed
FLAT_BANK_ODB ?= $(FLAT_ROOT)/build/bank_flow/orfs/results/asap7/kvc_bank/base/3_place.odb
FLAT_TOP_ODB ?= $(firstword $(wildcard $(addprefix $(FLAT_ROOT)/build/top_flow/orfs/results/asap7/kvc_top/base/, \
                  3_6_place_repair_timing.odb 3_place.odb)))

.PHONY: flat-timing-placed
flat-timing-placed: FLAT_TOP_NETLIST = $(FLAT_PLACED)/kvc_top.v
flat-timing-placed: FLAT_BANK_NETLIST = $(FLAT_PLACED)/kvc_bank.v
flat-timing-placed: FLAT_TOP_OUT = $(FLAT_PLACED)
flat-timing-placed: FLAT_BANK_OUT = $(FLAT_PLACED)
flat-timing-placed: FLAT_REQUIRE_SPEF = 0
flat-timing-placed: FLAT_CLOCK = ideal
flat-timing-placed:
	mkdir -p $(FLAT_PLACED)
	cd $(FLAT_ROOT) && BANK_ODB=$(FLAT_BANK_ODB) BANK_NETLIST_OUT=$(FLAT_PLACED)/kvc_bank.v \
	  $(PNR_RUN) flow/scripts/bank_write_netlist.tcl > $(FLAT_PLACED)/kvc_bank.log 2>&1
	cd $(FLAT_ROOT) && BANK_ODB=$(FLAT_TOP_ODB) BANK_NETLIST_OUT=$(FLAT_PLACED)/kvc_top.v \
	  $(PNR_RUN) flow/scripts/bank_write_netlist.tcl > $(FLAT_PLACED)/kvc_top.log 2>&1
	$(flat_sessions)

CHECKS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT := $(abspath $(CHECKS_DIR)/../..)

ifeq ($(origin BANK_RESULTS),undefined)
include $(CHECKS_DIR)/../kvc_bank/flow.mk
endif
ifeq ($(origin TOP_RESULTS),undefined)
include $(CHECKS_DIR)/../kvc_top/flow.mk
endif

PYTHON ?= python3
CHECKS_BUILD = $(CHECKS_ROOT)/build/checks

# the specification's targets on the routed databases
.PHONY: bank-routed-check top-routed-check targets-check
bank-routed-check:
	cd $(CHECKS_ROOT) && $(PYTHON) flow/checks/floorplan_check.py --def $(BANK_RESULTS)/6_final.def \
	  --config $(BANK_FLOW_DIR)/config.mk --routed

top-routed-check:
	cd $(CHECKS_ROOT) && $(PYTHON) flow/checks/top_floorplan_check.py --def $(TOP_RESULTS)/6_final.def \
	  --lef $(TOP_BANK_LEF) --corner "$(TOP_INNER_CORNER)" --routed --bank-def $(BANK_RESULTS)/6_final.def

# supply drop from both levels' sign-off reports, the read bound from the top's sign-off bench logs,
# and the hazard compare timed on the routed top; a missing layout leaves no report, which fails
targets-check:
	mkdir -p $(CHECKS_BUILD)
	rm -f $(CHECKS_BUILD)/hazard_timing.txt
	$(if $(wildcard $(TOP_RESULTS)/6_final.odb),cd $(CHECKS_ROOT) && TOP_ODB=$(TOP_RESULTS)/6_final.odb \
	  TOP_SPEF=$(TOP_RESULTS)/6_final.spef TOP_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	  $(PNR_RUN) flow/checks/hazard_timing.tcl > $(CHECKS_BUILD)/hazard_timing.txt 2>&1)
	cd $(CHECKS_ROOT) && $(PYTHON) flow/checks/targets_check.py --timing $(CHECKS_BUILD)/hazard_timing.txt

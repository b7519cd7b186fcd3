CHECKS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT := $(abspath $(CHECKS_DIR)/../..)

ifeq ($(origin SIM_RUN),undefined)
include $(CHECKS_ROOT)/tools/tools.mk
endif

PYTHON ?= python3

# scan flush: trace every chain through the top and partition netlists, then shift a pattern through them
SCAN_BUILD = $(CHECKS_ROOT)/build/scan_sim
SCAN_TOP_NETLIST ?= $(CHECKS_ROOT)/build/top_flow/orfs/results/asap7/kvc_top/base/6_final.v
SCAN_BANK_NETLIST ?= $(CHECKS_ROOT)/build/bank_flow/orfs/results/asap7/kvc_bank/base/6_final.v

.PHONY: scan-flush
scan-flush:
	cd $(CHECKS_ROOT) && $(PYTHON) flow/checks/scan_flush.py --netlist $(SCAN_TOP_NETLIST) \
	  --netlist $(SCAN_BANK_NETLIST) --table $(SCAN_BUILD)/chains.json
	cd $(CHECKS_ROOT) && $(SCAN_SIM) flush --chains $(SCAN_BUILD)/chains.json --out $(SCAN_BUILD) \
	  --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_BANK_NETLIST)

# until the routed netlists exist, write them from the placed databases and point the variables there:
#   make scan-placed-netlists
#   make scan-flush SCAN_TOP_NETLIST=build/scan_sim/placed/kvc_top.v SCAN_BANK_NETLIST=build/scan_sim/placed/kvc_bank.v
SCAN_PLACED = $(SCAN_BUILD)/placed
SCAN_TOP_RESULTS = $(CHECKS_ROOT)/build/top_flow/orfs/results/asap7/kvc_top/base
SCAN_TOP_ODB ?= $(firstword $(wildcard $(SCAN_TOP_RESULTS)/3_6_place_repair_timing.odb $(SCAN_TOP_RESULTS)/3_place.odb))
SCAN_BANK_ODB ?= $(CHECKS_ROOT)/build/bank_flow/orfs/results/asap7/kvc_bank/base/3_place.odb

.PHONY: scan-placed-netlists
scan-placed-netlists:
	mkdir -p $(SCAN_PLACED)
	cd $(CHECKS_ROOT) && BANK_ODB=$(SCAN_BANK_ODB) BANK_NETLIST_OUT=$(SCAN_PLACED)/kvc_bank.v \
	  $(PNR_RUN) flow/scripts/bank_write_netlist.tcl > $(SCAN_PLACED)/kvc_bank.log 2>&1
	cd $(CHECKS_ROOT) && BANK_ODB=$(SCAN_TOP_ODB) BANK_NETLIST_OUT=$(SCAN_PLACED)/kvc_top.v \
	  $(PNR_RUN) flow/scripts/bank_write_netlist.tcl > $(SCAN_PLACED)/kvc_top.log 2>&1

# control outputs after reset from an unknown start, in the RTL at both levels; xcheck-netlist runs the
# same benches on the netlists named above
XCHECK_BUILD = $(CHECKS_ROOT)/build/xcheck

.PHONY: xcheck xcheck-netlist
xcheck:
	cd $(CHECKS_ROOT) && status=0; \
	  $(SCAN_SIM) xcheck --level bank --out $(XCHECK_BUILD) || status=1; \
	  $(SCAN_SIM) xcheck --level top --out $(XCHECK_BUILD) || status=1; \
	  exit $$status

xcheck-netlist:
	cd $(CHECKS_ROOT) && status=0; \
	  $(SCAN_SIM) xcheck --level bank --out $(XCHECK_BUILD) --netlist $(SCAN_BANK_NETLIST) || status=1; \
	  $(SCAN_SIM) xcheck --level top --out $(XCHECK_BUILD) --netlist $(SCAN_TOP_NETLIST) \
	    --netlist $(SCAN_BANK_NETLIST) || status=1; \
	  exit $$status

# power by unit and kind of cell, and the hold buffers by the endpoint they serve, at both levels of a
# release: its sign-off power runs under the top bench's workload and its routed netlists
MEASURE_BUILD = $(abspath $(or $(BUILD),$(R12_ROOT)/build))
MEASURE_OUT ?= $(MEASURE_BUILD)/measure

# release, routed top, routed partition
define power_table
	cd $(R12_ROOT) && $(PYTHON) flow/checks/power_table.py --out $(MEASURE_OUT)/$(1) \
	  --top-power $(MEASURE_BUILD)/signoff/kvc_top_$(1)/power/instances.tsv \
	  --top-report $(MEASURE_BUILD)/signoff/kvc_top_$(1)/report.json \
	  --top-netlist $(MEASURE_BUILD)/$(2)/6_final.v --top-config signoff/kvc_top_$(1).toml \
	  --bank-power $(MEASURE_BUILD)/signoff/kvc_bank_$(1)_workload/power/instances.tsv \
	  --bank-report $(MEASURE_BUILD)/signoff/kvc_bank_$(1)_workload/report.json \
	  --bank-netlist $(MEASURE_BUILD)/$(3)/6_final.v --bank-config signoff/kvc_bank_$(1)_workload.toml
endef

.PHONY: r11-measure r12-measure
r11-measure:
	$(call power_table,r11,eco11/top/results/asap7/kvc_top/eco,eco11/orfs/results/asap7/kvc_bank/eco)

r12-measure:
	$(call power_table,r12,r12/top_flow/orfs/results/asap7/kvc_top/base,r12/bank_flow/orfs/results/asap7/kvc_bank/base)

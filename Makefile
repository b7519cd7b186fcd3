SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
SIGNOFF ?= signoff
PYTHON ?= python3

include tools/tools.mk
include flow/kvc_bank/flow.mk
include flow/kvc_top/flow.mk
include model/model.mk
include flow/checks/checks.mk
include flow/checks/targets.mk
include flow/flat/flat.mk
include flow/eco/eco.mk
include flow/eco/r11.mk
include flow/r12/r12.mk
include flow/r12/measure.mk
include flow/r13/r13.mk
include flow/r13/bench.mk
include flow/r14/r14.mk

.PHONY: help test test-function test-eco test-r11 test-r12 test-r13 test-r14 test-sim test-unit test-flow test-early test-checks signoff handoff

help:
	@echo "make test        checks run in CI (function, model tests, bank flow to placement, equivalence, early sign-off, floorplan checks)"
	@echo "make model       Murphi protocol models (outside CI)"
	@echo "make bank-place  kvc_bank through placement"
	@echo "make top-place   kvc_top through placement"
	@echo "make signoff     every level of every release from its sources to GDS, and the sign-off of release 1.3"
	@echo "make signoff-1.2 the same layouts, and the sign-off of release 1.2"
	@echo "make signoff-1.1 the same layouts, and the sign-off of release 1.1"
	@echo "make signoff-1.0 the same layouts, and the sign-off of the frozen design and of release 1.0"
	@echo "make handoff     the hand-off views of both levels of release 1.3 in build/handoff"
	@echo "make test-r14    lock, design and top bench of release 1.4's function (outside CI)"

test: test-function test-eco test-r11 test-r13 test-sim test-unit test-flow test-early test-checks

# bench, design and lock at both levels
test-function:
	$(SIGNOFF) run signoff/kvc_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/kvc_top.function
	$(SIGNOFF) run signoff/kvc_bank.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/kvc_bank.function

# bench, design and lock of the design with the age limit, on the patched copy of the sources
test-eco: bank-eco-src
	$(SIGNOFF) run signoff/kvc_bank_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/kvc_bank_eco.function
	$(SIGNOFF) run signoff/kvc_top_eco.toml --only lock,design,bench --out $(BUILD)/ci/kvc_top_eco.function

# bench, design and lock of release 1.1 (the wait limits), on its patched copy of the sources
test-r11: r11-src
	$(SIGNOFF) run signoff/kvc_bank_r11.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/kvc_bank_r11.function
	$(SIGNOFF) run signoff/kvc_top_r11.toml --only lock,design,bench --out $(BUILD)/ci/kvc_top_r11.function

# bench, design and lock of release 1.2 (clock gates and macro clock gates), on its patched copy of the sources;
# CI runs release 1.3's, which holds every run of release 1.2 on the same RTL
test-r12: r12-src
	$(SIGNOFF) run signoff/kvc_bank_r12.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/kvc_bank_r12.function
	$(SIGNOFF) run signoff/kvc_top_r12.toml --only lock,design,bench --out $(BUILD)/ci/kvc_top_r12.function
	$(BENCH_SIM) --design designs/kvc_top_r12.json --out $(BUILD)/ci/bench_sim_r12

# bench, design and lock of release 1.3 (release 1.2's RTL with the clock gates, and release 1.2's bench with
# this release's added tests), on its patched copy of the sources; release 1.2's runs are among them
test-r13: r13-src
	$(SIGNOFF) run signoff/kvc_bank_r13.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/kvc_bank_r13.function
	$(SIGNOFF) run signoff/kvc_top_r13.toml --only lock,design,bench --out $(BUILD)/ci/kvc_top_r13.function
	$(BENCH_SIM) --design designs/kvc_top_r13.json --out $(BUILD)/ci/bench_sim_r13

# lock, design and top bench of release 1.4 (CTRL bit 1), release 1.3's sources with its patches; kept
# out of make test for CI's time
test-r14: r14-src
	$(SIGNOFF) run signoff/kvc_top_r14_function.toml --only lock,design,bench --out $(BUILD)/ci/kvc_top_r14.function

# the same runs in the team's other simulator, and the four-state check after reset at both levels
test-sim: xcheck
	$(BENCH_SIM) --out $(BUILD)/ci/bench_sim

test-unit: r13-match
	$(PYTHON) -m pytest -q tests

test-flow: bank-place bank-equivalence r13-bank-equivalence

test-early: bank-early top-early r13-bank-early r13-top-early

test-checks: bank-check

# every level from its sources to GDS, then the sign-off command at each level and the project's own
# checks; each step runs in a make of its own, so that the top reads the partition's views that the
# step before wrote. Every check runs, and any failure fails the target.
SIGNOFF_CHECKS = flat-timing scan-flush xcheck bank-routed-check top-routed-check targets-check

SIGNOFF_ECO_CHECKS = flat-timing-eco scan-flush-eco bank-eco-check eco-probe

SIGNOFF_R11_CHECKS = flat-timing-r11 scan-flush-r11 xcheck-r11 r11-routed-check targets-check-r11 \
  r11-bank-check r11-top-check r11-probe r11-bank-power

SIGNOFF_R12_CHECKS = flat-timing-r12 scan-flush-r12 xcheck-r12 r12-routed-check r12-lef-check targets-check-r12 \
  r12-probe r12-bank-power

SIGNOFF_R13_CHECKS = flat-timing-r13 scan-flush-r13 xcheck-r13 r13-routed-check r13-lef-check r13-spare-check \
  r13-hold-check targets-check-r13 r13-probe r13-bank-power

# after a change that moves the main figures: make signoff SIGNOFF_FLAGS=--record, then commit
# runs/signoff.csv
SIGNOFF_FLAGS ?=

# the layouts of every release: the frozen design, release 1.0's change on its routed partition and the
# top judged again with it, release 1.1's change on both of release 1.0's routed databases, release 1.2
# laid out anew at both levels, and release 1.3 laid out anew with spare cells
.PHONY: layouts
layouts:
	$(MAKE) --no-print-directory bank-abstract
	$(MAKE) --no-print-directory top-route
	$(MAKE) --no-print-directory bank-eco-abstract
	$(MAKE) --no-print-directory top-eco
	$(MAKE) --no-print-directory r11-bank-abstract
	$(MAKE) --no-print-directory r11-top-abstract
	$(MAKE) --no-print-directory r12-bank-abstract
	$(MAKE) --no-print-directory r12-top-abstract
	$(MAKE) --no-print-directory r13-bank-abstract
	$(MAKE) --no-print-directory r13-top-abstract

# the sign-off command on configurations $(1), then the project's checks $(2); every one runs, and any
# failure fails the target
define signoff_runs
	status=0; \
	for config in $(1); do \
	  $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for check in $(2); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status
endef

# the sign-off of the current release, 1.3
signoff: layouts
	$(call signoff_runs,kvc_bank_r13 kvc_top_r13,$(SIGNOFF_R13_CHECKS))

# the sign-off of release 1.2, on its own configurations and the shared constraint files
.PHONY: signoff-1.2
signoff-1.2: layouts
	$(call signoff_runs,kvc_bank_r12 kvc_top_r12,$(SIGNOFF_R12_CHECKS))

# the sign-off of release 1.1, on its own configurations and the shared constraint files
.PHONY: signoff-1.1
signoff-1.1: layouts
	$(call signoff_runs,kvc_bank_r11 kvc_top_r11,$(SIGNOFF_R11_CHECKS))

# the sign-off of the frozen design and of release 1.0, on their own configurations and the shared constraint files
.PHONY: signoff-1.0
signoff-1.0: layouts
	$(call signoff_runs,kvc_bank kvc_top kvc_bank_eco kvc_top_eco,$(SIGNOFF_CHECKS) $(SIGNOFF_ECO_CHECKS))

# hand-off views of both levels: GDS, LEF, netlist, a timing view for each mode and corner, SPEF for
# each corner, the constraints of each mode and the partition's port budgets, with a MANIFEST of every
# file, its checksum and what built it. Each step runs in a make of its own, so that the top's copy of
# the partition's views takes the ones that the step before wrote. handoff-pack reads the folders below,
# which a later stage can point at its own results and views.
HANDOFF = $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF)-logs
BANK_HANDOFF_RESULTS ?= $(BANK_RESULTS)
BANK_HANDOFF_ABSTRACT ?= $(BANK_ABSTRACT)
TOP_HANDOFF_RESULTS ?= $(TOP_RESULTS)
TOP_HANDOFF_ABSTRACT ?= $(TOP_ABSTRACT)

.PHONY: handoff-pack handoff-1.2
# the hand-off of the current release, 1.3: both levels as laid out anew with spare cells, and the RTL
# patches of releases 1.0 to 1.2, which release 1.3 keeps
handoff:
	$(MAKE) --no-print-directory r13-top-abstract
	$(MAKE) --no-print-directory handoff-pack BANK_HANDOFF_RESULTS=$(R13_BANK_RESULTS) \
	  BANK_HANDOFF_ABSTRACT=$(R13_BANK_ABSTRACT) TOP_HANDOFF_RESULTS=$(R13_TOP_RESULTS) \
	  TOP_HANDOFF_ABSTRACT=$(R13_TOP_ABSTRACT) HANDOFF_R12=1 HANDOFF_SPARES=1

# the hand-off of release 1.2
handoff-1.2:
	$(MAKE) --no-print-directory r12-top-abstract
	$(MAKE) --no-print-directory handoff-pack BANK_HANDOFF_RESULTS=$(R12_BANK_RESULTS) \
	  BANK_HANDOFF_ABSTRACT=$(R12_BANK_ABSTRACT) TOP_HANDOFF_RESULTS=$(R12_TOP_RESULTS) \
	  TOP_HANDOFF_ABSTRACT=$(R12_TOP_ABSTRACT) HANDOFF=$(BUILD)/handoff_r12 HANDOFF_R12=1

# the hand-off of release 1.1: both changed levels, their databases and the change's scripts and patches
.PHONY: handoff-1.1
handoff-1.1:
	$(MAKE) --no-print-directory r11-top-abstract
	$(MAKE) --no-print-directory handoff-pack BANK_HANDOFF_RESULTS=$(R11_RESULTS) BANK_HANDOFF_ABSTRACT=$(R11_ABSTRACT) \
	  TOP_HANDOFF_RESULTS=$(R11_TOP_RESULTS) TOP_HANDOFF_ABSTRACT=$(R11_TOP_ABSTRACT) HANDOFF=$(BUILD)/handoff_r11 \
	  HANDOFF_R11=1

# the hand-off of the frozen design
.PHONY: handoff-frozen
handoff-frozen:
	$(MAKE) --no-print-directory bank-abstract
	$(MAKE) --no-print-directory top-abstract
	$(MAKE) --no-print-directory handoff-pack HANDOFF=$(BUILD)/handoff_frozen

# the hand-off of release 1.0, the design with the age limit: the changed partition, and the top's views
# with it
.PHONY: handoff-eco
handoff-eco:
	$(MAKE) --no-print-directory top-eco-abstract
	$(MAKE) --no-print-directory handoff-pack BANK_HANDOFF_RESULTS=$(ECO_RESULTS) BANK_HANDOFF_ABSTRACT=$(ECO_ABSTRACT) \
	  TOP_HANDOFF_RESULTS=$(ECO_TOP_RESULTS) TOP_HANDOFF_ABSTRACT=$(ECO_TOP_ABSTRACT) HANDOFF=$(BUILD)/handoff_eco HANDOFF_ECO=1

# one file of the hand-off and its line in the MANIFEST: $(1) file, $(2) source, $(3) what built it
handoff_put = cp $(2) $(HANDOFF)/$(1) && printf '%s\t%s\t%s\n' "$(1)" "$(3)" "$(2)" >> $(HANDOFF_LOGS)/manifest

# $(1) level, $(2) results of its routed database, $(3) its views
define handoff_level
mkdir -p $(HANDOFF)/$(1)
$(call handoff_put,$(1)/$(1).gds,$(2)/6_final.gds,final stage of the layout flow: GDS merge)
$(call handoff_put,$(1)/$(1).v,$(2)/6_final.v,final stage of the layout flow: netlist of the routed database)
$(call handoff_put,$(1)/$(1).lef,$(3)/$(1).lef,flow/scripts/abstract.tcl: abstract of the routed database)
for mode in $(ABSTRACT_MODES); do \
  $(call handoff_put,$(1)/$(1).$$mode.sdc,constraints/$(1).$$mode.sdc,constraints of mode $$mode) || exit 1; \
  for corner in $(ABSTRACT_CORNERS); do \
    view=$$(echo $$corner | tr A-Z a-z); \
    [ $$mode = func ] || view=$${mode}_$$view; \
    $(call handoff_put,$(1)/$(1)_$$view.lib,$(3)/$(1)_$$view.lib,flow/scripts/abstract.tcl: timing model of mode $$mode at corner $$corner from the routed database and its SPEF) || exit 1; \
  done; \
done
if [ -f constraints/$(1).macros.sdc ]; then \
  $(call handoff_put,$(1)/$(1).macros.sdc,constraints/$(1).macros.sdc,constraints read after those of each mode); \
fi
for corner in $(ABSTRACT_CORNERS); do \
  file=$(1)/$(1)_$$(echo $$corner | tr A-Z a-z).spef; \
  SPEF_DB=$(2)/6_final.odb SPEF_CORNER=$$corner SPEF_OUT=$(HANDOFF)/$$file \
    $(PNR_RUN) flow/scripts/extract_spef.tcl > $(HANDOFF_LOGS)/$(1).$$corner.spef.log 2>&1 || exit 1; \
  printf '%s\t%s\t%s\n' $$file "flow/scripts/extract_spef.tcl: extraction at corner $$corner" $(2)/6_final.odb >> $(HANDOFF_LOGS)/manifest; \
done
endef

# the MANIFEST must list every file of the hand-off, and nothing else
handoff-pack:
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	$(call handoff_level,kvc_bank,$(BANK_HANDOFF_RESULTS),$(BANK_HANDOFF_ABSTRACT))
	$(call handoff_level,kvc_top,$(TOP_HANDOFF_RESULTS),$(TOP_HANDOFF_ABSTRACT))
	$(PYTHON) flow/scripts/port_budgets.py --config signoff/kvc_bank.toml --netlist $(HANDOFF)/kvc_bank/kvc_bank.v \
	  --out $(HANDOFF)/kvc_bank/kvc_bank.budgets.csv
	printf '%s\t%s\t%s\n' kvc_bank/kvc_bank.budgets.csv "flow/scripts/port_budgets.py: port budgets of each mode" \
	  "signoff/kvc_bank.toml and constraints/kvc_bank.*.sdc" >> $(HANDOFF_LOGS)/manifest
	$(if $(HANDOFF_ECO),mkdir -p $(HANDOFF)/eco && \
	  $(call handoff_put,eco/kvc_bank_eco.odb,$(ECO_RESULTS)/6_final.odb,make bank-eco: the ECO's database of the partition) && \
	  $(call handoff_put,eco/kvc_top_eco.odb,$(ECO_TOP_RESULTS)/6_final.odb,make top-eco: the ECO's database of the top) && \
	  $(call handoff_put,eco/eco_apply.tcl,flow/scripts/eco_apply.tcl,the ECO stage on the partition) && \
	  $(call handoff_put,eco/eco_cones.py,flow/scripts/eco_cones.py,the cone compare of the ECO stage) && \
	  $(call handoff_put,eco/eco_top.tcl,flow/scripts/eco_top.tcl,the ECO stage on the top) && \
	  $(call handoff_put,eco/rtl.patch,eco/rtl.patch,the change to the RTL) && \
	  $(call handoff_put,eco/bench.patch,eco/bench.patch,the change to the bench))
	$(if $(HANDOFF_R11),mkdir -p $(HANDOFF)/eco && \
	  $(call handoff_put,eco/kvc_bank_r11.odb,$(R11_RESULTS)/6_final.odb,make r11-bank: release 1.1's database of the partition) && \
	  $(call handoff_put,eco/kvc_top_r11.odb,$(R11_TOP_RESULTS)/6_final.odb,make r11-top: release 1.1's database of the top) && \
	  $(call handoff_put,eco/eco_apply.tcl,flow/scripts/eco_apply.tcl,the ECO stage at both levels) && \
	  $(call handoff_put,eco/eco_cones.py,flow/scripts/eco_cones.py,the cone compare of the ECO stage) && \
	  $(call handoff_put,eco/r11_top_netlist.py,flow/scripts/r11_top_netlist.py,release 1.1's edit of the top's netlist) && \
	  $(call handoff_put,eco/rtl.patch,eco/rtl.patch,release 1.0's change to the RTL) && \
	  $(call handoff_put,eco/rtl_r11.patch,eco/r1.1/rtl.patch,release 1.1's change to the RTL after release 1.0's))
	$(if $(HANDOFF_R12),mkdir -p $(HANDOFF)/rtl_patches && \
	  $(call handoff_put,rtl_patches/rtl.patch,eco/rtl.patch,release 1.0's change to the RTL) && \
	  $(call handoff_put,rtl_patches/rtl_r11.patch,eco/r1.1/rtl.patch,release 1.1's change after release 1.0's) && \
	  $(call handoff_put,rtl_patches/rtl_r12.patch,eco/r1.2/rtl.patch,release 1.2's change after release 1.1's) && \
	  $(call handoff_put,rtl_patches/rtl_r12_move.patch,eco/r1.2/rtl_move.patch,release 1.2's move generator gates) && \
	  $(call handoff_put,rtl_patches/rtl_r12_units.patch,eco/r1.2/rtl_units.patch,release 1.2's unit gates))
	$(if $(HANDOFF_SPARES),$(PYTHON) flow/checks/spare_check.py --def $(BANK_HANDOFF_RESULTS)/6_final.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --map $(HANDOFF)/kvc_bank/kvc_bank.spares.csv && \
	  printf '%s\t%s\t%s\n' kvc_bank/kvc_bank.spares.csv "flow/checks/spare_check.py: spare groups, their centres and state" \
	  $(BANK_HANDOFF_RESULTS)/6_final.def >> $(HANDOFF_LOGS)/manifest && \
	  $(PYTHON) flow/checks/spare_check.py --def $(TOP_HANDOFF_RESULTS)/6_final.def --lef $(BANK_HANDOFF_ABSTRACT)/kvc_bank.lef \
	  $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_256x32.lef fakeregfile_128x64.lef) \
	  --map $(HANDOFF)/kvc_top/kvc_top.spares.csv $(HANDOFF_SPARES_USED) && \
	  printf '%s\t%s\t%s\n' kvc_top/kvc_top.spares.csv "flow/checks/spare_check.py: spare groups, their centres and state" \
	  $(TOP_HANDOFF_RESULTS)/6_final.def >> $(HANDOFF_LOGS)/manifest)
	{ printf 'packed at commit %s%s\n' $$(git rev-parse --short HEAD) "$$(git diff --quiet HEAD || echo ', with changes not committed')"; \
	  printf 'file\tmd5\tbuilt by\tfrom\n'; \
	  while IFS=$$'\t' read -r file how source; do \
	    printf '%s\t%s\t%s\t%s\n' "$$file" $$(md5sum < $(HANDOFF)/$$file | cut -d' ' -f1) "$$how" "$${source#$(CURDIR)/}"; \
	  done < $(HANDOFF_LOGS)/manifest; } > $(HANDOFF)/MANIFEST
	diff <(cd $(HANDOFF) && find . -type f ! -name MANIFEST | sed 's|^\./||' | sort) <(tail -n +3 $(HANDOFF)/MANIFEST | cut -f1 | sort)
	column -t -s $$'\t' $(HANDOFF)/MANIFEST

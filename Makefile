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

.PHONY: help test test-function test-sim test-unit test-flow test-early test-checks signoff handoff

help:
	@echo "make test        checks run in CI (function, model tests, bank flow to placement, equivalence, early sign-off, floorplan checks)"
	@echo "make model       Murphi protocol models (outside CI)"
	@echo "make bank-place  kvc_bank through placement"
	@echo "make top-place   kvc_top through placement"
	@echo "make signoff     every level from its sources to GDS, the sign-off command and the project's own checks"
	@echo "make handoff     the hand-off views of both levels in build/handoff"

test: test-function test-sim test-unit test-flow test-early test-checks

# bench, design and lock at both levels
test-function:
	$(SIGNOFF) run signoff/kvc_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/kvc_top.function
	$(SIGNOFF) run signoff/kvc_bank.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/kvc_bank.function

# the same runs in the team's other simulator, and the four-state check after reset at both levels
test-sim: xcheck
	$(BENCH_SIM) --out $(BUILD)/ci/bench_sim

test-unit:
	$(PYTHON) -m pytest -q tests

test-flow: bank-place bank-equivalence

test-early: bank-early top-early

test-checks: bank-check

# every level from its sources to GDS, then the sign-off command at each level and the project's own
# checks; each step runs in a make of its own, so that the top reads the partition's views that the
# step before wrote. Every check runs, and any failure fails the target.
SIGNOFF_CHECKS = flat-timing scan-flush xcheck bank-routed-check top-routed-check targets-check

signoff:
	$(MAKE) --no-print-directory bank-abstract
	$(MAKE) --no-print-directory top-route
	status=0; \
	$(SIGNOFF) run signoff/kvc_bank.toml || status=1; \
	$(SIGNOFF) run signoff/kvc_top.toml || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status

# hand-off views: GDS, netlist, SPEF, constraints, LEF and timing views of each level, from the
# routed databases
HANDOFF = $(BUILD)/handoff

handoff: bank-abstract top-abstract
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/kvc_bank $(HANDOFF)/kvc_top
	cp $(addprefix $(BANK_RESULTS)/6_final.,gds v spef) $(HANDOFF)/kvc_bank
	cp $(BANK_ABSTRACT)/kvc_bank.lef $(BANK_ABSTRACT)/kvc_bank_*.lib $(HANDOFF)/kvc_bank
	cp constraints/kvc_bank.func.sdc constraints/kvc_bank.shift.sdc $(HANDOFF)/kvc_bank
	cp $(addprefix $(TOP_RESULTS)/6_final.,gds v spef) $(HANDOFF)/kvc_top
	cp $(TOP_ABSTRACT)/kvc_top.lef $(TOP_ABSTRACT)/kvc_top_*.lib $(HANDOFF)/kvc_top
	cp constraints/kvc_top.func.sdc constraints/kvc_top.shift.sdc $(HANDOFF)/kvc_top
	cd $(HANDOFF) && for level in kvc_bank kvc_top; do \
	  for ext in gds v spef; do mv $$level/6_final.$$ext $$level/$$level.$$ext; done; \
	done
	ls -l $(HANDOFF)/*

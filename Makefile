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

.PHONY: help test test-function test-sim test-unit test-flow test-early test-checks signoff

help:
	@echo "make test        checks run in CI (function, model tests, bank flow to placement, equivalence, early sign-off, floorplan checks)"
	@echo "make model       Murphi protocol models (outside CI)"
	@echo "make bank-place  kvc_bank through placement"
	@echo "make top-place   kvc_top through placement"
	@echo "make signoff     every level from its sources to GDS, the sign-off command and the project's own checks"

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

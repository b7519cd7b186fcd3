SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
SIGNOFF ?= signoff
PYTHON ?= python3

include tools/tools.mk
include flow/kvc_bank/flow.mk
include flow/kvc_top/flow.mk
include model/model.mk

.PHONY: help test test-function test-sim test-unit test-flow test-early test-checks

help:
	@echo "make test        checks run in CI (function, model tests, bank flow to placement, equivalence, early sign-off, floorplan checks)"
	@echo "make model       Murphi protocol models (outside CI)"
	@echo "make bank-place  kvc_bank through placement"
	@echo "make top-place   kvc_top through placement"

test: test-function test-sim test-unit test-flow test-early test-checks

# bench, design and lock at both levels
test-function:
	$(SIGNOFF) run signoff/kvc_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/kvc_top.function
	$(SIGNOFF) run signoff/kvc_bank.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/kvc_bank.function

# the same runs in the team's other simulator
test-sim:
	$(BENCH_SIM) --out $(BUILD)/ci/bench_sim

test-unit:
	$(PYTHON) -m pytest -q tests

test-flow: bank-place bank-equivalence

test-early: bank-early top-early

test-checks: bank-check

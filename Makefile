# Restharrow-HAT build
SHELL := /bin/bash
.DEFAULT_GOAL := help

ROOT := $(CURDIR)
BUILD := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/attribution_slice.mk
-include flow/restharrow_hat.mk
include tools/eqcheck.mk

.PHONY: help ci ci-model ci-function ci-flow ci-equivalence ci-early ci-check

help:
	@echo "make ci              the checks of every landing"
	@echo "make model           the protocol models (outside CI)"
	@echo "make bench           both testbenches in the open simulator"
	@echo "make slice-place     the slice through placement, then slice-views, slice-check"
	@echo "make top-place       the top through placement, then top-check"

# checks of every landing, in the order that fails soonest
ci: ci-model ci-function ci-flow ci-equivalence ci-early ci-check
	@echo "ci: every check passed"

ci-model:
	$(MAKE) model-test

# lock, design description, bench and mutants at both levels
ci-function:
	signoff run -j $(THREADS) signoff/attribution_slice.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_slice
	signoff run -j $(THREADS) signoff/restharrow_hat.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_top

# the flow at full size, as far as it goes
ci-flow:
	$(MAKE) slice-place slice-views
	$(MAKE) top-place
	python3 flow/slack_gate.py

ci-equivalence:
	$(MAKE) slice-equivalence top-equivalence

ci-early:
	$(MAKE) slice-early top-early

ci-check:
	$(MAKE) slice-check top-check

# Restharrow-HAT build
SHELL := /bin/bash
.DEFAULT_GOAL := help

ROOT := $(CURDIR)
BUILD := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
# Python with the layout database module, for the GDS merge
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/attribution_slice.mk
-include flow/restharrow_hat.mk
include tools/eqcheck.mk
-include flow/targets.mk
-include flow/scan_shift.mk
-include flow/flat.mk
-include flow/correlation.mk
-include flow/handoff.mk
-include flow/site_legs.mk
-include flow/cells.mk
-include flow/register_files.mk
-include tb/coverage.mk

.PHONY: help ci ci-model ci-parallel ci-function ci-flow ci-after ci-equivalence ci-early ci-check ci-scan

help:
	@echo "make ci              the checks of every landing"
	@echo "make model           the protocol models (outside CI)"
	@echo "make bench           both testbenches in the open simulator"
	@echo "make slice-place     the slice through placement, then slice-views, slice-check"
	@echo "make top-place       the top through placement, then top-check"
	@echo "make slice-gds top-gds  both levels to GDS (slice-views for the top's slice views)"
	@echo "make signoff         every level to GDS, the sign-off command and the own checks"
	@echo "make handoff         the hand-off views of both levels, read back, with a manifest"
	@echo "make correlation     the flow's extraction against the open extractor on the final layouts"
	@echo "make register-files  the clock to output, setup and hold that the slice's slack leaves the register files"

# checks of every landing, in the order that fails soonest; the sign-off
# command's function checks run beside the flow, on CPUs of their own
FUNCTION_CPUS ?= 0-3
SLICE_FUNCTION_CPUS ?= 12-14

ci: ci-model ci-parallel ci-after
	@echo "ci: every check passed"

# The checks of the routed levels share no files: three at a time.
ci-after:
	$(MAKE) -j3 slice-equivalence top-equivalence slice-early top-early slice-check top-check scan-shift

ci-model:
	$(MAKE) model-test

ci-parallel:
	$(MAKE) -j2 ci-function ci-flow

# lock, design description, bench, mutants and coverage at both levels, the
# two levels side by side, the slice's on the CPUs that the flow leaves
# free; both run to the end, and the target fails if either failed
ci-function:
	@taskset -c $(SLICE_FUNCTION_CPUS) signoff run -j 3 signoff/attribution_slice.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_slice > $(BUILD)/ci_function_slice.log 2>&1 & slice=$$!; \
	taskset -c $(FUNCTION_CPUS) signoff run -j $(THREADS) signoff/restharrow_hat.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_top; top=$$?; \
	wait $$slice; status=$$?; cat $(BUILD)/ci_function_slice.log; \
	test $$top -eq 0 -a $$status -eq 0

# the flow at full size through detailed routing, then its slack and markers
ci-flow:
	$(MAKE) slice-final slice-views
	$(MAKE) top-final
	python3 flow/route_gate.py

ci-equivalence:
	$(MAKE) slice-equivalence top-equivalence

ci-early:
	$(MAKE) slice-early top-early

ci-check:
	$(MAKE) slice-check top-check

ci-scan:
	$(MAKE) scan-shift

# Rebuild every level to GDS, run the sign-off command on the slice and then
# on the top, one at a time, and the project's own checks. Every step runs,
# and the target fails if any failed. SIGNOFF_FLAGS passes --record, or
# --release in a later run, since a release compares with the record, to
# both runs. Each step is a recipe line of its own, so that make -n prints
# the sign-off runs without starting them; a failed step is written to
# SIGNOFF_FAILED and judged on the last line.
SIGNOFF_FLAGS ?=
SIGNOFF_FAILED = $(BUILD)/signoff/failed_steps.txt
.PHONY: signoff
signoff:
	$(MAKE) slice-gds slice-views top-gds slice-picture top-picture
	@mkdir -p $(BUILD)/signoff && rm -f $(SIGNOFF_FAILED) && touch $(SIGNOFF_FAILED)
	signoff run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/attribution_slice.toml --out $(BUILD)/signoff/attribution_slice || echo "sign-off run of attribution_slice" >> $(SIGNOFF_FAILED)
	signoff run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/restharrow_hat.toml --out $(BUILD)/signoff/restharrow_hat || echo "sign-off run of restharrow_hat" >> $(SIGNOFF_FAILED)
	$(MAKE) -j1 targets || echo "targets" >> $(SIGNOFF_FAILED)
	$(MAKE) -j1 xcheck || echo "xcheck" >> $(SIGNOFF_FAILED)
	$(MAKE) -j1 scan-shift || echo "scan-shift" >> $(SIGNOFF_FAILED)
	$(MAKE) -j$(FLAT_JOBS) flat-timing || echo "flat-timing" >> $(SIGNOFF_FAILED)
	$(MAKE) -j4 site-legs || echo "site-legs" >> $(SIGNOFF_FAILED)
	$(MAKE) -j1 correlation || echo "correlation" >> $(SIGNOFF_FAILED)
	$(MAKE) -j1 cell-classes || echo "cell-classes" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: these steps failed:"; sed 's/^/  /' $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: the command and every own check ran; see the verdict lines above"

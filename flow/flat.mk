# Flat timing of the assembled design

FLAT_DIR := $(BUILD)/flat
FLAT_CPUS ?= 12-14
FLAT_THREADS ?= 3
# sessions side by side in make signoff; each takes about 14 GB at the top
FLAT_JOBS ?= 2
FLAT_PIN = taskset -c $(FLAT_CPUS)
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# The sessions run in OpenSTA, the timer of the sign-off runs, because the
# router's timer takes the capture clock of an output budget from the early
# arrival at its reference pin, and the port paths would then not compare
# with the top's sign-off (run record flat-timing).
FLAT_TIMER ?= sta

# final netlists and extracted parasitics of both levels, from their sign-off runs
SLICE_FINAL ?= $(BUILD)/signoff/attribution_slice/layout/final.v
SLICE_SPEF_DIR ?= $(BUILD)/signoff/attribution_slice/parasitics
TOP_FINAL ?= $(BUILD)/signoff/restharrow_hat/layout/final.v
TOP_SPEF_DIR ?= $(BUILD)/signoff/restharrow_hat/parasitics

# The sign-off runs write these, not make: a missing one stops the session
# that needs it, and make -n prints that test instead of failing.
$(SLICE_FINAL) $(TOP_FINAL) $(foreach corner,$(FLAT_CORNERS),$(SLICE_SPEF_DIR)/$(corner).spef $(TOP_SPEF_DIR)/$(corner).spef):
	@test -f $@ || { echo "flat-timing: $@ is missing; the sign-off runs write it"; exit 1; }

# The session reads the top's settings, which take the netlist and the SDC
# from these variables.
flat_variables = TOP_BUILD=$(BUILD)/restharrow_hat TOP_NETLIST=$(TOP_FINAL) \
  TOP_SDC=constraints/restharrow_hat/$(1).sdc TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SLICE_LIB=$(TOP_SLICE_LIB) \
  SLICE_FINAL=$(SLICE_FINAL) SLICE_SPEF_DIR=$(SLICE_SPEF_DIR) TOP_SPEF_DIR=$(TOP_SPEF_DIR) \
  MODE=$(1) CORNER=$(2) FLAT_SESSION_DIR=$(FLAT_DIR)/$(1)_$(2)

.PHONY: flat-timing skew flat-table

# the four sessions, then the summary
flat-timing: $(FLAT_SESSIONS:%=$(FLAT_DIR)/%/figures.txt)
	python3 flow/flat_summary.py $(FLAT_DIR) | tee $(FLAT_DIR)/summary.txt.new; \
	  status=$${PIPESTATUS[0]}; mv $(FLAT_DIR)/summary.txt.new $(FLAT_DIR)/summary.txt; exit $$status

# skew verdict of the sessions
skew: $(FLAT_SESSIONS:%=$(FLAT_DIR)/%/figures.txt)
	python3 flow/flat_summary.py --skew $(FLAT_DIR)

# table of the groups for the documents
flat-table: $(FLAT_SESSIONS:%=$(FLAT_DIR)/%/figures.txt)
	python3 flow/flat_summary.py --table $(FLAT_DIR)

# one session per mode and corner
# flat_session MODE,CORNER
define flat_session
$(FLAT_DIR)/$(1)_$(2)/figures.txt: flow/flat_timing.tcl flow/restharrow_hat/settings.tcl \
  $(wildcard constraints/restharrow_hat/*.sdc) $(SLICE_FINAL) $(TOP_FINAL) $(SLICE_SPEF_DIR)/$(2).spef $(TOP_SPEF_DIR)/$(2).spef
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "flat-timing: $(1) at $(2)"
	$$(call flat_variables,$(1),$(2)) $$(FLAT_PIN) $$(FLAT_TIMER) -threads $$(FLAT_THREADS) -no_splash -exit flow/flat_timing.tcl \
	  > $$(@D)/session.log 2>&1 || { tail -20 $$(@D)/session.log; exit 1; }
	@grep "^flat:" $$(@D)/session.log
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

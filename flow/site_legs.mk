# Slice budgets at every site

SITE_LEGS_DIR := $(BUILD)/site_legs
SITE_LEGS_CPUS ?= 12-14
SITE_LEGS_THREADS ?= 3
SITE_LEGS_PIN = taskset -c $(SITE_LEGS_CPUS)
SITE_LEGS_MODES := func shift
SITE_LEGS_CORNERS := SS FF
SITE_LEGS_LEVELS := slice top
# The slice pin sessions run in the timer of the sign-off runs, on the
# slice's sign-off netlist, because the router's timer takes the capture
# clock of an output budget from the early arrival at its reference pin.
SITE_PORTS_TIMER ?= sta
SLICE_FINAL ?= $(BUILD)/signoff/attribution_slice/layout/final.v
SITE_LEGS_RUN ?= $(shell git rev-parse --short HEAD 2>/dev/null)

# final layouts of both levels and their sign-off parasitics
SLICE_ODB ?= $(BUILD)/attribution_slice/final.odb
TOP_ODB ?= $(BUILD)/restharrow_hat/final.odb
SLICE_SPEF_DIR ?= $(BUILD)/signoff/attribution_slice/parasitics
TOP_SPEF_DIR ?= $(BUILD)/signoff/restharrow_hat/parasitics

SITE_LEGS_TABLES := $(foreach level,$(SITE_LEGS_LEVELS) ports,$(foreach mode,$(SITE_LEGS_MODES),\
  $(foreach corner,$(SITE_LEGS_CORNERS),$(SITE_LEGS_DIR)/$(level)_$(mode)_$(corner).tsv)))

# The sign-off runs write the parasitics, not make: a missing file stops the
# session that needs it, and make -n prints that test instead of failing.
$(SLICE_SPEF_DIR)/%.spef:
	@test -f $@ || { echo "site-legs: $@ is missing; the sign-off run writes it"; exit 1; }
$(TOP_SPEF_DIR)/%.spef:
	@test -f $@ || { echo "site-legs: $@ is missing; the sign-off run writes it"; exit 1; }

# layout, parasitics and further inputs of each level's sessions
site_legs_layout_slice = $(SLICE_ODB)
site_legs_layout_top = $(TOP_ODB)
site_legs_parasitics_slice = $(SLICE_SPEF_DIR)/$(1).spef
site_legs_parasitics_top = $(TOP_SPEF_DIR)/$(1).spef
site_legs_inputs_slice = flow/attribution_slice/settings.tcl $(wildcard constraints/attribution_slice/*.sdc)
site_legs_inputs_top = flow/restharrow_hat/settings.tcl $(TOP_SLICE_LIB:_SS.lib=_$(1).lib) \
  $(wildcard constraints/restharrow_hat/*.sdc)

# The slice sessions read the slice's layout, and the top's sessions the
# top's layout through the variables of its settings.
site_legs_variables_slice = SLICE_ODB=$(SLICE_ODB) SLICE_SPEF_DIR=$(SLICE_SPEF_DIR)
site_legs_variables_top = $(TOP_VARIABLES) TOP_ODB=$(TOP_ODB) TOP_SPEF_DIR=$(TOP_SPEF_DIR)

.PHONY: site-legs

# every session, then the tables and their verdict
site-legs: $(SITE_LEGS_TABLES)
	python3 flow/site_legs.py $(SITE_LEGS_DIR) --spef $(TOP_SPEF_DIR)/SS.spef --ports $(SITE_LEGS_DIR) \
	  --run '$(SITE_LEGS_RUN)' --out $(SITE_LEGS_DIR)/tables.rst

# One session per level, mode and corner. The thread count is private to
# the session, so that a layout that make brings up to date on the way keeps
# the flow's own count. The sign-off run extracts the parasitics after the
# layout is written, so parasitics older than the layout belong to an
# earlier layout, and the session stops.
# site_legs_session LEVEL,MODE,CORNER
define site_legs_session
$(SITE_LEGS_DIR)/$(1)_$(2)_$(3).tsv: private THREADS = $(SITE_LEGS_THREADS)
$(SITE_LEGS_DIR)/$(1)_$(2)_$(3).tsv: flow/site_legs.tcl $(site_legs_layout_$(1)) $(call site_legs_parasitics_$(1),$(3)) \
  $(call site_legs_inputs_$(1),$(3))
	@test $(call site_legs_parasitics_$(1),$(3)) -nt $(site_legs_layout_$(1)) || { \
	  echo "site-legs: $(call site_legs_parasitics_$(1),$(3)) is older than $(site_legs_layout_$(1))"; exit 1; }
	@mkdir -p $$(@D)
	@rm -f $$@
	$$(call run_router,flow/site_legs.tcl,$$(@D)/$(1)-$(2)-$(3).log,$$(site_legs_variables_$(1)) \
	  SITE_LEGS_LEVEL=$(1) MODE=$(2) CORNER=$(3) SITE_LEGS_DIR=$$(@D) $$(SITE_LEGS_PIN))
	@grep "^site-legs:" $$(@D)/$(1)-$(2)-$(3).log | tail -1
	@test -f $$@ || { echo "site-legs: the session wrote no $$@"; exit 1; }
endef
$(foreach level,$(SITE_LEGS_LEVELS),$(foreach mode,$(SITE_LEGS_MODES),$(foreach corner,$(SITE_LEGS_CORNERS),\
  $(eval $(call site_legs_session,$(level),$(mode),$(corner))))))

# one slice pin session per mode and corner
# site_ports_session MODE,CORNER
define site_ports_session
$(SITE_LEGS_DIR)/ports_$(1)_$(2).tsv: flow/site_ports.tcl $(SLICE_FINAL) $(SLICE_SPEF_DIR)/$(2).spef $(site_legs_inputs_slice)
	@mkdir -p $$(@D)
	@rm -f $$@
	SLICE_FINAL=$(SLICE_FINAL) SLICE_SPEF_DIR=$(SLICE_SPEF_DIR) MODE=$(1) CORNER=$(2) SITE_LEGS_DIR=$$(@D) \
	  $$(SITE_LEGS_PIN) $$(SITE_PORTS_TIMER) -threads $$(SITE_LEGS_THREADS) -no_splash -exit flow/site_ports.tcl \
	  > $$(@D)/ports-$(1)-$(2).log 2>&1 || { tail -20 $$(@D)/ports-$(1)-$(2).log; exit 1; }
	@grep "^site-legs:" $$(@D)/ports-$(1)-$(2).log | tail -1
	@test -f $$@ || { echo "site-legs: the session wrote no $$@"; exit 1; }
endef
$(foreach mode,$(SITE_LEGS_MODES),$(foreach corner,$(SITE_LEGS_CORNERS),$(eval $(call site_ports_session,$(mode),$(corner)))))

# Attribution slice stages

SLICE := attribution_slice
SLICE_BUILD := $(BUILD)/$(SLICE)
SLICE_FLOW := flow/$(SLICE)
SLICE_LOGS := $(SLICE_BUILD)/logs
PENDING_LINES ?= default

# sources as the design description lists them
SLICE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(SLICE).json"))["files"]))')
SLICE_SDC := $(sort $(wildcard constraints/$(SLICE)/*.sdc))
SLICE_SETTINGS := $(SLICE_FLOW)/settings.tcl
SLICE_CORNERS := SS TT FF
SLICE_CPUS ?= 4-7
SLICE_PIN = taskset -c $(SLICE_CPUS)

.PHONY: slice-synth slice-floorplan slice-place slice-views slice-check slice-early FORCE

slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/scan.odb
slice-place: $(SLICE_BUILD)/placed.odb
slice-views: $(SLICE_BUILD)/views/$(SLICE).lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_BUILD)/views/$(SLICE)_$(corner).lib)

# Rewrite a stage's stamp only when the content of its inputs changes, so
# that a fresh checkout over an old build folder redoes nothing.
# stamp FILES,WORDS
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(SLICE_BUILD)/synth.stamp: FORCE
	$(call stamp,$(SLICE_RTL) tools/synth.tcl $(SLICE_SDC),$(SLICE_RTL) $(PENDING_LINES) $(tool_versions))

$(SLICE_BUILD)/floorplan.stamp: $(SLICE_BUILD)/synth.stamp FORCE
	$(call stamp,$< $(SLICE_FLOW)/floorplan.tcl $(SLICE_SETTINGS),)

$(SLICE_BUILD)/pdn.stamp: $(SLICE_BUILD)/floorplan.stamp FORCE
	$(call stamp,$< $(SLICE_FLOW)/pdn.tcl $(SLICE_SETTINGS),)

$(SLICE_BUILD)/scan.stamp: $(SLICE_BUILD)/pdn.stamp FORCE
	$(call stamp,$< $(SLICE_FLOW)/scan.tcl $(SLICE_SETTINGS),)

$(SLICE_BUILD)/place.stamp: $(SLICE_BUILD)/scan.stamp FORCE
	$(call stamp,$< $(SLICE_FLOW)/place.tcl $(SLICE_SETTINGS),)

$(SLICE_BUILD)/views.stamp: $(SLICE_BUILD)/place.stamp FORCE
	$(call stamp,$< $(SLICE_FLOW)/views.tcl $(SLICE_SETTINGS),)

# synthesis
$(SLICE_BUILD)/synth/$(SLICE).v: $(SLICE_BUILD)/synth.stamp
	@mkdir -p $(SLICE_LOGS)
	@echo "slice-synth: PENDING_LINES=$(PENDING_LINES)"
	$(call run_synthesis,$(SLICE),$(SLICE_BUILD)/synth,$(PENDING_LINES),$(SLICE_RTL),$(SLICE_LOGS)/synth.log,$(SLICE_PIN))
	@grep -E "^(cells|registers|area|worst slack)" $(SLICE_BUILD)/synth/results.txt

# the netlist where sign-off reads it
$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth/$(SLICE).v
	cp $< $@

# layout stages, each from the checkpoint before it
$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/floorplan.stamp $(SLICE_BUILD)/synth.v
	$(call run_router,$(SLICE_FLOW)/floorplan.tcl,$(SLICE_LOGS)/floorplan.log,$(SLICE_PIN))
	@grep "^floorplan:" $(SLICE_LOGS)/floorplan.log

$(SLICE_BUILD)/pdn.odb: $(SLICE_BUILD)/pdn.stamp $(SLICE_BUILD)/floorplan.odb
	$(call run_router,$(SLICE_FLOW)/pdn.tcl,$(SLICE_LOGS)/pdn.log,$(SLICE_PIN))
	@grep "^pdn:" $(SLICE_LOGS)/pdn.log

$(SLICE_BUILD)/scan.odb: $(SLICE_BUILD)/scan.stamp $(SLICE_BUILD)/pdn.odb
	$(call run_router,$(SLICE_FLOW)/scan.tcl,$(SLICE_LOGS)/scan.log,$(SLICE_PIN))
	@grep "^scan:" $(SLICE_LOGS)/scan.log

$(SLICE_BUILD)/placed.odb: $(SLICE_BUILD)/place.stamp $(SLICE_BUILD)/scan.odb
	$(call run_router,$(SLICE_FLOW)/place.tcl,$(SLICE_LOGS)/place.log,$(SLICE_PIN))
	@grep "^place:" $(SLICE_LOGS)/place.log

$(SLICE_BUILD)/placed.def: $(SLICE_BUILD)/placed.odb ;

# views, one session per corner
$(SLICE_BUILD)/views/$(SLICE).lef: $(SLICE_BUILD)/views.stamp $(SLICE_BUILD)/placed.odb
	$(call run_router,$(SLICE_FLOW)/views.tcl,$(SLICE_LOGS)/views_lef.log,CORNER=SS VIEW=lef $(SLICE_PIN))
	@grep "^views:" $(SLICE_LOGS)/views_lef.log

$(SLICE_BUILD)/views/$(SLICE)_%.lib: $(SLICE_BUILD)/views.stamp $(SLICE_BUILD)/placed.odb
	$(call run_router,$(SLICE_FLOW)/views.tcl,$(SLICE_LOGS)/views_$*.log,CORNER=$* VIEW=lib $(SLICE_PIN))
	@grep "^views:" $(SLICE_LOGS)/views_$*.log

# floorplan and scan targets of the placed design
slice-check: $(SLICE_BUILD)/placed.odb
	$(call run_router,$(SLICE_FLOW)/check.tcl,$(SLICE_LOGS)/check.log,$(SLICE_PIN))
	@grep "^check:" $(SLICE_LOGS)/check.log

# constraints and taps of the placed design, by the sign-off command
slice-early: $(SLICE_BUILD)/placed.def
	$(SLICE_PIN) signoff run -j $(THREADS) signoff/$(SLICE).toml --early $< --out $(BUILD)/signoff_early_slice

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
SLICE_CPUS ?= 4-11
SLICE_PIN = taskset -c $(SLICE_CPUS)
SLICE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-gds slice-views slice-check slice-early FORCE

slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/scan.odb
slice-place: $(SLICE_BUILD)/placed.odb
slice-cts: $(SLICE_BUILD)/cts.odb
slice-route: $(SLICE_BUILD)/routed.odb
slice-final: $(SLICE_BUILD)/final.odb
slice-gds: $(SLICE_BUILD)/final.gds
slice-views: $(SLICE_BUILD)/views/$(SLICE).lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_BUILD)/views/$(SLICE)_$(corner).lib $(SLICE_BUILD)/views/$(SLICE)_$(corner).insertion) \
  $(foreach corner,SS FF,$(SLICE_BUILD)/views/$(SLICE)_$(corner).open_insertion)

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

$(SLICE_BUILD)/stitch.stamp: $(SLICE_BUILD)/place.stamp FORCE
	$(call stamp,$< $(SLICE_FLOW)/stitch.tcl flow/scan_chains.tcl $(SLICE_SETTINGS),)

$(SLICE_BUILD)/cts.stamp: $(SLICE_BUILD)/stitch.stamp FORCE
	$(call stamp,$< $(SLICE_FLOW)/cts.tcl flow/clock_tree.tcl $(SLICE_SETTINGS) $(SLICE_SDC),)

$(SLICE_BUILD)/route.stamp: $(SLICE_BUILD)/cts.stamp FORCE
	$(call stamp,$< $(SLICE_FLOW)/route.tcl $(SLICE_SETTINGS) $(SLICE_ROUTE_HOOK),)

$(SLICE_BUILD)/eco.stamp: $(SLICE_BUILD)/route.stamp FORCE
	$(call stamp,$< $(SLICE_FLOW)/eco.tcl $(SLICE_SETTINGS) $(SLICE_ECO_HOOK),)

$(SLICE_BUILD)/finish.stamp: $(SLICE_BUILD)/eco.stamp FORCE
	$(call stamp,$< $(SLICE_FLOW)/finish.tcl $(SLICE_SETTINGS),)

$(SLICE_BUILD)/gds.stamp: $(SLICE_BUILD)/finish.stamp FORCE
	$(call stamp,$< flow/gds.py,)

$(SLICE_BUILD)/views.stamp: $(SLICE_BUILD)/finish.stamp FORCE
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

$(SLICE_BUILD)/stitched.odb: $(SLICE_BUILD)/stitch.stamp $(SLICE_BUILD)/placed.odb
	$(call run_router,$(SLICE_FLOW)/stitch.tcl,$(SLICE_LOGS)/stitch.log,$(SLICE_PIN))
	@grep "^stitch:" $(SLICE_LOGS)/stitch.log

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/cts.stamp $(SLICE_BUILD)/stitched.odb
	$(call run_router,$(SLICE_FLOW)/cts.tcl,$(SLICE_LOGS)/cts.log,$(SLICE_PIN))
	@grep "^cts:" $(SLICE_LOGS)/cts.log

$(SLICE_BUILD)/routed.odb: $(SLICE_BUILD)/route.stamp $(SLICE_BUILD)/cts.odb
	$(call run_router,$(SLICE_FLOW)/route.tcl,$(SLICE_LOGS)/route.log,SLICE_ROUTE_HOOK=$(SLICE_ROUTE_HOOK) $(SLICE_PIN))
	@grep "^route:" $(SLICE_LOGS)/route.log

$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/eco.stamp $(SLICE_BUILD)/routed.odb
	$(call run_router,$(SLICE_FLOW)/eco.tcl,$(SLICE_LOGS)/eco.log,SLICE_ECO_HOOK=$(SLICE_ECO_HOOK) $(SLICE_PIN))
	@grep "^eco:" $(SLICE_LOGS)/eco.log

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/finish.stamp $(SLICE_BUILD)/eco.odb
	$(call run_router,$(SLICE_FLOW)/finish.tcl,$(SLICE_LOGS)/finish.log,$(SLICE_PIN))
	@grep "^finish:" $(SLICE_LOGS)/finish.log

$(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.v: $(SLICE_BUILD)/final.odb ;

# GDS with the cells' layouts; the register files have none and keep their abstracts
$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/gds.stamp $(SLICE_BUILD)/final.odb
	$(LAYOUT_PYTHON) flow/gds.py --def $(SLICE_BUILD)/final.def --top $(SLICE) --out $@ \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(foreach lef,$(SLICE_LEFS),--lef $(lef)) \
		$(foreach gds,$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*.gds),--cells $(gds)) \
		--abstract fakeregfile_64x64 --abstract fakeregfile_128x64 > $(SLICE_LOGS)/gds.log 2>&1 || { tail $(SLICE_LOGS)/gds.log; exit 1; }
	@grep "^gds:" $(SLICE_LOGS)/gds.log

# views, one session per corner
$(SLICE_BUILD)/views/$(SLICE).lef: $(SLICE_BUILD)/views.stamp $(SLICE_BUILD)/final.odb
	$(call run_router,$(SLICE_FLOW)/views.tcl,$(SLICE_LOGS)/views_lef.log,CORNER=SS VIEW=lef $(SLICE_PIN))
	@grep "^views:" $(SLICE_LOGS)/views_lef.log

$(SLICE_BUILD)/views/$(SLICE)_%.lib $(SLICE_BUILD)/views/$(SLICE)_%.insertion: $(SLICE_BUILD)/views.stamp $(SLICE_BUILD)/final.odb
	$(call run_router,$(SLICE_FLOW)/views.tcl,$(SLICE_LOGS)/views_$*.log,CORNER=$* VIEW=lib $(SLICE_PIN))
	@grep "^views:" $(SLICE_LOGS)/views_$*.log

# the mean insertion on the open extraction, which the top's ECO balances by
$(SLICE_BUILD)/views/$(SLICE)_%.open_insertion: $(SLICE_FLOW)/open_insertion.tcl flow/restharrow_hat/open_extract.tcl \
  $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.def $(SLICE_SETTINGS) constraints/$(SLICE)/func.sdc
	$(call run_router,$(SLICE_FLOW)/open_insertion.tcl,$(SLICE_LOGS)/open_insertion_$*.log,CORNER=$* OPEN_INSERTION_LEFS="$(SLICE_LEFS)" $(SLICE_PIN))
	@grep "^open-insertion:" $(SLICE_LOGS)/open_insertion_$*.log | tail -1

# floorplan and scan targets of the placed design
slice-check: $(SLICE_BUILD)/final.odb
	$(call run_router,$(SLICE_FLOW)/check.tcl,$(SLICE_LOGS)/check.log,CHECK_DATABASE=$(SLICE_BUILD)/final.odb $(SLICE_PIN))
	@grep "^check:" $(SLICE_LOGS)/check.log

# constraints and taps of the placed design, by the sign-off command
slice-early: $(SLICE_BUILD)/placed.def
	$(SLICE_PIN) signoff run -j $(THREADS) signoff/$(SLICE).toml --early $< --out $(BUILD)/signoff_early_slice

# layout picture of the final slice for the README, committed with this rule
.PHONY: slice-picture
slice-picture: $(SLICE_BUILD)/final.def
	@mkdir -p doc/images
	PICTURE_DEF=$< PICTURE=doc/images/attribution_slice_final.png PICTURE_WIDTH=500 QT_QPA_PLATFORM=offscreen \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(SLICE_PIN) openroad -threads $(THREADS) -no_splash -exit $(SLICE_FLOW)/picture.tcl \
	  > $(SLICE_LOGS)/picture.log 2>&1 || { tail -20 $(SLICE_LOGS)/picture.log; exit 1; }
	@grep "^picture:" $(SLICE_LOGS)/picture.log

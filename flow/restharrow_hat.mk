# Restharrow-HAT top level stages

TOP := restharrow_hat
TOP_BUILD := $(BUILD)/$(TOP)
TOP_FLOW := flow/$(TOP)
TOP_LOGS := $(TOP_BUILD)/logs
TOP_CPUS ?= 4-11

TOP_RTL ?= rtl/hat_pkg.sv $(filter-out rtl/hat_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC_FILES := $(sort $(wildcard constraints/$(TOP)/*.sdc))
TOP_SDC ?= constraints/$(TOP)/func.sdc
TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP).v
TOP_SETTINGS := $(TOP_FLOW)/settings.tcl

# slice views, from the slice flow or a stand-in named on the command line
TOP_SLICE_LEF ?= $(BUILD)/attribution_slice/views/attribution_slice.lef
TOP_SLICE_LIB ?= $(BUILD)/attribution_slice/views/attribution_slice_SS.lib
TOP_SLICE_INSERTION ?= $(TOP_SLICE_LIB:.lib=.insertion)
TOP_SLICE_OPEN_INSERTION ?= $(TOP_SLICE_LIB:.lib=.open_insertion)
# what the layout stages' budget views of the slice are made from
TOP_BUDGET_INPUTS = flow/budget_view.py flow/site_legs.py $(sort $(wildcard constraints/attribution_slice/*.sdc)) \
  $(TOP_SLICE_LIB:_SS.lib=_FF.lib) $(TOP_SLICE_INSERTION) $(TOP_SLICE_INSERTION:_SS.insertion=_FF.insertion)

-include tools/$(TOP).mk

TOP_VARIABLES = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
  TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SLICE_LIB=$(TOP_SLICE_LIB) TOP_SLICE_INSERTION=$(TOP_SLICE_INSERTION) TOP_SLICE_OPEN_INSERTION=$(TOP_SLICE_OPEN_INSERTION) TOP_PLACE_HOOK=$(TOP_PLACE_HOOK) TOP_ROUTE_HOOK=$(TOP_ROUTE_HOOK) TOP_ECO_HOOK=$(TOP_ECO_HOOK) TOP_MEND_HOOK=$(TOP_MEND_HOOK)
TOP_PINNED = taskset -c $(TOP_CPUS)
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TOP_SLICE_LEF)

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-stitch top-cts top-route top-final top-gds top-check FORCE

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/pdn.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-scan: $(TOP_BUILD)/scan.odb
top-place: $(TOP_BUILD)/placed.odb $(TOP_BUILD)/placed.png
top-stitch: $(TOP_BUILD)/stitched.odb
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/routed.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds
top-check: $(TOP_BUILD)/check.txt

# Rewrite a stage's stamp only when the content of its inputs changes, so
# that new dates alone redo nothing.
# top_stamp FILES,WORDS
define top_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) /dev/null; echo '$(2)'; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# The slice's Liberty view joins the synthesis inputs once it exists,
# because the synthesis script reads it then.
$(TOP_BUILD)/synth.stamp: FORCE
	$(call top_stamp,$(TOP_RTL) tools/synth.tcl $(TOP_SDC_FILES) $(wildcard $(BUILD)/attribution_slice/views/attribution_slice_SS.lib),$(TOP_RTL) $(tool_versions))

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth.stamp FORCE
	$(call top_stamp,$< $(TOP_FLOW)/floorplan.tcl $(TOP_SETTINGS) $(TOP_SDC_FILES) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB),$(TOP_SLICE_LEF))

$(TOP_BUILD)/pdn.stamp: $(TOP_BUILD)/floorplan.stamp FORCE
	$(call top_stamp,$< $(TOP_FLOW)/pdn.tcl $(TOP_SETTINGS),)

$(TOP_BUILD)/scan.stamp: $(TOP_BUILD)/pdn.stamp FORCE
	$(call top_stamp,$< $(TOP_FLOW)/scan.tcl $(TOP_SETTINGS),)

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/scan.stamp FORCE
	$(call top_stamp,$< $(TOP_FLOW)/place.tcl $(TOP_SETTINGS) $(TOP_HOOKS) $(TOP_BUDGET_INPUTS),)

$(TOP_BUILD)/stitch.stamp: $(TOP_BUILD)/place.stamp FORCE
	$(call top_stamp,$< $(TOP_FLOW)/stitch.tcl flow/scan_chains.tcl $(TOP_SETTINGS),)

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/stitch.stamp FORCE
	$(call top_stamp,$< $(TOP_FLOW)/cts.tcl flow/tree_view.py $(TOP_SETTINGS) $(TOP_SLICE_LIB:_SS.lib=_FF.lib) \
	  $(TOP_SLICE_INSERTION) $(TOP_SLICE_INSERTION:_SS.insertion=_FF.insertion),)

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/cts.stamp FORCE
	$(call top_stamp,$< $(TOP_FLOW)/route.tcl $(TOP_SETTINGS) $(TOP_HOOKS),)

$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/route.stamp $(TOP_SLICE_OPEN_INSERTION) $(TOP_SLICE_OPEN_INSERTION:_SS.open_insertion=_FF.open_insertion) FORCE
	$(call top_stamp,$< $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/open_extract.tcl $(TOP_SETTINGS) $(TOP_HOOKS) $(TOP_MEND_HOOK) \
	  $(TOP_SLICE_OPEN_INSERTION) $(TOP_SLICE_OPEN_INSERTION:_SS.open_insertion=_FF.open_insertion),)

$(TOP_BUILD)/finish.stamp: $(TOP_BUILD)/eco.stamp FORCE
	$(call top_stamp,$< $(TOP_FLOW)/finish.tcl $(TOP_SETTINGS),)

$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/finish.stamp $(BUILD)/attribution_slice/final.gds FORCE
	$(call top_stamp,$< flow/gds.py $(BUILD)/attribution_slice/final.gds,)

$(TOP_BUILD)/picture.stamp: $(TOP_BUILD)/place.stamp FORCE
	$(call top_stamp,$< $(TOP_FLOW)/picture.tcl $(TOP_SETTINGS),)

$(TOP_BUILD)/check.stamp: $(TOP_BUILD)/finish.stamp FORCE
	$(call top_stamp,$< $(TOP_FLOW)/check.tcl flow/scan_chains.tcl $(TOP_SETTINGS) flow/attribution_slice/settings.tcl signoff/$(TOP).limits.toml,)

# synthesis, slices as black boxes, on the same CPUs as the layout
$(TOP_NETLIST): SYNTHESIS_TOOL := $(TOP_PINNED) $(SYNTHESIS_TOOL)
$(TOP_NETLIST): $(TOP_BUILD)/synth.stamp
	@mkdir -p $(TOP_LOGS)
	@echo "top-synth: $(TOP)"
	$(call run_synthesis,$(TOP),$(TOP_BUILD)/synth,default,$(TOP_RTL),$(TOP_LOGS)/synth.log)
	@grep -E "^(cells|registers|area|worst slack)" $(TOP_BUILD)/synth/results.txt

# layout stages, each from the checkpoint before it
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp $(TOP_NETLIST)
	@test -f $(TOP_SLICE_LEF) || { echo "top-floorplan: no slice view $(TOP_SLICE_LEF)"; exit 1; }
	$(call run_router,$(TOP_FLOW)/floorplan.tcl,$(TOP_LOGS)/floorplan.log,$(TOP_VARIABLES) $(TOP_PINNED))
	@grep "^floorplan:" $(TOP_LOGS)/floorplan.log

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.stamp $(TOP_BUILD)/floorplan.odb
	$(call run_router,$(TOP_FLOW)/pdn.tcl,$(TOP_LOGS)/pdn.log,$(TOP_VARIABLES) $(TOP_PINNED))
	@grep "^pdn:" $(TOP_LOGS)/pdn.log

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.stamp $(TOP_BUILD)/pdn.odb
	$(call run_router,$(TOP_FLOW)/scan.tcl,$(TOP_LOGS)/scan.log,$(TOP_VARIABLES) $(TOP_PINNED))
	@grep "^scan:" $(TOP_LOGS)/scan.log

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/place.stamp $(TOP_BUILD)/scan.odb
	$(call run_router,$(TOP_FLOW)/place.tcl,$(TOP_LOGS)/place.log,$(TOP_VARIABLES) $(TOP_PINNED))
	@grep "^place:" $(TOP_LOGS)/place.log

$(TOP_BUILD)/stitched.odb: $(TOP_BUILD)/stitch.stamp $(TOP_BUILD)/placed.odb
	$(call run_router,$(TOP_FLOW)/stitch.tcl,$(TOP_LOGS)/stitch.log,$(TOP_VARIABLES) $(TOP_PINNED))
	@grep "^stitch:" $(TOP_LOGS)/stitch.log

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp $(TOP_BUILD)/stitched.odb
	$(call run_router,$(TOP_FLOW)/cts.tcl,$(TOP_LOGS)/cts.log,$(TOP_VARIABLES) $(TOP_PINNED))
	@grep "^cts:" $(TOP_LOGS)/cts.log

$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/route.stamp $(TOP_BUILD)/cts.odb
	$(call run_router,$(TOP_FLOW)/route.tcl,$(TOP_LOGS)/route.log,$(TOP_VARIABLES) $(TOP_PINNED))
	@grep "^route:" $(TOP_LOGS)/route.log

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.stamp $(TOP_BUILD)/routed.odb
	$(call run_router,$(TOP_FLOW)/eco.tcl,$(TOP_LOGS)/eco.log,$(TOP_VARIABLES) $(TOP_PINNED))
	@grep "^eco:" $(TOP_LOGS)/eco.log

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/finish.stamp $(TOP_BUILD)/eco.odb
	$(call run_router,$(TOP_FLOW)/finish.tcl,$(TOP_LOGS)/finish.log,$(TOP_VARIABLES) $(TOP_PINNED))
	@grep "^finish:" $(TOP_LOGS)/finish.log

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb ;

# GDS with the cells' and the slices' layouts
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.stamp $(TOP_BUILD)/final.odb $(BUILD)/attribution_slice/final.gds
	$(LAYOUT_PYTHON) flow/gds.py --def $(TOP_BUILD)/final.def --top $(TOP) --out $@ \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(foreach lef,$(TOP_LEFS),--lef $(lef)) \
		$(foreach gds,$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*.gds) $(BUILD)/attribution_slice/final.gds,--cells $(gds)) \
		--abstract fakeregfile_64x64 --abstract fakeregfile_128x64 --block attribution_slice \
		> $(TOP_LOGS)/gds.log 2>&1 || { tail $(TOP_LOGS)/gds.log; exit 1; }
	@grep "^gds:" $(TOP_LOGS)/gds.log

# picture of the placed top, drawn from the DEF
$(TOP_BUILD)/placed.png: $(TOP_BUILD)/picture.stamp $(TOP_BUILD)/placed.odb
	TOP_PICTURE_DEF=$(TOP_BUILD)/placed.def TOP_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(TOP_VARIABLES) $(TOP_PINNED) \
	  openroad -threads $(THREADS) -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/picture.log; exit 1; }
	@grep "^picture:" $(TOP_LOGS)/picture.log

# floorplan and scan targets held against the final design
$(TOP_BUILD)/check.txt: $(TOP_BUILD)/check.stamp $(TOP_BUILD)/final.odb
	@rm -f $@
	$(call run_router,$(TOP_FLOW)/check.tcl,$(TOP_LOGS)/check.log,$(TOP_VARIABLES) TOP_CHECK_DB=$(TOP_BUILD)/final.odb $(TOP_PINNED))
	@grep "^check:" $(TOP_LOGS)/check.log | tee $@.new && mv $@.new $@

# small picture of the final top for the README, committed with this rule
.PHONY: top-picture
top-picture: $(TOP_BUILD)/final.def
	@mkdir -p doc/images
	TOP_PICTURE_DEF=$(TOP_BUILD)/final.def TOP_PICTURE=doc/images/restharrow_hat_final.png PICTURE_WIDTH=700 \
	  QT_QPA_PLATFORM=offscreen $(TOP_VARIABLES) $(TOP_PINNED) \
	  openroad -threads $(THREADS) -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_LOGS)/readme_picture.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/readme_picture.log; exit 1; }
	@grep "^picture:" $(TOP_LOGS)/readme_picture.log

# constraints and taps of the placed top, by the sign-off command
.PHONY: top-early
top-early: $(TOP_BUILD)/placed.def
	$(TOP_PINNED) signoff run -j $(THREADS) signoff/$(TOP).toml --early $< --out $(BUILD)/signoff_early_top

# Static drop estimate on VDD: on the grid stage, to judge the grid before
# placement, and on the final database. Sign-off's ir drop stays the judge.
.PHONY: top-ir
top-ir: $(TOP_BUILD)/reports/ir_pdn.rpt $(TOP_BUILD)/reports/ir_final.rpt
	@cat $^

$(TOP_BUILD)/reports/ir_pdn.rpt: $(TOP_BUILD)/pdn.odb $(TOP_FLOW)/ir.tcl $(TOP_SETTINGS)
	@mkdir -p $(@D)
	$(call run_router,$(TOP_FLOW)/ir.tcl,$(TOP_LOGS)/ir_pdn.log,$(TOP_VARIABLES) IR_DATABASE=$< IR_REPORT=$@ $(TOP_PINNED))

$(TOP_BUILD)/reports/ir_final.rpt: $(TOP_BUILD)/final.odb $(TOP_FLOW)/ir.tcl $(TOP_SETTINGS)
	@mkdir -p $(@D)
	$(call run_router,$(TOP_FLOW)/ir.tcl,$(TOP_LOGS)/ir_final.log,$(TOP_VARIABLES) IR_DATABASE=$< IR_REPORT=$@ $(TOP_PINNED))

# Far slice legs against their span, and slice pins under the top's M7
# straps, on the final database
FAR_LEGS_SCRIPT := flow/far_legs.tcl
FAR_LEGS_REPORT := $(TOP_BUILD)/reports/far_legs.txt

.PHONY: far-legs
far-legs: $(FAR_LEGS_REPORT)

$(FAR_LEGS_REPORT): $(TOP_BUILD)/final.odb $(FAR_LEGS_SCRIPT) $(TOP_SETTINGS) flow/attribution_slice/settings.tcl
	@mkdir -p $(@D) $(TOP_LOGS)
	$(call run_router,$(FAR_LEGS_SCRIPT),$(TOP_LOGS)/far_legs.log,$(TOP_VARIABLES) FAR_LEGS_DB=$< FAR_LEGS_OUT=$@ $(TOP_PINNED))
	@grep "^far-legs:" $(TOP_LOGS)/far_legs.log

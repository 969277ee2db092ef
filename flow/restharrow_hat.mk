# Restharrow-HAT top level stages

TOP := restharrow_hat
TOP_BUILD := $(BUILD)/$(TOP)
TOP_FLOW := flow/$(TOP)
TOP_LOGS := $(TOP_BUILD)/logs
TOP_CPUS ?= 8-11

TOP_RTL ?= rtl/hat_pkg.sv $(filter-out rtl/hat_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC_FILES := $(sort $(wildcard constraints/$(TOP)/*.sdc))
TOP_SDC ?= constraints/$(TOP)/func.sdc
TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP).v
TOP_SETTINGS := $(TOP_FLOW)/settings.tcl

# slice views, from the slice flow or a stand-in named on the command line
TOP_SLICE_LEF ?= $(BUILD)/attribution_slice/views/attribution_slice.lef
TOP_SLICE_LIB ?= $(BUILD)/attribution_slice/views/attribution_slice_SS.lib

-include tools/$(TOP).mk

TOP_VARIABLES = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
  TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SLICE_LIB=$(TOP_SLICE_LIB) TOP_PLACE_HOOK=$(TOP_PLACE_HOOK)
TOP_PINNED = taskset -c $(TOP_CPUS)

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-check FORCE

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/pdn.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-scan: $(TOP_BUILD)/scan.odb
top-place: $(TOP_BUILD)/placed.odb $(TOP_BUILD)/placed.png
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
	$(call top_stamp,$< $(TOP_FLOW)/place.tcl $(TOP_SETTINGS) $(TOP_HOOKS),)

$(TOP_BUILD)/picture.stamp: $(TOP_BUILD)/place.stamp FORCE
	$(call top_stamp,$< $(TOP_FLOW)/picture.tcl $(TOP_SETTINGS),)

$(TOP_BUILD)/check.stamp: $(TOP_BUILD)/place.stamp FORCE
	$(call top_stamp,$< $(TOP_FLOW)/check.tcl $(TOP_SETTINGS) signoff/$(TOP).limits.toml,)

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

# picture of the placed top, drawn from the DEF
$(TOP_BUILD)/placed.png: $(TOP_BUILD)/picture.stamp $(TOP_BUILD)/placed.odb
	TOP_PICTURE_DEF=$(TOP_BUILD)/placed.def TOP_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(TOP_VARIABLES) $(TOP_PINNED) \
	  openroad -threads $(THREADS) -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/picture.log; exit 1; }
	@grep "^picture:" $(TOP_LOGS)/picture.log

# floorplan targets held against the placed design
$(TOP_BUILD)/check.txt: $(TOP_BUILD)/check.stamp $(TOP_BUILD)/placed.odb
	@rm -f $@
	$(call run_router,$(TOP_FLOW)/check.tcl,$(TOP_LOGS)/check.log,$(TOP_VARIABLES) TOP_CHECK_DB=$(TOP_BUILD)/placed.odb $(TOP_PINNED))
	@grep "^check:" $(TOP_LOGS)/check.log | tee $@.new && mv $@.new $@

# small picture of the placed top for the README, committed with this rule
.PHONY: readme-picture
readme-picture: $(TOP_BUILD)/placed.odb
	@mkdir -p doc/images
	TOP_PICTURE_DEF=$(TOP_BUILD)/placed.def TOP_PICTURE=doc/images/restharrow_hat_placed.png PICTURE_WIDTH=700 \
	  QT_QPA_PLATFORM=offscreen $(TOP_VARIABLES) $(TOP_PINNED) \
	  openroad -threads $(THREADS) -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_LOGS)/readme_picture.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/readme_picture.log; exit 1; }
	@grep "^picture:" $(TOP_LOGS)/readme_picture.log

# constraints and taps of the placed top, by the sign-off command
.PHONY: top-early
top-early: $(TOP_BUILD)/placed.def
	$(TOP_PINNED) signoff run -j $(THREADS) signoff/$(TOP).toml --early $< --out $(BUILD)/signoff_early_top

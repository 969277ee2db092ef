# Hand-off views of both levels

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CPUS ?= 0-3
HANDOFF_PIN = taskset -c $(HANDOFF_CPUS)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_CHECK = $(HANDOFF_DIR)/check

# The notch of the top's outline, as the Top-level floorplan derives it in
# section Outline at RTL freeze, which the top's abstract must leave free.
HANDOFF_NOTCH := 195.552 391.420 391.104 782.840

# slice instances in the top's GDS
HANDOFF_SLICE_COUNT := 8

# The model of the top must give every port the slack of the netlist within
# this many ps. Inputs with a long wire before their first buffer differ
# by up to 17 ps, because the model lumps that wire into the pin's load.
HANDOFF_TOLERANCE ?= 20

# The resets' bound is a set_max_delay that ignores the clock latency,
# which the model's arcs cannot hold, so these ports are not compared.
HANDOFF_EXCEPTIONS := rst_n s_axi_aresetn

# A flat session's port slack, in the format of flow/handoff/port_slack.tcl,
# one file a corner, such as build/flat/func_SS/ports.txt. When it is named,
# the model is compared with it too.
HANDOFF_FLAT_PORTS ?=

HANDOFF_SLICE_VIEWS = $(SLICE_BUILD)/views
HANDOFF_TOP_VARIABLES = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
  TOP_SLICE_LEF=$(HANDOFF_DIR)/lef/$(SLICE).lef TOP_SLICE_LIB=$(HANDOFF_DIR)/lib/$(SLICE)_SS.lib
HANDOFF_VARIABLES = HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_TOP_VARIABLES)

# the views
HANDOFF_GDS := $(foreach level,$(SLICE) $(TOP),$(HANDOFF_DIR)/gds/$(level).gds)
HANDOFF_LEF := $(foreach level,$(SLICE) $(TOP),$(HANDOFF_DIR)/lef/$(level).lef)
HANDOFF_LIB := $(foreach level,$(SLICE) $(TOP),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(level)_$(corner).lib))
HANDOFF_SPEF := $(HANDOFF_LIB:$(HANDOFF_DIR)/lib/%.lib=$(HANDOFF_DIR)/spef/%.spef)
HANDOFF_VERILOG := $(foreach level,$(SLICE) $(TOP),$(HANDOFF_DIR)/verilog/$(level).v $(HANDOFF_DIR)/verilog/$(level)_supplies.v)
HANDOFF_SDC := $(foreach level,$(SLICE) $(TOP),$(foreach mode,$(HANDOFF_MODES),\
  $(HANDOFF_DIR)/sdc/$(level)_$(mode).sdc $(HANDOFF_DIR)/sdc/$(level)_$(mode)_resolved.sdc)) \
  $(HANDOFF_DIR)/sdc/$(SLICE)_budgets.sdc
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIB) $(HANDOFF_SPEF) $(HANDOFF_VERILOG) $(HANDOFF_SDC)

# the read-back checks
HANDOFF_CHECKS := $(HANDOFF_CHECK)/lef.txt $(HANDOFF_CHECK)/$(SLICE)_gds.txt $(HANDOFF_CHECK)/$(TOP)_gds.txt \
  $(foreach level,$(SLICE) $(TOP),$(HANDOFF_CHECK)/$(level)_supplies.txt \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(level)_$(corner).txt)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(TOP)_compare_$(corner).txt) \
  $(foreach file,$(HANDOFF_FLAT_PORTS),$(HANDOFF_CHECK)/$(TOP)_flat_$(notdir $(patsubst %/,%,$(dir $(file)))).txt)

.PHONY: handoff

handoff: $(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_CHECKS)
	@for check in $(HANDOFF_CHECKS); do echo "handoff: $$(basename $$check .txt): $$(tail -1 $$check)"; done
	@echo "handoff: every view read back, see $(HANDOFF_CHECK) and $(HANDOFF_DIR)/MANIFEST.txt"

# layouts, copied in
$(HANDOFF_DIR)/gds/$(SLICE).gds: $(SLICE_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/gds/$(TOP).gds: $(TOP_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# slice views, as the slice flow writes them from its final database
$(HANDOFF_DIR)/lef/$(SLICE).lef: $(HANDOFF_SLICE_VIEWS)/$(SLICE).lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/lib/$(SLICE)_%.lib: $(HANDOFF_SLICE_VIEWS)/$(SLICE)_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The slice's SPEF is written in the session of its Liberty view.
$(HANDOFF_DIR)/spef/$(SLICE)_%.spef: $(HANDOFF_SLICE_VIEWS)/$(SLICE)_%.lib
	@mkdir -p $(@D)
	cp $(HANDOFF_SLICE_VIEWS)/$(SLICE)_$*.spef $@

# top model and parasitics, one session a corner
$(HANDOFF_DIR)/lib/$(TOP)_%.lib $(HANDOFF_DIR)/spef/$(TOP)_%.spef: $(TOP_BUILD)/final.odb flow/handoff/top_corner.tcl \
  $(TOP_SETTINGS) $(TOP_SDC_FILES) $(HANDOFF_DIR)/lib/$(SLICE)_%.lib $(HANDOFF_DIR)/lef/$(SLICE).lef
	@mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/spef $(HANDOFF_LOGS)
	$(call run_router,flow/handoff/top_corner.tcl,$(HANDOFF_LOGS)/$(TOP)_$*.log,$(HANDOFF_VARIABLES) CORNER=$* TOP_DATABASE=$< $(HANDOFF_PIN))
	@grep "^handoff:" $(HANDOFF_LOGS)/$(TOP)_$*.log

# netlists and resolved constraints of each level, and the top's raw abstract
$(HANDOFF_DIR)/verilog/$(SLICE).v $(HANDOFF_DIR)/verilog/$(SLICE)_supplies.v \
  $(HANDOFF_DIR)/sdc/$(SLICE)_func_resolved.sdc $(HANDOFF_DIR)/sdc/$(SLICE)_shift_resolved.sdc &: \
  $(SLICE_BUILD)/final.odb $(HANDOFF_DIR)/spef/$(SLICE)_SS.spef flow/handoff/layout_views.tcl $(SLICE_SETTINGS) $(SLICE_SDC)
	@mkdir -p $(HANDOFF_DIR)/verilog $(HANDOFF_DIR)/sdc $(HANDOFF_LOGS)
	$(call run_router,flow/handoff/layout_views.tcl,$(HANDOFF_LOGS)/$(SLICE)_layout.log,\
	  HANDOFF_DIR=$(HANDOFF_DIR) LEVEL=$(SLICE) DATABASE=$< SPEF=$(HANDOFF_DIR)/spef/$(SLICE)_SS.spef $(HANDOFF_PIN))
	@grep "^handoff:" $(HANDOFF_LOGS)/$(SLICE)_layout.log

$(HANDOFF_DIR)/verilog/$(TOP).v $(HANDOFF_DIR)/verilog/$(TOP)_supplies.v \
  $(HANDOFF_DIR)/sdc/$(TOP)_func_resolved.sdc $(HANDOFF_DIR)/sdc/$(TOP)_shift_resolved.sdc \
  $(HANDOFF_DIR)/work/$(TOP)_raw.lef $(HANDOFF_DIR)/work/$(TOP)_shapes.txt &: \
  $(TOP_BUILD)/final.odb $(HANDOFF_DIR)/spef/$(TOP)_SS.spef $(HANDOFF_DIR)/lib/$(SLICE)_SS.lib \
  flow/handoff/layout_views.tcl $(TOP_SETTINGS) $(TOP_SDC_FILES)
	@mkdir -p $(HANDOFF_DIR)/verilog $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/work $(HANDOFF_LOGS)
	$(call run_router,flow/handoff/layout_views.tcl,$(HANDOFF_LOGS)/$(TOP)_layout.log,\
	  $(HANDOFF_VARIABLES) LEVEL=$(TOP) DATABASE=$< SPEF=$(HANDOFF_DIR)/spef/$(TOP)_SS.spef $(HANDOFF_PIN))
	@grep "^handoff:" $(HANDOFF_LOGS)/$(TOP)_layout.log

# top abstract with its L outline
$(HANDOFF_DIR)/lef/$(TOP).lef: $(HANDOFF_DIR)/work/$(TOP)_raw.lef $(HANDOFF_DIR)/work/$(TOP)_shapes.txt flow/handoff/abstract.py
	@mkdir -p $(@D)
	python3 flow/handoff/abstract.py --raw $< --shapes $(HANDOFF_DIR)/work/$(TOP)_shapes.txt --out $@

# constraints of each mode as self-contained copies, and the slice budgets
$(HANDOFF_DIR)/sdc/$(SLICE)_%.sdc: constraints/$(SLICE)/%.sdc constraints/$(SLICE)/boundary.sdc flow/handoff/constraints.py
	@mkdir -p $(@D)
	python3 flow/handoff/constraints.py --mode $< --out $@
$(HANDOFF_DIR)/sdc/$(TOP)_%.sdc: constraints/$(TOP)/%.sdc constraints/$(TOP)/boundary.sdc flow/handoff/constraints.py
	@mkdir -p $(@D)
	python3 flow/handoff/constraints.py --mode $< --out $@
$(HANDOFF_DIR)/sdc/$(SLICE)_budgets.sdc: constraints/$(SLICE)/boundary.sdc
	@mkdir -p $(@D)
	cp $< $@

# Each view with the stage and the database that it was written from. The
# GDS merge streams each level from its final DEF.
# handoff_entry FILE,KIND,STAGE,SOURCE
handoff_entry = --view $(1) $(2) $(3) $(4)
HANDOFF_ENTRIES = \
  $(call handoff_entry,gds/$(SLICE).gds,gds,finish,$(SLICE_BUILD)/final.def) \
  $(call handoff_entry,gds/$(TOP).gds,gds,finish,$(TOP_BUILD)/final.def) \
  $(call handoff_entry,lef/$(SLICE).lef,lef,finish,$(SLICE_BUILD)/final.odb) \
  $(call handoff_entry,lef/$(TOP).lef,lef,finish,$(TOP_BUILD)/final.odb) \
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(call handoff_entry,lib/$(SLICE)_$(corner).lib,liberty_$(corner),finish,$(SLICE_BUILD)/final.odb) \
    $(call handoff_entry,spef/$(SLICE)_$(corner).spef,spef_$(corner),finish,$(SLICE_BUILD)/final.odb) \
    $(call handoff_entry,lib/$(TOP)_$(corner).lib,liberty_$(corner),finish,$(TOP_BUILD)/final.odb) \
    $(call handoff_entry,spef/$(TOP)_$(corner).spef,spef_$(corner),finish,$(TOP_BUILD)/final.odb)) \
  $(foreach level,$(SLICE) $(TOP),\
    $(call handoff_entry,verilog/$(level).v,netlist,finish,$(BUILD_$(level))/final.odb) \
    $(call handoff_entry,verilog/$(level)_supplies.v,netlist_supplies,finish,$(BUILD_$(level))/final.odb) \
    $(foreach mode,$(HANDOFF_MODES),\
      $(call handoff_entry,sdc/$(level)_$(mode).sdc,sdc_$(mode),constraints,constraints/$(level)/$(mode).sdc) \
      $(call handoff_entry,sdc/$(level)_$(mode)_resolved.sdc,sdc_$(mode)_resolved,finish,$(BUILD_$(level))/final.odb))) \
  $(call handoff_entry,sdc/$(SLICE)_budgets.sdc,sdc_budgets,constraints,constraints/$(SLICE)/boundary.sdc)
BUILD_$(SLICE) = $(SLICE_BUILD)
BUILD_$(TOP) = $(TOP_BUILD)

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS) flow/handoff/manifest.py
	python3 flow/handoff/manifest.py --dir $(HANDOFF_DIR) $(HANDOFF_ENTRIES)

# read back the abstracts in a fresh session
$(HANDOFF_CHECK)/lef.txt: $(HANDOFF_LEF) flow/handoff/lef_check.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@rm -f $@
	$(call run_router,flow/handoff/lef_check.tcl,$(HANDOFF_LOGS)/lef_check.log,\
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_NOTCH="$(HANDOFF_NOTCH)" $(HANDOFF_PIN))
	@grep "^lef-check:" $(HANDOFF_LOGS)/lef_check.log | tee $@.new && mv $@.new $@

# Link each level's netlist against the views of a corner and read its
# SPEF onto it. The top's session also times its ports, and the session at
# SS reads every constraints file of the level.
handoff_level_sdc = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(1)_$(mode).sdc $(HANDOFF_DIR)/sdc/$(1)_$(mode)_resolved.sdc)
# handoff_read_back LEVEL,CORNER
define handoff_read_back
$(HANDOFF_CHECK)/$(1)_$(2).txt $(if $(filter $(TOP),$(1)),$(HANDOFF_CHECK)/$(1)_netlist_$(2).ports) &: \
  $(HANDOFF_DIR)/verilog/$(1).v $(HANDOFF_DIR)/spef/$(1)_$(2).spef $(HANDOFF_DIR)/lib/$(SLICE)_$(2).lib \
  $(HANDOFF_DIR)/lef/$(SLICE).lef $(call handoff_level_sdc,$(1)) flow/handoff/read_back.tcl flow/handoff/port_slack.tcl
	@mkdir -p $(HANDOFF_CHECK) $(HANDOFF_LOGS)
	@rm -f $(HANDOFF_CHECK)/$(1)_$(2).txt
	$$(call run_router,flow/handoff/read_back.tcl,$(HANDOFF_LOGS)/$(1)_read_back_$(2).log,\
	  $(HANDOFF_VARIABLES) LEVEL=$(1) CORNER=$(2) NETLIST=$(HANDOFF_DIR)/verilog/$(1).v \
	  $(if $(filter SS,$(2)),READ_SDC="$(call handoff_level_sdc,$(1))") $(HANDOFF_PIN))
	@grep "^read-back:" $(HANDOFF_LOGS)/$(1)_read_back_$(2).log | tee $(HANDOFF_CHECK)/$(1)_$(2).txt.new \
	  && mv $(HANDOFF_CHECK)/$(1)_$(2).txt.new $(HANDOFF_CHECK)/$(1)_$(2).txt
endef
$(foreach level,$(SLICE) $(TOP),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_read_back,$(level),$(corner)))))

# read back each GDS against its abstract
$(HANDOFF_CHECK)/$(SLICE)_gds.txt: $(HANDOFF_DIR)/gds/$(SLICE).gds $(HANDOFF_DIR)/lef/$(SLICE).lef flow/handoff/gds_check.py
	@mkdir -p $(@D)
	$(LAYOUT_PYTHON) flow/handoff/gds_check.py --gds $< --lef $(HANDOFF_DIR)/lef/$(SLICE).lef | tee $@.new; \
	  status=$${PIPESTATUS[0]}; [ $$status -eq 0 ] && mv $@.new $@
$(HANDOFF_CHECK)/$(TOP)_gds.txt: $(HANDOFF_DIR)/gds/$(TOP).gds $(HANDOFF_DIR)/lef/$(TOP).lef flow/handoff/gds_check.py
	@mkdir -p $(@D)
	$(LAYOUT_PYTHON) flow/handoff/gds_check.py --gds $< --lef $(HANDOFF_DIR)/lef/$(TOP).lef --block $(SLICE) --blocks $(HANDOFF_SLICE_COUNT) | tee $@.new; \
	  status=$${PIPESTATUS[0]}; [ $$status -eq 0 ] && mv $@.new $@

# link each netlist with supply pins at the typical corner
$(HANDOFF_CHECK)/%_supplies.txt: $(HANDOFF_DIR)/verilog/%_supplies.v $(HANDOFF_DIR)/lib/$(SLICE)_TT.lib \
  $(HANDOFF_DIR)/lef/$(SLICE).lef flow/handoff/read_back.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@rm -f $@
	$(call run_router,flow/handoff/read_back.tcl,$(HANDOFF_LOGS)/$*_supplies.log,\
	  $(HANDOFF_VARIABLES) LEVEL=$* CORNER=TT NETLIST=$< LINK_ONLY=1 $(HANDOFF_PIN))
	@grep "^read-back:" $(HANDOFF_LOGS)/$*_supplies.log | tee $@.new && mv $@.new $@

# the top's model timed at its ports
.SECONDARY: $(HANDOFF_DIR)/work/$(TOP)_model.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(TOP)_model_$(corner).ports)
$(HANDOFF_DIR)/work/$(TOP)_model.v: $(HANDOFF_DIR)/verilog/$(TOP).v flow/handoff/wrapper.py
	python3 flow/handoff/wrapper.py --netlist $< --cell $(TOP) --out $@
$(HANDOFF_CHECK)/$(TOP)_model_%.ports: $(HANDOFF_DIR)/lib/$(TOP)_%.lib $(HANDOFF_DIR)/work/$(TOP)_model.v \
  $(HANDOFF_DIR)/lef/$(TOP).lef $(HANDOFF_DIR)/lib/$(SLICE)_%.lib $(HANDOFF_DIR)/sdc/$(TOP)_func.sdc \
  flow/handoff/model_ports.tcl flow/handoff/port_slack.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call run_router,flow/handoff/model_ports.tcl,$(HANDOFF_LOGS)/$(TOP)_model_$*.log,$(HANDOFF_VARIABLES) CORNER=$* $(HANDOFF_PIN))
	@grep "^handoff:" $(HANDOFF_LOGS)/$(TOP)_model_$*.log

# compare the model with the netlist, corner by corner
$(HANDOFF_CHECK)/$(TOP)_compare_%.txt: $(HANDOFF_CHECK)/$(TOP)_model_%.ports $(HANDOFF_CHECK)/$(TOP)_%.txt flow/handoff/compare.py
	python3 flow/handoff/compare.py --model $< --reference $(HANDOFF_CHECK)/$(TOP)_netlist_$*.ports \
	  --tolerance $(HANDOFF_TOLERANCE) $(HANDOFF_EXCEPTIONS:%=--exception %) --out $@.new && mv $@.new $@

# and with a flat session's figures, where they are named
# handoff_flat FILE
define handoff_flat
$(HANDOFF_CHECK)/$(TOP)_flat_$(notdir $(patsubst %/,%,$(dir $(1)))).txt: $(1) flow/handoff/compare.py \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(TOP)_model_$(corner).ports)
	python3 flow/handoff/compare.py --model $(HANDOFF_CHECK)/$(TOP)_model_$$$$(awk '$$$$1 == "corner" {print $$$$2}' $(1)).ports \
	  --reference $(1) --tolerance $(HANDOFF_TOLERANCE) $(HANDOFF_EXCEPTIONS:%=--exception %) --out $$@.new && mv $$@.new $$@
endef
$(foreach file,$(HANDOFF_FLAT_PORTS),$(eval $(call handoff_flat,$(file))))

# The top's model against flat sessions of the assembled design: both
# handed-over netlists, the top over the slice, with the parasitics of both
# levels, one session a corner. make handoff-flat runs them and then the
# comparison of make handoff with HANDOFF_FLAT_PORTS naming their files.
HANDOFF_FLAT_DIR := $(BUILD)/flat_ports
HANDOFF_FLAT_FILES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FLAT_DIR)/func_$(corner)/ports.txt)

.PHONY: handoff-flat
handoff-flat: $(HANDOFF_FLAT_FILES)
	$(MAKE) handoff HANDOFF_FLAT_PORTS="$(HANDOFF_FLAT_FILES)"

$(HANDOFF_FLAT_DIR)/func_%/ports.txt: $(HANDOFF_DIR)/MANIFEST.txt flow/handoff/flat_ports.tcl flow/handoff/port_slack.tcl
	@mkdir -p $(@D)
	$(call run_router,flow/handoff/flat_ports.tcl,$(@D)/session.log,$(HANDOFF_VARIABLES) CORNER=$* FLAT_PORTS=$@ $(HANDOFF_PIN))
	@grep "^\(flat-ports\|handoff\):" $(@D)/session.log

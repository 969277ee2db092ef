# Placed cells by function

CELLS_CPUS ?= 12-14
CELLS_PIN = taskset -c $(CELLS_CPUS)
CELLS_SLICE_DATABASE ?= $(SLICE_BUILD)/final.odb
CELLS_TOP_DATABASE ?= $(TOP_BUILD)/final.odb

.PHONY: cell-classes cell-classes-slice cell-classes-top

cell-classes: cell-classes-slice cell-classes-top

# Classify the final cells of one level on its extracted parasitics, from
# the databases as they stand, without rebuilding them.
# cells_run LEVEL,BUILD,DATABASE,NETLIST,VARIABLES
define cells_run
	@mkdir -p $(2)/reports $(2)/logs
	$(call run_router,flow/cell_classes.tcl,$(2)/logs/cell_classes.log,CELL_LEVEL=$(1) CELL_DATABASE=$(3) \
	  CELL_PARASITICS=$(2)/final.spef CELL_NETLIST=$(4) CELL_REPORT=$(2)/reports/cell_classes.txt $(5) $(CELLS_PIN))
	@grep "^cells:" $(2)/logs/cell_classes.log
endef

cell-classes-slice:
	$(call cells_run,$(SLICE),$(SLICE_BUILD),$(CELLS_SLICE_DATABASE),$(SLICE_BUILD)/synth.v,)

cell-classes-top:
	$(call cells_run,$(TOP),$(TOP_BUILD),$(CELLS_TOP_DATABASE),$(TOP_NETLIST),$(TOP_VARIABLES))

# Synthesis and layout tool bindings

SYNTHESIS_TOOL := gatesyn
ROUTER_TOOL := laypnr
export PLATFORM_DIR

# run_synthesis LEVEL,FOLDER,PENDING_LINES,SOURCES,LOG,PREFIX
run_synthesis = $(6) $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }

# run_router SCRIPT,LOG,PREFIX
run_router = $(3) $(ROUTER_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# tool versions, for the stage stamps
tool_versions = $(shell $(SYNTHESIS_TOOL) --version 2>&1 | head -1; $(ROUTER_TOOL) --version 2>&1 | head -1)

# hooks with the router's own commands
SLICE_ROUTE_HOOK := tools/slice_route_hook.tcl
SLICE_ECO_HOOK := tools/slice_eco_hook.tcl

# Tool bindings
-include tools/sim.mk
-include tools/pnr.mk

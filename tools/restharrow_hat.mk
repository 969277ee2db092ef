# Top level hooks for the router
TOP_PLACE_HOOK := tools/restharrow_hat_layers.tcl
TOP_HOOKS := $(TOP_PLACE_HOOK)

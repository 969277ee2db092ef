# Top level hooks for the router
TOP_PLACE_HOOK := tools/restharrow_hat_layers.tcl
TOP_ROUTE_HOOK := tools/top_route_hook.tcl
TOP_ECO_HOOK := tools/top_eco_hook.tcl
TOP_MEND_HOOK := tools/top_mend_hook.tcl
TOP_HOOKS := $(TOP_PLACE_HOOK) $(TOP_ROUTE_HOOK) $(TOP_ECO_HOOK)

# Four-state reset check in Poppy

XCHECK_RTL ?= rtl
XCHECK_DIR ?= $(BUILD)/targets/xcheck
XCHECK_SEED ?= 1
XCHECK_CPUS ?= 12-14
XCHECK_TIMEOUT ?= 900
XCHECK_MODELS := $(sort $(wildcard tb/models/*.sv))
XCHECK_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_FLAGS = --timescale 1ns/1ps --threads 1 --build-threads 3 --cache $(XCHECK_DIR)/cache \
	--seed $(XCHECK_SEED) -I$(XCHECK_RTL) -v $(XCHECK_CELLS)

# sources and clock periods as a design description lists them, with the RTL
# folder swapped for XCHECK_RTL
xcheck_sources = python3 -c 'import json, sys; print("\n".join(sys.argv[2] + name[3:] if name.startswith("rtl/") else name \
	for name in json.load(open(sys.argv[1]))["files"]))' $(1) $(XCHECK_RTL)
xcheck_period = $(shell python3 -c 'import json, sys; print(next(clock["period_ns"] for clock in \
	json.load(open(sys.argv[1]))["clocks"] if clock["port"] == sys.argv[2]))' $(1) $(2))

.PHONY: xcheck xcheck-slice xcheck-top

xcheck: xcheck-slice xcheck-top

# run one check: $(1) name, $(2) design description, $(3) bench, $(4) plusargs
define xcheck_run
	@mkdir -p $(XCHECK_DIR)
	@$(call xcheck_sources,$(2)) > $(XCHECK_DIR)/$(1).f
	@printf '%s\n' $(XCHECK_MODELS) tb/$(3).sv >> $(XCHECK_DIR)/$(1).f
	@echo "xcheck: $(1) on $(XCHECK_RTL), log $(XCHECK_DIR)/$(1).log"
	@timeout $(XCHECK_TIMEOUT) taskset -c $(XCHECK_CPUS) poppy sim $(XCHECK_FLAGS) -f $(XCHECK_DIR)/$(1).f --top $(3) $(4) \
		2>&1 | tee $(XCHECK_DIR)/$(1).log | grep --line-buffered -E '^$(3):|XCHECK|rror' | sed 's/^/    /'; \
	code=$${PIPESTATUS[0]}; \
	verdict=$$(sed -n '/./h;$${x;p}' $(XCHECK_DIR)/$(1).log); \
	if [ $$code -eq 0 ] && grep -q '^XCHECK PASS$$' $(XCHECK_DIR)/$(1).log && ! grep -q 'XCHECK FAIL' $(XCHECK_DIR)/$(1).log; then \
		echo "xcheck: $(1) PASS"; \
	else \
		echo "xcheck: $(1) FAIL (exit $$code, last line \"$$verdict\")"; \
		exit 1; \
	fi
endef

xcheck-slice:
	$(call xcheck_run,slice,designs/attribution_slice.json,xcheck_slice,+clk_period_ns=$(call xcheck_period,designs/attribution_slice.json,clk))

xcheck-top:
	$(call xcheck_run,top,design.json,xcheck_top,+clk_period_ns=$(call xcheck_period,design.json,clk) \
		+axi_period_ns=$(call xcheck_period,design.json,s_axi_aclk))

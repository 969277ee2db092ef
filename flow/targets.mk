# Targets of the final layouts

TARGETS_DIR ?= $(BUILD)/targets
TARGETS_SLICE_DEF ?= $(BUILD)/attribution_slice/final.def
TARGETS_SCAN_DEF ?= $(BUILD)/attribution_slice/scan.def
TARGETS_TOP_DEF ?= $(BUILD)/restharrow_hat/final.def
TARGETS_SLICE_LEF ?= $(BUILD)/attribution_slice/views/attribution_slice.lef
TARGETS_OPTIONS = --platform $(PLATFORM_DIR) --slice-def $(TARGETS_SLICE_DEF) --scan-def $(TARGETS_SCAN_DEF) \
	--top-def $(TARGETS_TOP_DEF) --slice-lef $(TARGETS_SLICE_LEF)

.PHONY: targets targets-slice targets-top

targets: targets-slice targets-top

# check one level and keep its lines: $(1) level
define targets_run
	@mkdir -p $(TARGETS_DIR)
	@python3 flow/targets.py $(1) $(TARGETS_OPTIONS) | tee $(TARGETS_DIR)/$(1).txt; exit $${PIPESTATUS[0]}
endef

targets-slice:
	$(call targets_run,slice)

targets-top:
	$(call targets_run,top)

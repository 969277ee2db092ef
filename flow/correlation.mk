# Flow against sign-off extraction

CORRELATION_CPUS ?= 12-14
CORRELATION_PIN = taskset -c $(CORRELATION_CPUS)
CORRELATION_LEVELS := attribution_slice restharrow_hat
CORRELATION_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
correlation_lefs_attribution_slice = $(CORRELATION_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
correlation_lefs_restharrow_hat = $(CORRELATION_CELL_LEFS) $(BUILD)/attribution_slice/views/attribution_slice.lef

.PHONY: correlation

# The target fails where an endpoint's gap is over its level's margin, or
# where a summary gives no count.
correlation: $(CORRELATION_LEVELS:%=$(BUILD)/%/correlation/paths.txt)
	@status=0; for level in $(CORRELATION_LEVELS); do \
	  summary=$(BUILD)/$$level/correlation/summary.txt; cat $$summary; \
	  if ! grep -q "endpoints over it: 0$$" $$summary; then echo "correlation: $$level has endpoints over its margin, or no count"; status=1; fi; \
	done; exit $$status

# correlation_level LEVEL
define correlation_level
$(BUILD)/$(1)/correlation/open.spef: $(BUILD)/$(1)/final.def flow/correlation/extract.tcl
	@mkdir -p $$(@D)
	CORRELATION_LEFS="$$(correlation_lefs_$(1))" CORRELATION_DEF=$$< CORRELATION_SPEF=$$@.new \
	  $$(CORRELATION_PIN) openroad -no_splash -threads $(THREADS) -exit flow/correlation/extract.tcl \
	  > $$(@D)/extract.log 2>&1 || { tail -20 $$(@D)/extract.log; exit 1; }
	@mv $$@.new $$@

$(BUILD)/$(1)/correlation/paths.txt: $(BUILD)/$(1)/correlation/open.spef $(BUILD)/$(1)/final.odb flow/correlation/paths.tcl
	$$(call run_router,flow/correlation/paths.tcl,$$(@D)/paths.log,$$(TOP_VARIABLES)\
	  CORRELATION_LEVEL=$(1) CORRELATION_SPEF=$$< CORRELATION_REPORT=$$@ $$(CORRELATION_PIN))
	@grep "^correlation:" $$(@D)/paths.log | tee $$(@D)/summary.txt
endef
$(foreach level,$(CORRELATION_LEVELS),$(eval $(call correlation_level,$(level))))

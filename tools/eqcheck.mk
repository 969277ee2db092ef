# Equivalence of the final netlists with the RTL

EQUIVALENCE_TOOL := eqcheck
EQUIVALENCE_WALL := 1800

# slow-corner cell libraries and the register files, as synthesis reads them
EQUIVALENCE_LIBS = $(foreach vt,R L SL,$(foreach group,INVBUF AO OA SIMPLE,$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz))) $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_*.lib)) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: slice-equivalence top-equivalence

# The checker refuses a path through a link and inputs in its working
# folder, so it runs in the real build folder with the inputs one below.
# The inner stages of synthesis guide the search: without them the slice's
# proof took 3 minutes on three threads and 17 on four, with them 18 s.
# equivalence LEVEL,DATABASE,SOURCES,REFERENCE_FLAGS,CLOCKS,CPUS,STAGES
define equivalence
	@rm -rf $(BUILD)/equivalence/$(1) && mkdir -p $(BUILD)/equivalence/$(1)/in
	cp -r $(7) $(BUILD)/equivalence/$(1)/in/stages
	@echo "equivalence: netlist of $(2)"
	$(call run_router,flow/netlist.tcl,$(BUILD)/equivalence/$(1)/netlist.log,DATABASE=$(2) NETLIST=$(BUILD)/equivalence/$(1)/in/net.v REMOVE_PORTS='scan_out*' $(6))
	@echo "equivalence: reference of $(1)"
	$(SYNTHESIS_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out $(4) -o $(BUILD)/equivalence/$(1)/in/ref.v --findings $(BUILD)/equivalence/$(1)/findings.txt $(3) > $(BUILD)/equivalence/$(1)/ref.log 2>&1 || { tail -20 $(BUILD)/equivalence/$(1)/ref.log; exit 1; }
	python3 tools/eqcheck_job.py $(1) "$(5)" $(EQUIVALENCE_WALL) $(THREADS) $(EQUIVALENCE_LIBS) > $(BUILD)/equivalence/$(1)/job.yaml
	@echo "equivalence: proving $(1)"
	cd $$(realpath $(BUILD)/equivalence/$(1)) && $(6) $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; status=$$?; grep -h "Verdict" run.log; test $$status -eq 0 || { tail -20 run.log; exit 1; }
endef

slice-equivalence: $(SLICE_BUILD)/final.odb
	$(call equivalence,attribution_slice,$(SLICE_BUILD)/final.odb,$(SLICE_RTL),,clk,$(SLICE_PIN),$(SLICE_BUILD)/synth/stages)

top-equivalence: $(BUILD)/restharrow_hat/final.odb
	$(call equivalence,restharrow_hat,$(BUILD)/restharrow_hat/final.odb,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),--blackbox attribution_slice,clk s_axi_aclk,$(TOP_PINNED),$(BUILD)/restharrow_hat/synth/stages)

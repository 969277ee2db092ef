# Scan shift simulation

SCAN_DIR := $(BUILD)/scan_sim
SCAN_CPUS ?= 12-14
SCAN_THREADS ?= 3
SCAN_PIN = taskset -c $(SCAN_CPUS)
SCAN_SEED ?= 1
SCAN_CELLS := $(PLATFORM_DIR)/verilog/stdcell
SCAN_MODELS := $(sort $(wildcard tb/models/*.sv))

include tools/scan_sim.mk

.PHONY: scan-shift scan-shift-slice scan-shift-top

scan-shift: scan-shift-slice scan-shift-top

# Take each level's final netlist once it exists, else write one from the
# stitched database (name another with SCAN_SLICE_DATABASE or SCAN_TOP_DATABASE).
SCAN_SLICE_DATABASE ?= $(BUILD)/attribution_slice/stitched.odb
SCAN_TOP_DATABASE ?= $(BUILD)/restharrow_hat/stitched.odb
SCAN_SLICE_FINAL := $(BUILD)/attribution_slice/final.v
SCAN_TOP_FINAL := $(BUILD)/restharrow_hat/final.v
SCAN_SLICE_NETLIST ?= $(or $(wildcard $(SCAN_SLICE_FINAL)),$(SCAN_DIR)/slice_$(basename $(notdir $(SCAN_SLICE_DATABASE))).v)
SCAN_TOP_NETLIST ?= $(or $(wildcard $(SCAN_TOP_FINAL)),$(SCAN_DIR)/top_$(basename $(notdir $(SCAN_TOP_DATABASE))).v)

# netlists from the databases
$(SCAN_DIR)/slice_%.v: THREADS = $(SCAN_THREADS)
$(SCAN_DIR)/slice_%.v: $(BUILD)/attribution_slice/%.odb
	@mkdir -p $(SCAN_DIR)/logs
	$(call run_router,flow/netlist.tcl,$(SCAN_DIR)/logs/slice_$*.log,DATABASE=$< NETLIST=$@ $(SCAN_PIN))

$(SCAN_DIR)/top_%.v: THREADS = $(SCAN_THREADS)
$(SCAN_DIR)/top_%.v: $(BUILD)/restharrow_hat/%.odb
	@mkdir -p $(SCAN_DIR)/logs
	$(call run_router,flow/netlist.tcl,$(SCAN_DIR)/logs/top_$*.log,DATABASE=$< NETLIST=$@ $(SCAN_PIN))

# arguments of both levels
SCAN_ARGUMENTS = $(addprefix --model ,$(SCAN_MODELS)) --cells $(SCAN_CELLS) --seed $(SCAN_SEED) \
	--simulator '$(SCAN_SIMULATOR)'

scan-shift-slice: $(SCAN_SLICE_NETLIST)
	$(SCAN_PIN) python3 flow/scan_shift.py --level attribution_slice --ports 4 --clocks clk \
		--listing $(BUILD)/attribution_slice/scan_chains.txt \
		--netlist $(SCAN_SLICE_NETLIST) --out $(SCAN_DIR)/attribution_slice $(SCAN_ARGUMENTS)

# The top's own listing holds scan_in[36:32]. The slice chains on
# scan_in[31:0] come from the slice listing, slice k on bits 4k to 4k+3.
scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
	$(SCAN_PIN) python3 flow/scan_shift.py --level restharrow_hat --ports 37 --clocks clk,s_axi_aclk \
		--listing $(BUILD)/restharrow_hat/scan_chains.txt \
		--slice-listing $(BUILD)/attribution_slice/scan_chains.txt --slices 8 \
		--netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_SLICE_NETLIST) \
		--out $(SCAN_DIR)/restharrow_hat $(SCAN_ARGUMENTS)

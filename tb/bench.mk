# Testbench rules

BENCH_DIR := $(BUILD)/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS := 0.7407
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

RTL_FILES := rtl/hat_pkg.sv $(filter-out rtl/hat_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard tb/models/*.sv))

TOP_BENCH_FILES := tb/hat_tb_pkg.sv tb/hat_tb.sv

# A run names a test, and further plusargs follow it joined by '+', so random+seed=2 runs
# +test=random +seed=2. The core clock's +period_ns comes last, as in the sign-off runs.
TOP_RUNS := workload latency random review review2 ports reset_core reset_axi reset_both vectors random+random_sets+seed=7 limits \
	tenant_hold

SLICE_BENCH_FILES := $(sort $(wildcard tb/slice_tb_*.sv)) tb/slice_tb.sv
SLICE_RUNS ?= workload random random+seed=2 pending c1 c2 c2+seed=4 hints saturate flush reset stalls r18 flush_done

VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	-Wno-INITIALDLY -Wno-ZERODLY -Wno-TIMESCALEMOD -Irtl -j $(BENCH_THREADS) \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -v $(BENCH_CELLS)

.PHONY: bench bench-top bench-slice

bench: bench-top bench-slice

# build a bench: $(1) folder, $(2) top module, $(3) files
define bench_build
	@mkdir -p $(1)
	@echo "bench: building $(2) in $(1)"
	verilator $(VERILATOR_FLAGS) --top-module $(2) --Mdir $(1)/obj -o bench $(RTL_FILES) $(MACRO_MODELS) $(3) \
		> $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# run every entry of a list: $(1) folder, $(2) list
define bench_runs
	@failed=0; \
	for run in $(2); do \
		args="+test=$${run//+/ +}"; \
		log=$(1)/run.$${run//+/_}.log; \
		start=$$(date +%s%N); \
		$(1)/obj/bench $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		code=$$?; \
		seconds=$$(awk -v start=$$start -v end=$$(date +%s%N) 'BEGIN { print (end - start) / 1e9 }'); \
		verdict=$$(grep -v -E '^- |^FIGURE ' $$log | sed -n '/./h;$${x;p}'); \
		grep '^FIGURE ' $$log | sed 's/^/    /'; \
		if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			printf 'bench: %-14s PASS  %6.2f s\n' "$$run" "$$seconds"; \
		else \
			printf 'bench: %-14s FAIL  %6.2f s  (%s)\n' "$$run" "$$seconds" "$$log"; \
			grep -m 3 -E 'FAIL|%Error' $$log | sed 's/^/    /'; \
			failed=1; \
		fi; \
	done; \
	exit $$failed
endef

bench-top:
	$(call bench_build,$(BENCH_DIR)/top,hat_tb,$(TOP_BENCH_FILES))
	$(call bench_runs,$(BENCH_DIR)/top,$(TOP_RUNS))

bench-slice:
	$(call bench_build,$(BENCH_DIR)/slice,slice_tb,$(SLICE_BENCH_FILES))
	$(call bench_runs,$(BENCH_DIR)/slice,$(SLICE_RUNS))

# Four-state bench runs in Poppy

POPPY_DIR := $(BUILD)/bench/poppy
POPPY_SEED ?= 1
POPPY_FLAGS = --timescale 1ns/1ps --threads 1 --build-threads $(BENCH_THREADS) --cache $(POPPY_DIR)/cache \
	--seed $(POPPY_SEED) -Irtl -v $(BENCH_CELLS)

.PHONY: bench-top-poppy bench-slice-poppy

# write a file list: $(1) list file, $(2) bench files
define poppy_list
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) $(2) > $(1)
endef

# run every entry of a list: $(1) top module, $(2) list file, $(3) runs, $(4) log prefix
define poppy_runs
	@failed=0; \
	for run in $(3); do \
		args="+test=$${run//+/ +}"; \
		log=$(POPPY_DIR)/$(4).$${run//+/_}.log; \
		poppy sim $(POPPY_FLAGS) -f $(2) --top $(1) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		code=$$?; \
		verdict=$$(grep -v -E '^FIGURE ' $$log | sed -n '/./h;$${x;p}'); \
		if [ $$code -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			printf 'poppy: %-14s PASS\n' "$$run"; \
		else \
			printf 'poppy: %-14s FAIL  (exit %s, last line "%s", %s)\n' "$$run" "$$code" "$$verdict" "$$log"; \
			grep -m 3 -E 'FAIL|rror' $$log | sed 's/^/    /'; \
			failed=1; \
		fi; \
	done; \
	exit $$failed
endef

bench-top-poppy:
	$(call poppy_list,$(POPPY_DIR)/top.f,$(TOP_BENCH_FILES))
	$(call poppy_runs,hat_tb,$(POPPY_DIR)/top.f,$(TOP_RUNS),top)

bench-slice-poppy:
	$(call poppy_list,$(POPPY_DIR)/slice.f,$(SLICE_BENCH_FILES))
	$(call poppy_runs,slice_tb,$(POPPY_DIR)/slice.f,$(SLICE_RUNS),slice)

# four-state reset check
-include tools/xcheck.mk

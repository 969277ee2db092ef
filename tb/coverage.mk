# Coverage of both levels

COVERAGE_SLICE_CONFIG ?= signoff/attribution_slice.toml
COVERAGE_TOP_CONFIG ?= signoff/restharrow_hat.toml

.PHONY: coverage

# Run both levels before failing, so that one run reports every gap.
coverage:
	@status=0; \
	echo "coverage: slice"; \
	signoff run -v -j $(THREADS) $(COVERAGE_SLICE_CONFIG) --only coverage --out $(BUILD)/signoff/coverage_slice || status=1; \
	echo "coverage: top"; \
	signoff run -v -j $(THREADS) $(COVERAGE_TOP_CONFIG) --only coverage --out $(BUILD)/signoff/coverage_top || status=1; \
	if [ $$status -ne 0 ]; then echo "coverage: FAIL"; else echo "coverage: both levels passed"; fi; \
	exit $$status

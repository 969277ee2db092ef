# Protocol models and reference model

MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 600
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off

# Build and run one model. Arguments: run name, model file, deadlock mode, the
# error that the run must report (empty for a clean pass), sed edits of its constants.
define model_run
	@set -e; \
	sed -e '$(5)' model/murphi/$(2).m > $(MODEL_DIR)/$(1).m; \
	rumur $(RUMUR_FLAGS) --deadlock-detection $(3) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m; \
	cc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread; \
	echo "model $(1): running"; \
	status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -h "states, .* rules fired" $(MODEL_DIR)/$(1).log | sed 's/^[[:space:]]*/model $(1): /'; \
	if [ $$status -eq 124 ]; then echo "model $(1): FAIL, timed out"; exit 1; fi; \
	if [ -z "$(4)" ]; then \
	  grep -q "No error found" $(MODEL_DIR)/$(1).log \
	    || { grep -A3 "error trace for" $(MODEL_DIR)/$(1).log; echo "model $(1): FAIL, see $(MODEL_DIR)/$(1).log"; exit 1; }; \
	  echo "model $(1): pass"; \
	else \
	  { grep -q "1 error(s) found" $(MODEL_DIR)/$(1).log && grep -qF "$(4)" $(MODEL_DIR)/$(1).log; } \
	    || { echo "model $(1): FAIL, expected \"$(4)\""; exit 1; }; \
	  echo "model $(1): pass, reports \"$(4)\" as expected"; \
	fi
endef

.PHONY: model model-test

model:
	@mkdir -p $(MODEL_DIR)
	$(call model_run,messages,messages,stuck,,)
	$(call model_run,messages_no_neighbour_reset,messages,stuck,response for another line,s/NEIGHBOUR_RESET: true/NEIGHBOUR_RESET: false/)
	$(call model_run,pipeline_plan,pipeline,stuttering,hint out of order,s/FIX_C\([124]\): true/FIX_C\1: false/)
	$(call model_run,pipeline_no_c1,pipeline,stuttering,entry differs from one by one,s/FIX_C1: true/FIX_C1: false/)
	$(call model_run,pipeline_no_c2,pipeline,stuttering,a completed pending line stays in its way,s/FIX_C2: true/FIX_C2: false/)
	$(call model_run,pipeline_no_c4,pipeline,stuttering,hint out of order,s/FIX_C4: true/FIX_C4: false/)
	$(call model_run,pipeline_page_bypass,pipeline,stuttering,hint out of order,s/PAGE_BYPASS: false/PAGE_BYPASS: true/)
	$(call model_run,pipeline,pipeline,stuttering,,)

model-test:
	python3 model/test_hat_model.py

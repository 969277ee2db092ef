# Register file margins

REGISTER_FILES_DIR := $(BUILD)/register_files
REGISTER_FILES_CPUS ?= 12-14
REGISTER_FILES_THREADS ?= 3
REGISTER_FILES_MODES := func shift
REGISTER_FILES_CORNERS := SS FF
REGISTER_FILES_TABLES := $(foreach mode,$(REGISTER_FILES_MODES),$(foreach corner,$(REGISTER_FILES_CORNERS),\
  $(REGISTER_FILES_DIR)/$(mode)_$(corner).tsv))

.PHONY: register-files

# the margins that the slice's slack leaves the register files' typical view
register-files: $(REGISTER_FILES_TABLES)
	python3 flow/register_files.py $(REGISTER_FILES_DIR) --platform $(PLATFORM_DIR) \
	  --sdc constraints/attribution_slice/boundary.sdc | tee $(REGISTER_FILES_DIR)/summary.txt.new; \
	  status=$${PIPESTATUS[0]}; mv $(REGISTER_FILES_DIR)/summary.txt.new $(REGISTER_FILES_DIR)/summary.txt; exit $$status

# one session per mode and corner, on the slice's sign-off parasitics
# register_files_session MODE,CORNER
define register_files_session
$(REGISTER_FILES_DIR)/$(1)_$(2).tsv: private THREADS = $(REGISTER_FILES_THREADS)
$(REGISTER_FILES_DIR)/$(1)_$(2).tsv: flow/register_files.tcl flow/attribution_slice/settings.tcl \
  $(wildcard constraints/attribution_slice/*.sdc) $(SLICE_ODB) $(SLICE_SPEF_DIR)/$(2).spef
	@mkdir -p $$(@D)
	@rm -f $$@
	$$(call run_router,flow/register_files.tcl,$$(@D)/$(1)-$(2).log,SLICE_ODB=$(SLICE_ODB) SLICE_SPEF_DIR=$(SLICE_SPEF_DIR) \
	  MODE=$(1) CORNER=$(2) REGISTER_FILES_DIR=$$(@D) taskset -c $(REGISTER_FILES_CPUS))
	@grep "^register-files:" $$(@D)/$(1)-$(2).log | tail -1
	@test -f $$@ || { echo "register-files: the session wrote no $$@"; exit 1; }
endef
$(foreach mode,$(REGISTER_FILES_MODES),$(foreach corner,$(REGISTER_FILES_CORNERS),\
  $(eval $(call register_files_session,$(mode),$(corner)))))

# Release runs and their summary

RELEASE_DIR := $(BUILD)/release
RELEASE_CORES ?= 15
RELEASE_MEMORY_GIB ?= 44
RELEASE_ONLY ?=
RELEASE := $(PYTHON) scripts/release.py

.PHONY: release release-dry-run release-summary release-items release-studies

# Run every full-size run of a release side by side, then the summary
release:
	@$(RELEASE) run --build $(BUILD) --cores $(RELEASE_CORES) --memory $(RELEASE_MEMORY_GIB) \
		$(addprefix --only ,$(RELEASE_ONLY))

# List the jobs, their order and their core use without running them
release-dry-run:
	@$(RELEASE) run --dry-run --build $(BUILD) --cores $(RELEASE_CORES) --memory $(RELEASE_MEMORY_GIB) \
		$(addprefix --only ,$(RELEASE_ONLY))

# Summarize the logs of the last release run again
release-summary:
	@$(RELEASE) summary --dir $(RELEASE_DIR)

# Print what the scheduler reads from the make files, one item a line
release-items:
	@echo "commit $$(git rev-parse HEAD)"
	@$(foreach test,$(TOP_TB_TESTS),echo "test $(test) $(or $(TOP_TB_LIMIT_$(test)),3600) $(or $(TOP_TB_RUNS_AS_$(test)),$(test))";)
	@$(foreach test,$(TOP_TB_COVERAGE_TESTS),echo "coverage-test $(test)";)
	@$(foreach task,$(ASYNC_FIFO_TASKS),echo "formal-task $(task)";)
	@$(foreach fault,$(ASYNC_FIFO_FAULTS) $(ASYNC_FIFO_LATE_FAULTS),echo "formal-fault $(fault)";)
	@echo "bar pnr-host $(HOST_FMAX_MHZ)"
	@echo "bar pnr-lookup $(LOOKUP_FMAX_MHZ)"
	@echo "bar pnr-port-rx $(PORT_RX_FMAX_MHZ)"
	@echo "bar pnr-port-tx $(PORT_TX_FMAX_MHZ)"
	@echo "bar pnr-sram $(SRAM_FMAX_MHZ)"
	@echo "bar pnr-update $(UPDATE_FMAX_MHZ)"
	@echo "pnr-seeds $(PNR_SEEDS)"
	@echo "pnr-timeout $(PNR_TIMEOUT)"

# Run the full-size studies into the release folder
# The record in runs/ is left alone, so that a release run never dirties the
# checkout. The summary compares the new record with the committed one.
release-studies: $(MODEL_BUILD)/studies
	@mkdir -p $(RELEASE_DIR)
	$(MODEL_BUILD)/studies --out $(RELEASE_DIR)/model-studies.md

# Check that the summary passes a good set of logs and fails each broken copy
CHECKS += release-summary
.PHONY: check-release-summary
check-release-summary:
	@$(RELEASE) check-cases --cases tests/cases/release --work $(BUILD)/release-cases

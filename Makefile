# Shun-list enforcer

BUILD ?= build
PYTHON ?= python3
SEED ?= 1
CHECKS :=

.PHONY: all test lint model studies pnr release clean
all: test

include $(sort $(wildcard mk/*.mk))

# Run every CI check and print the tally
test:
	@$(PYTHON) scripts/run_checks.py --build $(BUILD) $(CHECKS)

clean:
	rm -rf $(BUILD)/*

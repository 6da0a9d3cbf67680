# Lookup side unit testbench, written from the specification
UNIT_LOOKUP_BUILD := $(BUILD)/unit_lookup
UNIT_LOOKUP_DIR ?= tb/unit/lookup
UNIT_LOOKUP_TIME_LIMIT ?= 600
UNIT_LOOKUP_FULL_TIME_LIMIT ?= 10800
UNIT_LOOKUP_RTL := rtl/shun_pkg.sv rtl/generated/shun_hash_pkg.sv rtl/common/sync_bits.sv \
	rtl/common/reset_sync.sv rtl/common/async_fifo.sv rtl/io/ddr_in.sv rtl/io/ddr_out.sv rtl/sram/sram_capture.sv \
	rtl/sram/sram_ctrl.sv rtl/lookup/exact_confirm.sv rtl/lookup/bank_scheduler.sv rtl/lookup/lookup_engine.sv \
	rtl/lookup/update_pkg.sv rtl/lookup/update_issue.sv rtl/lookup/aging_scanner.sv rtl/lookup/update_engine.sv \
	rtl/lookup/lookup_side.sv rtl/top/clock_gen.sv rtl/top/lookup_crossings.sv
UNIT_LOOKUP_TB := tb/models/ecp5/EHXPLLL.sv tb/models/ecp5/DCCA.sv tb/models/ecp5/BB.sv tb/models/zbt_sram.sv \
	model/dpi/shun_model_dpi_pkg.sv $(UNIT_LOOKUP_DIR)/lookup_side_tb.sv
UNIT_LOOKUP_INCLUDES := $(addprefix $(UNIT_LOOKUP_DIR)/,lookup_side_core.svh lookup_side_monitors.svh \
	lookup_side_tests.svh lookup_side_functions.svh)
UNIT_LOOKUP_VLT := rtl/lookup/lookup.vlt rtl/lookup/update.vlt rtl/sram/sram.vlt rtl/top/shun_top.vlt \
	$(UNIT_LOOKUP_DIR)/lookup_side_tb.vlt
UNIT_LOOKUP_MODEL := model/src/hash.cc model/src/parser.cc model/src/model.cc model/dpi/shun_model_dpi.cc
UNIT_LOOKUP_FILES := $(UNIT_LOOKUP_RTL) $(UNIT_LOOKUP_TB) $(UNIT_LOOKUP_INCLUDES) $(UNIT_LOOKUP_VLT) \
	$(UNIT_LOOKUP_MODEL) model/include/shun_model.h model/include/hash_matrices.h model/dpi/shun_model_dpi.h
UNIT_LOOKUP_VERILATOR := --timing --timescale 1ps/1ps -Wno-TIMESCALEMOD --top-module lookup_side_tb -I$(UNIT_LOOKUP_DIR)
UNIT_LOOKUP_BINARY := $(UNIT_LOOKUP_BUILD)/obj/Vlookup_side_tb

# Lint the testbench with the units it drives, then build it with the C++ model compiled in,
# failing on any missing source
.PHONY: unit-lookup-build
unit-lookup-build:
	@for file in $(UNIT_LOOKUP_FILES); do test -f $$file || { echo "unit-lookup: missing source $$file"; exit 1; }; done
	@mkdir -p $(UNIT_LOOKUP_BUILD)
	rm -rf $(UNIT_LOOKUP_BUILD)/obj
	@echo "unit-lookup: lint"
	timeout 300 verilator --lint-only -Wall $(UNIT_LOOKUP_VERILATOR) $(UNIT_LOOKUP_VLT) $(UNIT_LOOKUP_RTL) $(UNIT_LOOKUP_TB)
	@echo "unit-lookup: building"
	timeout 900 verilator --binary -j 2 -Wno-fatal -Wno-lint -Wno-style $(UNIT_LOOKUP_VERILATOR) \
		--Mdir $(UNIT_LOOKUP_BUILD)/obj -CFLAGS "-std=c++17 -O2 -I$(abspath model/include) -I$(abspath model/dpi)" \
		$(UNIT_LOOKUP_VLT) $(UNIT_LOOKUP_RTL) $(UNIT_LOOKUP_TB) $(abspath $(UNIT_LOOKUP_MODEL)) \
		> $(UNIT_LOOKUP_BUILD)/build.log 2>&1 || { tail -30 $(UNIT_LOOKUP_BUILD)/build.log; exit 1; }

# Run every test except the full-length REBUILD and CLEAR; the log must end with a tally with
# no failure. UNIT_LOOKUP_ARGS passes plusargs, such as +test=<name> for one test.
CHECKS += unit-lookup
.PHONY: check-unit-lookup
check-unit-lookup: unit-lookup-build
	@echo "unit-lookup: running every test"
	@{ timeout $(UNIT_LOOKUP_TIME_LIMIT) $(UNIT_LOOKUP_BINARY) +seed=1 $(UNIT_LOOKUP_ARGS); echo "exit status $$?"; } \
		> $(UNIT_LOOKUP_BUILD)/run.log 2>&1
	@grep -E "^\[.*(power-up|resets up|lookup_rate|cut short)" $(UNIT_LOOKUP_BUILD)/run.log || true
	@grep -m 40 "ERROR" $(UNIT_LOOKUP_BUILD)/run.log || true
	@grep -E "^(lookup-side|[0-9]+ passed|exit status)" $(UNIT_LOOKUP_BUILD)/run.log
	@grep -q "^exit status 0$$" $(UNIT_LOOKUP_BUILD)/run.log
	@grep -Eq "^[1-9][0-9]* passed, 0 failed$$" $(UNIT_LOOKUP_BUILD)/run.log

# Full-length REBUILD and CLEAR at full geometry with lookups running, outside CI; each
# sweeps both banks for millions of lookup_clk cycles
.PHONY: unit-lookup-full
unit-lookup-full: unit-lookup-build
	@echo "unit-lookup: full-length rebuild and clear"
	@{ timeout $(UNIT_LOOKUP_FULL_TIME_LIMIT) $(UNIT_LOOKUP_BINARY) +seed=1 +test=full; echo "exit status $$?"; } \
		> $(UNIT_LOOKUP_BUILD)/full.log 2>&1
	@grep -E "^(lookup-side|\[.*(ERROR|rebuild|clear)|[0-9]+ passed|exit status)" $(UNIT_LOOKUP_BUILD)/full.log
	@grep -q "^exit status 0$$" $(UNIT_LOOKUP_BUILD)/full.log
	@grep -Eq "^[1-9][0-9]* passed, 0 failed$$" $(UNIT_LOOKUP_BUILD)/full.log

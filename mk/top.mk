# Top level lint

TOP_MODELS := tb/models/ecp5/BB.sv tb/models/ecp5/DCCA.sv tb/models/ecp5/EHXPLLL.sv
TOP_WAIVERS := $(sort $(wildcard rtl/*/*.vlt))

# Lint the whole top with Verilator and elaborate it with Icarus
CHECKS += lint-top
.PHONY: check-lint-top
check-lint-top:
	@mkdir -p $(BUILD)/top
	@echo "lint-top: verilator -Wall with $(words $(TOP_WAIVERS)) waiver files"
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module shun_top \
		$(TOP_WAIVERS) -f flow/files.f $(TOP_MODELS)
	@echo "lint-top: iverilog -g2012"
	@rm -f $(BUILD)/top/lint.vvp
	iverilog -g2012 -o $(BUILD)/top/lint.vvp -s shun_top -f flow/files.f $(TOP_MODELS) 2>&1 \
		| { grep -v "sorry: constant selects in always_\* processes" || true; }
	@test -s $(BUILD)/top/lint.vvp
	@echo "lint-top: clean"

# Run the reset, fault and time units of the top in Icarus and Verilator
TOP_UNITS_SRC := rtl/shun_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/top/reset_ctrl.sv \
	rtl/top/fault_monitor.sv rtl/top/time_base.sv tb/top/top_units_tb.sv

CHECKS += top-units
.PHONY: check-top-units
check-top-units:
	@mkdir -p $(BUILD)/top
	@echo "top-units: icarus"
	iverilog -g2012 -Itb/common -o $(BUILD)/top/units.vvp -s top_units_tb $(TOP_UNITS_SRC)
	vvp -n $(BUILD)/top/units.vvp
	@echo "top-units: verilator"
	verilator --binary --timing -Wno-fatal -Itb/common --top-module top_units_tb -Mdir $(BUILD)/top/units_obj \
		-o units $(TOP_UNITS_SRC) > $(BUILD)/top/units_build.log
	$(BUILD)/top/units_obj/units

# Run the whole top in four-state Icarus and check that no control output is unknown after reset
CHECKS += top-xcheck
.PHONY: check-top-xcheck
check-top-xcheck:
	@mkdir -p $(BUILD)/top
	@rm -f $(BUILD)/top/xcheck.vvp
	iverilog -g2012 -o $(BUILD)/top/xcheck.vvp -s top_xcheck_tb -f flow/files.f $(TOP_MODELS) \
		tb/top/top_xcheck_tb.sv 2>&1 | { grep -v "sorry: constant selects in always_\* processes" || true; }
	vvp -n $(BUILD)/top/xcheck.vvp

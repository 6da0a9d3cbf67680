# Top level lint

TOP_MODELS := tb/models/ecp5/BB.sv tb/models/ecp5/EHXPLLL.sv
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

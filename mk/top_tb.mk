# Top-level testbench
TOP_TB_BUILD := $(BUILD)/top_tb
TOP_TB_DESIGN := $(shell cat flow/files.f)
TOP_TB_MODELS := tb/models/ecp5/BB.sv tb/models/ecp5/DCCA.sv tb/models/ecp5/EHXPLLL.sv tb/models/rgmii_phy.sv \
	tb/models/zbt_sram.sv tb/models/mdio_phy.sv
TOP_TB_BENCH := model/dpi/shun_model_dpi_pkg.sv model/dpi/shun_report_dpi_pkg.sv tb/top/top_tb_pkg.sv tb/top/qspi_host.sv tb/top/top_tb.sv
TOP_TB_INCLUDES := tb/top/top_checker.svh tb/top/top_host.svh tb/top/top_traffic.svh tb/top/top_tests.svh \
	tb/top/top_tests_faults.svh tb/top/top_tests_stats.svh tb/top/top_tests_rates.svh tb/top/top_tests_latency.svh \
	tb/top/top_tests_line_rate.svh tb/top/top_tests_enforce.svh tb/top/top_report.svh tb/top/top_tests_report.svh
TOP_TB_CXX := tb/top/top_tb_dpi.cc
TOP_TB_MODEL_CXX := model/src/hash.cc model/src/parser.cc model/src/model.cc model/dpi/shun_model_dpi.cc \
	$(MODEL_REPORT_CXX)
TOP_TB_MODEL_HEADERS := model/include/shun_model.h model/include/hash_matrices.h model/dpi/shun_model_dpi.h \
	$(MODEL_REPORT_HEADERS)
TOP_TB_SEED ?= 1
TOP_TB_JOBS ?= 4

# Units still standing in as placeholders are named to the testbench, which fails the tests that need them
TOP_TB_DEFINES := $(if $(filter rtl/top/placeholders/lookup_side.sv,$(TOP_TB_DESIGN)),+define+TOP_TB_LOOKUP_PLACEHOLDER) \
	$(if $(filter rtl/top/placeholders/sram_ctrl.sv,$(TOP_TB_DESIGN)),+define+TOP_TB_SRAM_PLACEHOLDER)

# Tests run by top-tests, each selected by +test
TOP_TB_TESTS := smoke latency_behind_long link_drop_midtraffic ttl_wrap ttl_rejected age_delete_vs_refresh \
	domain_reset_each parity_update_saturates entry_word_order rebuild_enforcing decision_timeout request_hold \
	reset_before_completion lookup_straddles_ack reset_during_move lookup_straddles_move link_drop_stale_return \
	link_drop_drain scanner_never_writes reset_between_bank_writes power_up_clear \
	fail_open_pll_long fail_open_pll_short fail_open_lookup_clock fail_open_sram_clock fail_open_watchdog \
	rx_clock_stop reset_smoke rebuild_full reset_during_move_locked reset_between_bank_writes_locked \
	statistics registers entry_bit_flips runt_flood aging_stale latency_worst \
	line_rate_min line_rate_mix enforce_window_top bypass_arrivals bypass_keyless bypass_drops

TOP_TB_VERILATOR = verilator --binary --timing --vpi -j $(TOP_TB_JOBS) --timescale 1ps/1ps -Wno-fatal -Wno-lint \
	-Wno-style -Wno-TIMESCALEMOD --top-module top_tb -Itb/top $(TOP_TB_DEFINES) \
	-CFLAGS "-std=c++17 -O2 -I$(abspath model/include) -I$(abspath model/dpi)" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
	rtl/top/shun_top.vlt tb/top/top_tb.vlt $(TOP_TB_DESIGN) $(TOP_TB_MODELS) $(TOP_TB_BENCH) $(abspath $(TOP_TB_CXX)) \
	$(addprefix $(CURDIR)/,$(TOP_TB_MODEL_CXX))

TOP_TB_DEPENDS := flow/files.f $(TOP_TB_DESIGN) $(TOP_TB_MODELS) $(TOP_TB_BENCH) $(TOP_TB_INCLUDES) $(TOP_TB_CXX) \
	tb/top/top_tb.vlt rtl/top/shun_top.vlt $(TOP_TB_MODEL_CXX) $(TOP_TB_MODEL_HEADERS)

$(TOP_TB_BUILD)/sim/Vtop_tb: $(TOP_TB_DEPENDS)
	@mkdir -p $(TOP_TB_BUILD)
	@echo "top-tb: building the testbench with Verilator"
	rm -rf $(TOP_TB_BUILD)/sim
	$(TOP_TB_VERILATOR) --Mdir $(TOP_TB_BUILD)/sim > $(TOP_TB_BUILD)/build.log 2>&1 \
		|| { tail -40 $(TOP_TB_BUILD)/build.log; exit 1; }

# Run one test and require its PASS line
# A variant runs the test named in TOP_TB_RUNS_AS_ with its own plusargs, keeps
# a log under its own name, and passes on the PASS line of the test it runs.
define top_tb_run
	@echo "top-tb: running $(1)"
	@cd $(TOP_TB_BUILD) && timeout $(3) ./sim/Vtop_tb +test=$(or $(TOP_TB_RUNS_AS_$(1)),$(1)) +seed=$(TOP_TB_SEED) \
		+latency_log=latency_$(1).csv $(2) > $(1).log 2>&1; status=$$?; \
		grep -E "^\[|^(PASS|FAIL) |^cut frames|ERROR|%Error|Assertion" $(1).log | tail -60; \
		if [ $$status -eq 124 ]; then echo "top-tb: $(1) timed out"; exit 1; fi; \
		grep -q "^PASS $(or $(TOP_TB_RUNS_AS_$(1)),$(1))$$" $(1).log
endef

# Short traffic on all four ports with a few operations
CHECKS += top-smoke
.PHONY: check-top-smoke top-tests top-test-%
check-top-smoke: $(TOP_TB_BUILD)/sim/Vtop_tb
	$(call top_tb_run,smoke,,900)

# An rx_clk reset alone and a lookup reset in mid-traffic
# It waits for top-smoke, whose testbench build it shares, so that two builds
# never write the same folder at once.
CHECKS += top-reset-smoke
CHECK_AFTER += top-reset-smoke=top-smoke
.PHONY: check-top-reset-smoke
check-top-reset-smoke: $(TOP_TB_BUILD)/sim/Vtop_tb
	$(call top_tb_run,reset_smoke,,600)

# Runts and 8-byte gaps in bypass, and frames held for their decisions across ENFORCE_OFF
# About 20 s once the testbench is built, so CI runs it after the smoke test.
CHECKS += top-bypass-arrivals
CHECK_AFTER += top-bypass-arrivals=top-smoke
.PHONY: check-top-bypass-arrivals
check-top-bypass-arrivals: $(TOP_TB_BUILD)/sim/Vtop_tb
	$(call top_tb_run,bypass_arrivals,,600)

# Keyless frames across 32 ENFORCE_OFF edges, then frames held for their decisions across one more
# About 45 s once the testbench is built, so CI runs it after the smoke test.
CHECKS += top-bypass-keyless
CHECK_AFTER += top-bypass-keyless=top-smoke
.PHONY: check-top-bypass-keyless
check-top-bypass-keyless: $(TOP_TB_BUILD)/sim/Vtop_tb
	$(call top_tb_run,bypass_keyless,,600)

# Line-rate traffic with keys in the table across 128 rounds of ENFORCE_OFF: no frame whose drop the
# hold queue took may leave, and CONFIRMED must rise by DROPPED plus LATE_DROPS
CHECKS += top-bypass-drops
CHECK_AFTER += top-bypass-drops=top-smoke
.PHONY: check-top-bypass-drops
check-top-bypass-drops: $(TOP_TB_BUILD)/sim/Vtop_tb
	$(call top_tb_run,bypass_drops,,900)

# Every named test, outside CI
top-tests: $(TOP_TB_BUILD)/sim/Vtop_tb
	@failed=""; for test in $(TOP_TB_TESTS); do \
		$(MAKE) --no-print-directory top-test-$$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "top-tests: failed:$$failed"; exit 1; fi; \
	echo "top-tests: every test passed"

top-test-%: $(TOP_TB_BUILD)/sim/Vtop_tb
	$(call top_tb_run,$*,$(TOP_TB_ARGS_$*),$(or $(TOP_TB_LIMIT_$*),3600))

# The real power-up clear takes about 47 ms of simulated time per bank pass
TOP_TB_ARGS_power_up_clear := +real_clear +timeout_us=200000
TOP_TB_LIMIT_power_up_clear := 36000

# The power-up clear and a REBUILD over both full banks, with no deposit
TOP_TB_ARGS_rebuild_full := +timeout_us=2000000
TOP_TB_LIMIT_rebuild_full := 36000

.PHONY: top-rebuild-full
top-rebuild-full: top-test-rebuild_full

# Two counterexample tests again with the PLL outputs locked in phase, as in the device
TOP_TB_ARGS_reset_during_move_locked := +pll_phase_locked
TOP_TB_ARGS_reset_between_bank_writes_locked := +pll_phase_locked

# The tests of statistics, registers and entry upsets run a few ms of operations
TOP_TB_ARGS_statistics := +timeout_us=6000
TOP_TB_ARGS_registers := +timeout_us=6000
TOP_TB_ARGS_entry_bit_flips := +timeout_us=12000

# The flood runs 4 ms of full-rate traffic; aging_stale runs the second counter
# through 2^22 steps (33.6 ms) and a real CLEAR (46.6 ms)
TOP_TB_ARGS_runt_flood := +timeout_us=20000
TOP_TB_LIMIT_runt_flood := 14400
TOP_TB_ARGS_aging_stale := +timeout_us=150000
TOP_TB_LIMIT_aging_stale := 14400

# 2,560 bursts of four 64-byte frames take about 7 ms of simulated time
TOP_TB_ARGS_latency_worst := +timeout_us=12000
TOP_TB_LIMIT_latency_worst := 1800

# Line rate with 1.5 million keys: 10 ms of 64-byte frames (about 10 min), and
# 10 ms each of 1,518-byte frames and the 64, 594 and 1,518-byte mix (about 18 min)
TOP_TB_ARGS_line_rate_min := +keys=1500000 +timeout_us=25000
TOP_TB_LIMIT_line_rate_min := 3600
TOP_TB_ARGS_line_rate_mix := +keys=1500000 +timeout_us=45000
TOP_TB_LIMIT_line_rate_mix := 7200

# Four-state run in Icarus: no control output may be unknown after reset
.PHONY: top-xcheck
top-xcheck:
	@mkdir -p $(TOP_TB_BUILD)
	rm -f $(TOP_TB_BUILD)/xcheck.vvp
	iverilog -g2012 -o $(TOP_TB_BUILD)/xcheck.vvp -s top_pins_xcheck_tb $(TOP_TB_DESIGN) $(TOP_TB_MODELS) \
		tb/top/top_pins_xcheck_tb.sv 2>&1 | { grep -v "sorry: constant selects" || true; }
	@test -s $(TOP_TB_BUILD)/xcheck.vvp
	timeout 1800 vvp -n $(TOP_TB_BUILD)/xcheck.vvp | tee $(TOP_TB_BUILD)/xcheck.log
	@grep -q "^PASS top-xcheck" $(TOP_TB_BUILD)/xcheck.log

# Line coverage of the RTL over the smoke and directed tests, outside CI
# The real power-up clear, the full REBUILD, aging_stale and the line-rate tests are left out,
# because they run for hours, and so are the runs with locked PLL phases, which need their plusarg.
TOP_TB_COVERAGE := $(TOP_TB_BUILD)/coverage
TOP_TB_COVERAGE_TESTS := $(filter-out power_up_clear rebuild_full aging_stale %_locked line_rate_%,$(TOP_TB_TESTS))

$(TOP_TB_COVERAGE)/sim/Vtop_tb: $(TOP_TB_DEPENDS)
	@mkdir -p $(TOP_TB_COVERAGE)
	@echo "top-coverage: building the testbench with line coverage"
	rm -rf $(TOP_TB_COVERAGE)/sim
	$(TOP_TB_VERILATOR) --coverage-line --Mdir $(TOP_TB_COVERAGE)/sim > $(TOP_TB_COVERAGE)/build.log 2>&1 \
		|| { tail -40 $(TOP_TB_COVERAGE)/build.log; exit 1; }

.PHONY: top-coverage
top-coverage: $(TOP_TB_COVERAGE)/sim/Vtop_tb
	rm -f $(TOP_TB_COVERAGE)/*.dat $(TOP_TB_COVERAGE)/coverage.info
	@failed=""; for test in $(TOP_TB_COVERAGE_TESTS); do \
		$(MAKE) --no-print-directory top-coverage-test-$$test || failed="$$failed $$test"; \
	done; \
	echo "$$failed" > $(TOP_TB_COVERAGE)/failed.txt
	verilator_coverage --write-info $(TOP_TB_COVERAGE)/coverage.info $(TOP_TB_COVERAGE)/*.dat
	@awk -F'[:,]' '/^SF:/ { file = $$2; sub(/.*\/rtl\//, "rtl/", file) } \
		/^DA:/ && file ~ /^rtl\// { lines[file]++; total++; if ($$3 > 0) { hit[file]++; covered++ } } \
		END { if (total == 0) { print "top-coverage: no RTL lines in the coverage data"; exit 1 } \
		      for (f in lines) printf "top-coverage: %-40s %5d of %5d lines, %5.1f%%\n", f, hit[f], lines[f], \
		                              100 * hit[f] / lines[f] | "sort"; \
		      close("sort"); \
		      printf "top-coverage: RTL total %d of %d lines, %.1f%% (release bar 90%%)\n", covered, total, \
		             100 * covered / total }' $(TOP_TB_COVERAGE)/coverage.info
	@failed=$$(cat $(TOP_TB_COVERAGE)/failed.txt); \
	if [ -n "$$failed" ]; then echo "top-coverage: failed:$$failed"; exit 1; fi; \
	echo "top-coverage: every test passed"

# Run one test with coverage, with the plusargs and time limit of its top-test target
top-coverage-test-%: $(TOP_TB_COVERAGE)/sim/Vtop_tb
	@cd $(TOP_TB_COVERAGE) && timeout $(or $(TOP_TB_LIMIT_$*),3600) ./sim/Vtop_tb +test=$* +seed=$(TOP_TB_SEED) \
		$(TOP_TB_ARGS_$*) +verilator+coverage+file+$*.dat > $*.log 2>&1; status=$$?; \
		result=$$(grep -E "^(PASS|FAIL) " $*.log | tail -1); \
		echo "top-coverage: $*: $${result:-no verdict}"; \
		if [ $$status -eq 124 ]; then echo "top-coverage: $* timed out"; fi; \
		test -s $*.dat || { echo "top-coverage: $* wrote no coverage data"; exit 1; }; \
		grep -q "^PASS $*$$" $*.log

# Smoke test on the synthesized netlist, outside CI
# The netlist is made by the flow's synthesis script with a keep attribute on
# the two flags that the testbench forces, so that their nets keep their names.
# Yosys ships no models of IDDRX1F, ODDRX1F, DELAYG and DCCA, its DP16KD has no
# behaviour, and Verilator rejects its TRELLIS_IO, so stand-ins from tb/top are
# read first and take their place (the later definitions are dropped, hence
# -Wno-MODDUP). The PLL is the model of tb/models/ecp5.
TOP_TB_NETLIST := $(TOP_TB_BUILD)/netlist
TOP_TB_YOSYS_CELLS := $(shell yosys-config --datdir)/ecp5

$(TOP_TB_NETLIST)/shun_top_netlist.v: flow/synth.ys flow/ecp5_cells.sv flow/files.f $(TOP_TB_DESIGN)
	@mkdir -p $(TOP_TB_NETLIST)
	sed '/^synth_ecp5/i setattr -set keep 1 */w:*.rebuild_needed */w:*.cleared_flag' flow/synth.ys \
		> $(TOP_TB_NETLIST)/synth_netlist.ys
	timeout 3600 yosys -q -l $(TOP_TB_NETLIST)/synth.log \
		-p "script $(TOP_TB_NETLIST)/synth_netlist.ys; write_verilog -noattr $@.partial"
	mv $@.partial $@

$(TOP_TB_NETLIST)/sim/Vtop_tb: $(TOP_TB_NETLIST)/shun_top_netlist.v tb/top/netlist_probes.py \
		tb/top/ecp5_standin.sv $(TOP_TB_BENCH) $(TOP_TB_INCLUDES) $(TOP_TB_CXX) tb/top/top_tb.vlt \
		$(TOP_TB_MODEL_CXX) $(TOP_TB_MODEL_HEADERS)
	$(PYTHON) tb/top/netlist_probes.py --netlist $< --out $(TOP_TB_NETLIST)/netlist_probes.svh
	@echo "top-netlist-smoke: building the netlist testbench with Verilator"
	rm -rf $(TOP_TB_NETLIST)/sim
	verilator --binary --timing --vpi -j $(TOP_TB_JOBS) --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-TIMESCALEMOD --top-module top_tb -Itb/top -I$(TOP_TB_NETLIST) -I$(TOP_TB_YOSYS_CELLS) \
		+define+TOP_TB_NETLIST $(TOP_TB_DEFINES) \
		-CFLAGS "-std=c++17 -O2 -I$(abspath model/include) -I$(abspath model/dpi)" \
		-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
		-Wno-MODDUP tb/top/top_tb.vlt rtl/shun_pkg.sv $< tb/top/ecp5_standin.sv $(TOP_TB_YOSYS_CELLS)/cells_sim.v \
		tb/models/ecp5/EHXPLLL.sv tb/models/rgmii_phy.sv tb/models/zbt_sram.sv tb/models/mdio_phy.sv $(TOP_TB_BENCH) \
		$(abspath $(TOP_TB_CXX)) $(addprefix $(CURDIR)/,$(TOP_TB_MODEL_CXX)) --Mdir $(TOP_TB_NETLIST)/sim \
		> $(TOP_TB_NETLIST)/build.log 2>&1 || { tail -40 $(TOP_TB_NETLIST)/build.log; exit 1; }

.PHONY: top-netlist-smoke
top-netlist-smoke: $(TOP_TB_NETLIST)/sim/Vtop_tb
	@echo "top-netlist-smoke: running smoke on the netlist"
	@cd $(TOP_TB_NETLIST) && timeout 14400 ./sim/Vtop_tb +test=smoke +seed=$(TOP_TB_SEED) +frames=40 +operations=8 \
		+keys=500 +timeout_us=2000 > smoke.log 2>&1; status=$$?; \
		grep -E "^\[|^(PASS|FAIL) |%Error" smoke.log | grep -v "forwarded with" | tail -40; \
		if [ $$status -eq 124 ]; then echo "top-netlist-smoke: timed out"; exit 1; fi; \
		grep -q "^PASS smoke$$" smoke.log

# fail_open_pll_long and fail_open_pll_short again with the PLL outputs drifting while LOCK is low.
# Each runs its test under the test's own name with +pll_drift and keeps a log of its own. The names
# are added after the coverage list, which leaves them out because they need their plusarg.
TOP_TB_DRIFT_TESTS := fail_open_pll_long_drift fail_open_pll_short_drift
TOP_TB_TESTS += $(TOP_TB_DRIFT_TESTS)
$(foreach test,$(TOP_TB_DRIFT_TESTS),$(eval TOP_TB_RUNS_AS_$(test) := $(test:_drift=)))
$(foreach test,$(TOP_TB_DRIFT_TESTS),$(eval TOP_TB_ARGS_$(test) := +pll_drift))

# Both take about 10 s once the testbench is built, so CI runs them after the smoke test
CHECKS += top-pll-drift
CHECK_AFTER += top-pll-drift=top-smoke
.PHONY: check-top-pll-drift
check-top-pll-drift: $(TOP_TB_BUILD)/sim/Vtop_tb
	@status=0; for test in $(TOP_TB_DRIFT_TESTS); do \
		$(MAKE) --no-print-directory top-test-$$test || status=1; \
	done; exit $$status

# ENFORCE_ON placed around the hand-over of a REBUILD and a CLEAR, with the enforcing flag slowed
# by 0 to 4 lookup cycles (runs/enforce-window-top.md, runs/enforce-window.md)
# It takes about 2 min once the testbench is built, so CI runs it after the smoke test.
CHECKS += top-enforce-window
CHECK_AFTER += top-enforce-window=top-smoke
.PHONY: check-top-enforce-window
check-top-enforce-window: $(TOP_TB_BUILD)/sim/Vtop_tb
	$(call top_tb_run,enforce_window_top,,600)

# Report path tests, each run by top-test-NAME; report_smoke also runs in CI
TOP_TB_REPORT_TESTS := report_smoke report_latency report_resets report_mode_changes report_timestamps \
	report_partial_load
TOP_TB_TESTS += $(TOP_TB_REPORT_TESTS)
TOP_TB_ARGS_report_latency := +timeout_us=20000
TOP_TB_ARGS_report_resets := +timeout_us=60000
TOP_TB_LIMIT_report_resets := 14400
TOP_TB_ARGS_report_mode_changes := +timeout_us=20000
TOP_TB_ARGS_report_timestamps := +timeout_us=6000
TOP_TB_ARGS_report_partial_load := +timeout_us=25000
TOP_TB_LIMIT_report_partial_load := 7200

# The smoke traffic with reporting on, checked by the report checker
CHECKS += top-report-smoke
CHECK_AFTER += top-report-smoke=top-smoke
.PHONY: check-top-report-smoke
check-top-report-smoke: $(TOP_TB_BUILD)/sim/Vtop_tb
	$(call top_tb_run,report_smoke,,900)

# The design with REPORT_PORT = 2, outside CI: lint, synthesis and report_smoke
# The testbench build alone takes longer than a CI check should, so this is a
# separate target. The synthesis runs the flow's script with the parameter set.
TOP_TB_PORT2 := $(BUILD)/top_tb_port2

$(TOP_TB_PORT2)/sim/Vtop_tb: $(TOP_TB_DEPENDS)
	@mkdir -p $(TOP_TB_PORT2)
	@echo "top-report-port2: building the testbench with REPORT_PORT = 2"
	rm -rf $(TOP_TB_PORT2)/sim
	$(TOP_TB_VERILATOR) -GREPORT_PORT=2 --Mdir $(TOP_TB_PORT2)/sim > $(TOP_TB_PORT2)/build.log 2>&1 \
		|| { tail -40 $(TOP_TB_PORT2)/build.log; exit 1; }

.PHONY: top-report-port2
top-report-port2: $(TOP_TB_PORT2)/sim/Vtop_tb
	@echo "top-report-port2: verilator -Wall lint of shun_top with REPORT_PORT = 2"
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module shun_top -GREPORT_PORT=2 \
		$(TOP_WAIVERS) -f flow/files.f $(TOP_MODELS)
	@echo "top-report-port2: synthesis with REPORT_PORT = 2"
	sed 's/^read_slang .*/& -G REPORT_PORT=2/' flow/synth.ys > $(TOP_TB_PORT2)/synth_port2.ys
	grep -q "^read_slang .* -G REPORT_PORT=2$$" $(TOP_TB_PORT2)/synth_port2.ys
	timeout 3600 yosys -q -l $(TOP_TB_PORT2)/synth.log \
		-p "script $(TOP_TB_PORT2)/synth_port2.ys; tee -q -o $(TOP_TB_PORT2)/synth_stat.json stat -json"
	$(FLOW_REPORT) synth $(TOP_TB_PORT2)/synth_stat.json
	@echo "top-report-port2: report_smoke"
	@cd $(TOP_TB_PORT2) && timeout 1800 ./sim/Vtop_tb +test=report_smoke +seed=$(TOP_TB_SEED) > report_smoke.log 2>&1; \
		status=$$?; grep -E "^\[|^(PASS|FAIL) |ERROR|%Error|Assertion" report_smoke.log | tail -60; \
		if [ $$status -eq 124 ]; then echo "top-report-port2: report_smoke timed out"; exit 1; fi; \
		grep -q "^PASS report_smoke$$" report_smoke.log

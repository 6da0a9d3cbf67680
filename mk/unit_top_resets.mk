# Reset controller, fault monitor and QSPI arming, with the crossing FIFOs of the top level
UNIT_TOP_RESETS_BUILD := $(UNIT_BUILD)/top_resets
UNIT_TOP_RESETS_SRC := rtl/shun_pkg.sv rtl/host/host_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
	rtl/common/async_fifo.sv rtl/top/reset_ctrl.sv rtl/top/fault_monitor.sv rtl/host/qspi_slave.sv \
	tb/unit/top_resets/crossing_check.sv tb/unit/top_resets/top_resets_tb.sv

# Run the bench, then again with a reset controller that raises no hold before a
# lookup-side reset, which must fail
CHECKS += unit-top-resets
.PHONY: check-unit-top-resets
check-unit-top-resets:
	$(call unit_icarus,$(UNIT_TOP_RESETS_BUILD)/good,top_resets_tb,$(UNIT_TOP_RESETS_SRC),-Itb/common)
	@echo "unit-top-resets: a reset controller with no lookup-side hold must fail"
	@mkdir -p $(UNIT_TOP_RESETS_BUILD)/fault
	sed 's/request_hold <= core_cause || hold_next\[LOOKUP\] || hold_next\[SRAM\] || !pll_lock_core;/request_hold <= core_cause;/' \
		rtl/top/reset_ctrl.sv > $(UNIT_TOP_RESETS_BUILD)/fault/reset_ctrl.sv
	@! cmp -s rtl/top/reset_ctrl.sv $(UNIT_TOP_RESETS_BUILD)/fault/reset_ctrl.sv \
		|| { echo "unit-top-resets: the planted fault changed nothing"; exit 1; }
	rm -f $(UNIT_TOP_RESETS_BUILD)/fault/run.log
	$(UNIT_IVERILOG) -Itb/common -s top_resets_tb -o $(UNIT_TOP_RESETS_BUILD)/fault/top_resets_tb.vvp \
		$(subst rtl/top/reset_ctrl.sv,$(UNIT_TOP_RESETS_BUILD)/fault/reset_ctrl.sv,$(UNIT_TOP_RESETS_SRC)) 2>&1 \
		| { grep -v "sorry: constant selects" || true; }
	{ timeout $(UNIT_TIME_LIMIT) vvp -n $(UNIT_TOP_RESETS_BUILD)/fault/top_resets_tb.vvp; echo "exit status $$?"; } \
		> $(UNIT_TOP_RESETS_BUILD)/fault/run.log 2>&1
	@grep -E "^FAIL" $(UNIT_TOP_RESETS_BUILD)/fault/run.log | head -5 || true
	@grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$$" $(UNIT_TOP_RESETS_BUILD)/fault/run.log \
		|| { echo "unit-top-resets: the planted fault was not caught"; exit 1; }
	@echo "unit-top-resets: the planted fault was caught"

# Crossing FIFO testbench and formal checks
ASYNC_FIFO_RTL := rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv
ASYNC_FIFO_TB := tb/unit/async_fifo/async_fifo_tb.sv
ASYNC_FIFO_LATE := tb/unit/async_fifo/sync_bits_late.sv
ASYNC_FIFO_BUILD := $(BUILD)/unit/async_fifo
ASYNC_FIFO_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	--top-module async_fifo_tb
ASYNC_FIFO_MUTATE := $(PYTHON) tb/unit/async_fifo/mutate.py
ASYNC_FIFO_FAULTS := ready_ignores_write hold_ignored write_open_in_far_reset
ASYNC_FIFO_LATE_FAULTS := far_reset_late

# The design uses 2, 8, 16 and 32 entries
ASYNC_FIFO_DEPTHS := 1 3 4 5

# Build the testbench for one depth and one copy of the FIFO, then run it
# $(1) folder, $(2) DEPTH_LOG2, $(3) FIFO source, $(4) synchronizer source and defines
async_fifo_run = rm -rf $(1)/obj; mkdir -p $(1); \
	timeout 300 $(ASYNC_FIFO_VERILATOR) -GDEPTH_LOG2=$(2) -GSEED=$(2) -GPHASES=2000 --Mdir $(1)/obj \
		$(4) rtl/common/reset_sync.sv $(3) $(ASYNC_FIFO_TB) > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; exit 1; }; \
	status=0; timeout 300 $(1)/obj/Vasync_fifo_tb > $(1)/run.log 2>&1 || status=$$?; \
	echo "exit status $$status" >> $(1)/run.log

# Run every depth with plain synchronizers and with ones that may capture
# late, then each planted fault at four entries, which must fail
ASYNC_FIFO_PLAIN := rtl/common/sync_bits.sv
ASYNC_FIFO_LATE_BUILD := -DLATE_CAPTURE $(ASYNC_FIFO_LATE)
ASYNC_FIFO_LINES := ^(async-fifo|  (capacity|latency|throughput|random_ratios|stale_word_after_write_reset):|  FAIL|[0-9]+ passed)

CHECKS += unit-async-fifo
.PHONY: check-unit-async-fifo
check-unit-async-fifo:
	@for file in $(ASYNC_FIFO_RTL) $(ASYNC_FIFO_TB) $(ASYNC_FIFO_LATE); do test -f $$file || { echo "unit-async-fifo: missing $$file"; exit 1; }; done
	@set -e; for depth in $(ASYNC_FIFO_DEPTHS); do \
		for kind in plain late; do \
			echo "unit-async-fifo: depth log2 $$depth, $$kind synchronizers"; \
			if [ $$kind = late ]; then sync="$(ASYNC_FIFO_LATE_BUILD)"; else sync="$(ASYNC_FIFO_PLAIN)"; fi; \
			$(call async_fifo_run,$(ASYNC_FIFO_BUILD)/$$kind$$depth,$$depth,rtl/common/async_fifo.sv,$$sync); \
			grep -E "$(ASYNC_FIFO_LINES)" $(ASYNC_FIFO_BUILD)/$$kind$$depth/run.log; \
			grep -q "^exit status 0$$" $(ASYNC_FIFO_BUILD)/$$kind$$depth/run.log; \
			grep -Eq "^[1-9][0-9]* passed, 0 failed$$" $(ASYNC_FIFO_BUILD)/$$kind$$depth/run.log; \
		done; \
	done
	@set -e; for fault in $(ASYNC_FIFO_FAULTS) $(ASYNC_FIFO_LATE_FAULTS); do \
		echo "unit-async-fifo: planted fault $$fault must fail"; \
		case " $(ASYNC_FIFO_LATE_FAULTS) " in *" $$fault "*) sync="$(ASYNC_FIFO_LATE_BUILD)";; *) sync="$(ASYNC_FIFO_PLAIN)";; esac; \
		mkdir -p $(ASYNC_FIFO_BUILD)/$$fault; \
		$(ASYNC_FIFO_MUTATE) $$fault rtl/common/async_fifo.sv $(ASYNC_FIFO_BUILD)/$$fault/async_fifo.sv; \
		$(call async_fifo_run,$(ASYNC_FIFO_BUILD)/$$fault,2,$(ASYNC_FIFO_BUILD)/$$fault/async_fifo.sv,$$sync); \
		grep -m 2 "^  FAIL" $(ASYNC_FIFO_BUILD)/$$fault/run.log || true; \
		grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$$" $(ASYNC_FIFO_BUILD)/$$fault/run.log \
			|| { echo "unit-async-fifo: planted fault $$fault was not caught"; exit 1; }; \
	done
	@echo "unit-async-fifo: every depth passes and every planted fault is caught"

# Bounded model checks and covers with free clocks, outside CI, with plain
# synchronizers and with ones that may capture late, then each planted fault
# at two entries, which must fail
ASYNC_FIFO_SBY := tb/formal/async_fifo/async_fifo.sby
ASYNC_FIFO_FORMAL := $(BUILD)/formal/async_fifo
ASYNC_FIFO_TASKS := bmc_depth2 bmc_depth4 cover_depth2 cover_depth4 late_bmc_depth2 late_bmc_depth4 late_cover_depth2

.PHONY: formal-async-fifo
formal-async-fifo:
	@mkdir -p $(ASYNC_FIFO_FORMAL)
	@set -e; for task in $(ASYNC_FIFO_TASKS); do \
		echo "formal-async-fifo: $$task"; \
		timeout 3600 sby -f --prefix $(ASYNC_FIFO_FORMAL)/run $(ASYNC_FIFO_SBY) $$task > $(ASYNC_FIFO_FORMAL)/$$task.log 2>&1 || true; \
		grep -E "summary: (Elapsed clock|engine_0|.*reached cover|.*failed assertion)|DONE" $(ASYNC_FIFO_FORMAL)/$$task.log | tail -8; \
		grep -q "DONE (PASS, rc=0)" $(ASYNC_FIFO_FORMAL)/$$task.log; \
	done
	@set -e; for fault in $(ASYNC_FIFO_FAULTS) $(ASYNC_FIFO_LATE_FAULTS); do \
		echo "formal-async-fifo: planted fault $$fault must fail"; \
		case " $(ASYNC_FIFO_LATE_FAULTS) " in *" $$fault "*) task=late_bmc_depth2;; *) task=bmc_depth2;; esac; \
		mkdir -p $(ASYNC_FIFO_FORMAL)/$$fault; \
		$(ASYNC_FIFO_MUTATE) $$fault rtl/common/async_fifo.sv $(ASYNC_FIFO_FORMAL)/$$fault/async_fifo.sv; \
		sed 's#^rtl/common/async_fifo.sv#$(ASYNC_FIFO_FORMAL)/'"$$fault"'/async_fifo.sv#' $(ASYNC_FIFO_SBY) \
			> $(ASYNC_FIFO_FORMAL)/$$fault/fault.sby; \
		timeout 3600 sby -f --prefix $(ASYNC_FIFO_FORMAL)/$$fault/run $(ASYNC_FIFO_FORMAL)/$$fault/fault.sby $$task \
			> $(ASYNC_FIFO_FORMAL)/$$fault/bmc.log 2>&1 || true; \
		grep -E "summary: .*failed assertion|DONE" $(ASYNC_FIFO_FORMAL)/$$fault/bmc.log | head -3; \
		grep -q "DONE (FAIL, rc=2)" $(ASYNC_FIFO_FORMAL)/$$fault/bmc.log \
			|| { echo "formal-async-fifo: planted fault $$fault was not caught"; exit 1; }; \
	done
	@echo "formal-async-fifo: every bounded check passes, every cover is reached, every planted fault is caught"

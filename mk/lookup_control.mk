# Enforcement gate and operation bridge
LOOKUP_CONTROL_BUILD := $(BUILD)/lookup_control
LOOKUP_CONTROL_SRC := rtl/shun_pkg.sv rtl/common/sync_bits.sv rtl/top/lookup_control.sv
LOOKUP_CONTROL_TB := tb/top/lookup_control_tb.sv

# Run the bench, then again with a bridge that keeps its resend after the
# completion, which must fail
CHECKS += lookup-control
.PHONY: check-lookup-control
check-lookup-control:
	@mkdir -p $(LOOKUP_CONTROL_BUILD)
	rm -f $(LOOKUP_CONTROL_BUILD)/*.vvp $(LOOKUP_CONTROL_BUILD)/*.log $(LOOKUP_CONTROL_BUILD)/bridge_fault.sv
	iverilog -g2012 -s lookup_control_tb -o $(LOOKUP_CONTROL_BUILD)/good.vvp $(LOOKUP_CONTROL_SRC) \
		rtl/top/operation_bridge.sv $(LOOKUP_CONTROL_TB)
	timeout 300 vvp -n $(LOOKUP_CONTROL_BUILD)/good.vvp > $(LOOKUP_CONTROL_BUILD)/good.log 2>&1 || true
	@grep -E "^(ok|FAIL|lookup-control)" $(LOOKUP_CONTROL_BUILD)/good.log
	@grep -q "^lookup-control: PASS" $(LOOKUP_CONTROL_BUILD)/good.log
	@echo "lookup-control: a bridge that keeps its resend must fail"
	sed '/busy && return_valid && return_ready/{n;n;d}' rtl/top/operation_bridge.sv \
		> $(LOOKUP_CONTROL_BUILD)/bridge_fault.sv
	@! cmp -s rtl/top/operation_bridge.sv $(LOOKUP_CONTROL_BUILD)/bridge_fault.sv \
		|| { echo "lookup-control: the planted fault changed nothing"; exit 1; }
	iverilog -g2012 -s lookup_control_tb -o $(LOOKUP_CONTROL_BUILD)/fault.vvp $(LOOKUP_CONTROL_SRC) \
		$(LOOKUP_CONTROL_BUILD)/bridge_fault.sv $(LOOKUP_CONTROL_TB)
	timeout 300 vvp -n $(LOOKUP_CONTROL_BUILD)/fault.vvp > $(LOOKUP_CONTROL_BUILD)/fault.log 2>&1 || true
	@grep -E "^FAIL" $(LOOKUP_CONTROL_BUILD)/fault.log || true
	@grep -q "^lookup-control: FAIL" $(LOOKUP_CONTROL_BUILD)/fault.log \
		|| { echo "lookup-control: the planted bridge fault was not caught"; exit 1; }
	@echo "lookup-control: every run as expected"

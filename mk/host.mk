# Host port
HOST_SRC := rtl/host/host_pkg.sv rtl/host/host_fifo.sv rtl/host/qspi_slave.sv rtl/host/host_stats.sv \
	rtl/host/host_port.sv

# Lint the host port with every tool that reads it
CHECKS += lint-host
.PHONY: check-lint-host
check-lint-host:
	@mkdir -p $(BUILD)/host
	@echo "lint-host: verilator"
	verilator --lint-only -Wall rtl/host/host_port.vlt rtl/shun_pkg.sv $(HOST_SRC) --top-module host_port
	@echo "lint-host: iverilog"
	iverilog -g2012 -o $(BUILD)/host/lint.vvp rtl/shun_pkg.sv $(HOST_SRC)
	@echo "lint-host: yosys read_slang"
	yosys -q -p "read_slang -D SYNTHESIS rtl/shun_pkg.sv $(HOST_SRC) --top host_port; hierarchy -check -top host_port"
	@echo "lint-host: clean"

# Run the host port testbench in Icarus
CHECKS += host-tb
.PHONY: check-host-tb
check-host-tb:
	@mkdir -p $(BUILD)/host
	iverilog -g2012 -o $(BUILD)/host/host_port_tb.vvp rtl/shun_pkg.sv $(HOST_SRC) tb/host/host_port_tb.sv
	timeout 300 vvp -n $(BUILD)/host/host_port_tb.vvp | tee $(BUILD)/host/host_port_tb.log
	grep -q "^host_port_tb: PASS" $(BUILD)/host/host_port_tb.log

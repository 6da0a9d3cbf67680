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

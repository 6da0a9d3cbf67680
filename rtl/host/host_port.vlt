`verilator_config
// Shared packages carry formats for every unit, so most of their items are unused here
lint_off -rule UNUSEDPARAM -file "*rtl/shun_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/shun_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/host/host_pkg.sv"
// The command FIFO is full by the count that includes the issue register, not by its own flag
lint_off -rule PINCONNECTEMPTY -file "*rtl/host/host_port.sv" -match "*'full'*"

`verilator_config
// Shared packages carry formats for every unit, so most of their items are unused here
lint_off -rule UNUSEDPARAM -file "*rtl/shun_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/shun_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/host/host_pkg.sv"
// The command FIFO places are counted with the issue register, not by the FIFO's own flag and level
lint_off -rule PINCONNECTEMPTY -file "*rtl/host/host_port.sv" -match "*'full'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/host/host_port.sv" -match "*'level'*"

`verilator_config
// shun_pkg declares every format of the design, and the lookup side uses part of it
lint_off -rule UNUSEDPARAM -file "*rtl/shun_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/shun_pkg.sv"
// BANK names the instance for the top level and testbenches, and both banks are built alike
lint_off -rule UNUSEDPARAM -file "*rtl/lookup/bank_scheduler.sv" -match "*'BANK'*"

`verilator_config
// shun_pkg declares every format of the design, and the lookup side uses part of it
lint_off -rule UNUSEDPARAM -file "*rtl/shun_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/shun_pkg.sv"
// BANK names the instance for the top level and testbenches, and both banks are built alike
lint_off -rule UNUSEDPARAM -file "*rtl/lookup/bank_scheduler.sv" -match "*'BANK'*"
// The stand-in takes the update engine's name and ports until that engine is in place
lint_off -rule DECLFILENAME -file "*rtl/lookup/update_engine_stub.sv"

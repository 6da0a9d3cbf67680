`verilator_config
// shun_pkg declares every format of the design, and the update engine uses part of it
lint_off -rule UNUSEDPARAM -file "*rtl/shun_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/shun_pkg.sv"
// update_pkg is compiled with each module alone, and the issuer uses none of the destinations
lint_off -rule UNUSEDPARAM -file "*rtl/lookup/update_pkg.sv"
// word_tag takes whole SRAM words and keeps only the tag bits of each
lint_off -rule UNUSEDSIGNAL -file "*rtl/lookup/update_pkg.sv" -match "*function variable*"
// The power-up clear flag has only its configuration value, so that no reset can set it back
lint_off -rule PROCASSINIT -file "*rtl/lookup/update_engine.sv" -match "*cleared_flag*"
// The one-hot state has a flop per state, and only the states that issue accesses read theirs
lint_off -rule UNUSEDSIGNAL -file "*rtl/lookup/update_engine.sv" -match "*'state_hot'*"

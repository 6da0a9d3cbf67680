`verilator_config
// The shared package declares every format of the design, and a single unit uses few of them
lint_off -rule UNUSEDPARAM -file "*rtl/shun_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/shun_pkg.sv"

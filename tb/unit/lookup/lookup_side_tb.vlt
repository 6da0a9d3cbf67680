`verilator_config

// Testbench waivers
// The testbench is behavioural: monitors keep their bookkeeping in blocking assignments on
// clock edges, drivers step with delays and zero delays from initial blocks, variables start
// from declared values, and most statistics and level outputs of the unit are left unread.
// The reference records are classes inside included files. File patterns avoid a slash
// before a star, which would open a comment.
lint_off -rule BLKSEQ -file "*lookup_side_*"
lint_off -rule PROCASSINIT -file "*lookup_side_*"
lint_off -rule INITIALDLY -file "*lookup_side_*"
lint_off -rule ZERODLY -file "*lookup_side_*"
lint_off -rule UNUSEDSIGNAL -file "*lookup_side_*"
lint_off -rule PINCONNECTEMPTY -file "*lookup_side_*"
lint_off -rule DECLFILENAME -file "*lookup_side_*"
lint_off -rule SYNCASYNCNET -file "*lookup_side_*"

// The PLL model keeps the whole parameter and port list of the device cell, and the clock
// generator leaves the PLL's unused outputs open
lint_off -rule UNUSEDPARAM -file "*tb/models/ecp5/EHXPLLL.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/models/ecp5/EHXPLLL.sv"
lint_off -rule ZERODLY -file "*tb/models/ecp5/EHXPLLL.sv"
lint_off -rule BLKSEQ -file "*tb/models/ecp5/EHXPLLL.sv"
lint_off -rule PROCASSINIT -file "*tb/models/ecp5/EHXPLLL.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/clock_gen.sv"

// Keep the request FIFOs' reset flags as signals of their own. The reference classes read them,
// and Verilator 5.046 folded them into an unrelated expression when the SRAM controller changed,
// so that requests were booked as lost in a reset that never happened.
public_flat_rd -module "lookup_side_tb" -var "request_rd_in_reset"

`verilator_config

// Testbench waivers
// The testbenches and the PHY model are behavioural. Monitors update their
// bookkeeping with blocking assignments on clock edges, drivers use delays and
// non-blocking assignments from initial blocks, variables start from declared
// values, and ring indices and times mix int, longint and time widths on purpose.
// File patterns avoid a slash before a star, which would open a comment.
lint_off -rule BLKSEQ -file "*tb/unit/port_rx/port_rx_tb.sv"
lint_off -rule INITIALDLY -file "*tb/unit/port_rx/port_rx_tb.sv"
lint_off -rule PROCASSINIT -file "*tb/unit/port_rx/port_rx_tb.sv"
lint_off -rule ZERODLY -file "*tb/unit/port_rx/port_rx_tb.sv"
lint_off -rule WIDTHEXPAND -file "*tb/unit/port_rx/port_rx_tb.sv"
lint_off -rule WIDTHTRUNC -file "*tb/unit/port_rx/port_rx_tb.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/unit/port_rx/port_rx_tb.sv"
lint_off -rule VARHIDDEN -file "*tb/unit/port_rx/port_rx_tb.sv"
lint_off -rule BLKSEQ -file "*tb/unit/port_tx/port_tx_tb.sv"
lint_off -rule INITIALDLY -file "*tb/unit/port_tx/port_tx_tb.sv"
lint_off -rule PROCASSINIT -file "*tb/unit/port_tx/port_tx_tb.sv"
lint_off -rule ZERODLY -file "*tb/unit/port_tx/port_tx_tb.sv"
lint_off -rule WIDTHEXPAND -file "*tb/unit/port_tx/port_tx_tb.sv"
lint_off -rule WIDTHTRUNC -file "*tb/unit/port_tx/port_tx_tb.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/unit/port_tx/port_tx_tb.sv"
lint_off -rule VARHIDDEN -file "*tb/unit/port_tx/port_tx_tb.sv"
lint_off -rule BLKSEQ -file "*tb/unit/sram_ctrl/sram_ctrl_tb.sv"
lint_off -rule INITIALDLY -file "*tb/unit/sram_ctrl/sram_ctrl_tb.sv"
lint_off -rule PROCASSINIT -file "*tb/unit/sram_ctrl/sram_ctrl_tb.sv"
lint_off -rule ZERODLY -file "*tb/unit/sram_ctrl/sram_ctrl_tb.sv"
lint_off -rule WIDTHEXPAND -file "*tb/unit/sram_ctrl/sram_ctrl_tb.sv"
lint_off -rule WIDTHTRUNC -file "*tb/unit/sram_ctrl/sram_ctrl_tb.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/unit/sram_ctrl/sram_ctrl_tb.sv"
lint_off -rule VARHIDDEN -file "*tb/unit/sram_ctrl/sram_ctrl_tb.sv"
lint_off -rule BLKSEQ -file "*tb/models/rgmii_phy.sv"
lint_off -rule PROCASSINIT -file "*tb/models/rgmii_phy.sv"
lint_off -rule ZERODLY -file "*tb/models/rgmii_phy.sv"
lint_off -rule WIDTHEXPAND -file "*tb/models/rgmii_phy.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/models/rgmii_phy.sv"

// The SRAM model samples the controller pins with event controls, seen as asynchronous use
lint_off -rule SYNCASYNCNET -file "*tb/unit/sram_ctrl/sram_ctrl_tb.sv"

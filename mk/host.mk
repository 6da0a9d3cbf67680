# Host port
HOST_SRC := rtl/host/host_pkg.sv rtl/host/host_fifo.sv rtl/host/qspi_slave.sv rtl/host/host_stats.sv \
	rtl/host/counter_memory.sv rtl/host/host_port.sv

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

# Place and route the host port alone
# The target is a third above core_clk, so the port keeps its margin on a full die.
HOST_FMAX_MHZ ?= 166
HOST_OOC_BUILD = $(BUILD)/host/ooc-s$(SEED)

.PHONY: pnr-host
pnr: pnr-host
pnr-host:
	@mkdir -p $(HOST_OOC_BUILD)
	timeout 900 yosys -q -l $(HOST_OOC_BUILD)/synth.log -p "read_slang -D SYNTHESIS rtl/shun_pkg.sv $(HOST_SRC) \
		--top host_port; synth_ecp5 -nowidelut -top host_port -json $(HOST_OOC_BUILD)/host_port.json"
	timeout 1800 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 125 --seed $(SEED) \
		--threads 1 --json $(HOST_OOC_BUILD)/host_port.json --report $(HOST_OOC_BUILD)/report.json \
		> $(HOST_OOC_BUILD)/nextpnr.log 2>&1 || { tail -20 $(HOST_OOC_BUILD)/nextpnr.log; exit 1; }
	@grep -E "TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:" $(HOST_OOC_BUILD)/nextpnr.log | tail -4
	@$(FLOW_REPORT) ooc --log $(HOST_OOC_BUILD)/nextpnr.log --min-mhz $(HOST_FMAX_MHZ)

# Run the statistics event block against counter steps, link losses and core resets, then the
# receive counters through port resets and the transmit MAC's frame and byte counts
PORT_EVENTS_SRC := rtl/shun_pkg.sv rtl/port/port_pkg.sv rtl/port/port_tx_pkg.sv rtl/host/host_pkg.sv \
	rtl/top/port_events.sv tb/unit/port_events/port_events_tb.sv
PORT_RX_STATS_SRC := rtl/shun_pkg.sv rtl/generated/shun_hash_pkg.sv rtl/port/port_pkg.sv rtl/port/port_tx_pkg.sv \
	rtl/host/host_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/io/ddr_in.sv rtl/port/rgmii_rx.sv \
	rtl/port/mac_rx.sv rtl/port/frame_fifo.sv rtl/port/framer.sv rtl/port/parser.sv rtl/port/key_hash.sv \
	rtl/port/port_rx.sv rtl/top/port_events.sv tb/models/rgmii_phy.sv tb/unit/statistics/port_rx_stats_tb.sv
MAC_TX_BYTES_SRC := rtl/shun_pkg.sv rtl/port/port_tx_pkg.sv rtl/port/mac_tx.sv tb/unit/statistics/mac_tx_bytes_tb.sv

CHECKS += port-events
.PHONY: check-port-events
check-port-events:
	@mkdir -p $(BUILD)/host
	iverilog -g2012 -o $(BUILD)/host/port_events_tb.vvp -s port_events_tb $(PORT_EVENTS_SRC)
	timeout 120 vvp -n $(BUILD)/host/port_events_tb.vvp | tee $(BUILD)/host/port_events_tb.log
	grep -q "^port_events_tb: PASS" $(BUILD)/host/port_events_tb.log
	$(call unit_icarus,$(BUILD)/host/port_rx_stats,port_rx_stats_tb,$(PORT_RX_STATS_SRC),)
	$(call unit_icarus,$(BUILD)/host/mac_tx_bytes,mac_tx_bytes_tb,$(MAC_TX_BYTES_SRC),)

# Run the lookup-side statistics crossing through lookup resets, device resets and a stopped clock
LOOKUP_STATS_SRC := rtl/shun_pkg.sv rtl/host/host_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
	rtl/common/async_fifo.sv rtl/top/lookup_stats.sv tb/unit/statistics/lookup_stats_tb.sv

CHECKS += lookup-stats
.PHONY: check-lookup-stats
check-lookup-stats:
	$(call unit_icarus,$(BUILD)/host/lookup_stats,lookup_stats_tb,$(LOOKUP_STATS_SRC),)

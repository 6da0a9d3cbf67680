# Port receive stream
PORT_RX_SRC := rtl/port/port_pkg.sv rtl/port/rgmii_rx.sv rtl/port/mac_rx.sv rtl/port/frame_fifo.sv \
	rtl/port/framer.sv rtl/port/parser.sv rtl/port/key_hash.sv rtl/port/port_rx.sv
PORT_RX_ALL := $(PKG_SRC) rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/io/ddr_in.sv $(PORT_RX_SRC)
PORT_RX_MODULES := rgmii_rx mac_rx frame_fifo framer parser key_hash port_rx
PORT_RX_BUILD := $(BUILD)/port_rx
PORT_RX_CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v

# Lint every module alone and elaborate it in Icarus
CHECKS += lint-port-rx
.PHONY: check-lint-port-rx
check-lint-port-rx:
	@mkdir -p $(PORT_RX_BUILD)
	@set -e; for top in $(PORT_RX_MODULES); do \
		echo "lint-port-rx: verilator $$top"; \
		verilator --lint-only -Wall --top-module $$top rtl/port/port_rx.vlt $(PORT_RX_ALL); \
		echo "lint-port-rx: iverilog $$top"; \
		iverilog -g2012 -s $$top -o $(PORT_RX_BUILD)/elab_$$top.vvp $(PORT_RX_ALL); \
	done
	@echo "lint-port-rx: all modules clean"

# Elaborate every module alone in read_slang, then synthesize port_rx; the
# frame FIFO must map to two DP16KD
CHECKS += synth-port-rx
.PHONY: check-synth-port-rx
check-synth-port-rx:
	@mkdir -p $(PORT_RX_BUILD)
	@set -e; for top in $(PORT_RX_MODULES); do \
		echo "synth-port-rx: read_slang $$top"; \
		yosys -q -l $(PORT_RX_BUILD)/elab_$$top.log \
			-p "read_slang -D SYNTHESIS $(PORT_RX_CELLS_BB) $(PORT_RX_ALL) --top $$top; hierarchy -top $$top" \
			|| { grep -A3 "error" $(PORT_RX_BUILD)/elab_$$top.log; exit 1; }; \
	done
	rm -f $(PORT_RX_BUILD)/stat.txt
	timeout 900 yosys -q -l $(PORT_RX_BUILD)/synth.log -p "read_slang -D SYNTHESIS $(PORT_RX_CELLS_BB) \
		$(PORT_RX_ALL) --top port_rx; synth_ecp5 -nowidelut -top port_rx -json $(PORT_RX_BUILD)/port_rx.json; \
		tee -q -o $(PORT_RX_BUILD)/stat.txt stat"
	@awk '$$2 == "cells" || $$2 ~ /^(LUT4|TRELLIS_FF|CCU2C|DP16KD|IDDRX1F)$$/ { print "synth-port-rx: " $$2 " " $$1 }' \
		$(PORT_RX_BUILD)/stat.txt
	@awk '$$2 == "DP16KD" { found = $$1 } END { if (found != 2) { print "synth-port-rx: expected 2 DP16KD, got " found + 0; exit 1 } }' \
		$(PORT_RX_BUILD)/stat.txt

# Send IPv4, IPv6, tagged and non-IP frames through port_rx
CHECKS += port-rx-smoke
.PHONY: check-port-rx-smoke
check-port-rx-smoke:
	@mkdir -p $(PORT_RX_BUILD)
	iverilog -g2012 -Itb/common -s port_rx_smoke_tb -o $(PORT_RX_BUILD)/smoke.vvp $(PORT_RX_ALL) \
		tb/port_rx_smoke/port_rx_smoke_tb.sv
	timeout 300 vvp -n $(PORT_RX_BUILD)/smoke.vvp | tee $(PORT_RX_BUILD)/smoke.log
	@! grep -q "FAIL" $(PORT_RX_BUILD)/smoke.log
	@grep -q "^PASS port_rx_smoke" $(PORT_RX_BUILD)/smoke.log

# Place and route port_rx out of context, outside CI
# ddr_in is synthesized from its flop model here, because an IDDRX1F cannot be
# packed without its pad.
PORT_RX_FMAX_MHZ ?= 166
.PHONY: pnr-port-rx
pnr-port-rx:
	@mkdir -p $(PORT_RX_BUILD)
	timeout 900 yosys -q -l $(PORT_RX_BUILD)/synth_ooc.log -p "read_slang --no-synthesis-define $(PORT_RX_ALL) \
		--top port_rx; synth_ecp5 -nowidelut -top port_rx -json $(PORT_RX_BUILD)/port_rx_ooc.json"
	timeout 1800 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 125 --seed $(SEED) \
		--json $(PORT_RX_BUILD)/port_rx_ooc.json --report $(PORT_RX_BUILD)/ooc_report.json \
		> $(PORT_RX_BUILD)/ooc.log 2>&1 || { tail -20 $(PORT_RX_BUILD)/ooc.log; exit 1; }
	@grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:" $(PORT_RX_BUILD)/ooc.log | tail -3
	@$(FLOW_REPORT) ooc --log $(PORT_RX_BUILD)/ooc.log --min-mhz $(PORT_RX_FMAX_MHZ)

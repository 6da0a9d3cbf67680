# Port transmit stream
PORT_TX_SRC := rtl/port/port_tx_pkg.sv rtl/port/hold_queue.sv rtl/port/mac_tx.sv rtl/port/rgmii_tx.sv rtl/port/report_merge.sv \
	rtl/port/port_tx.sv
PORT_TX_IO_SRC ?= rtl/io/ddr_out.sv
PORT_TX_ALL = $(PKG_SRC) rtl/common/sync_bits.sv $(PORT_TX_IO_SRC) $(PORT_TX_SRC)
PORT_TX_MODULES := hold_queue mac_tx rgmii_tx report_merge port_tx
PORT_TX_BUILD := $(BUILD)/port-tx
PORT_TX_CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v

# Lint every module alone, then elaborate it in Icarus and in read_slang
CHECKS += lint-port-tx
.PHONY: check-lint-port-tx
check-lint-port-tx:
	@mkdir -p $(PORT_TX_BUILD)
	@set -e; for top in $(PORT_TX_MODULES); do \
		rm -f $(PORT_TX_BUILD)/elab_$$top.vvp; \
		echo "lint-port-tx: verilator $$top"; \
		verilator --lint-only -Wall --top-module $$top rtl/port/port_tx.vlt $(PORT_TX_ALL); \
		echo "lint-port-tx: iverilog $$top"; \
		iverilog -g2012 -s $$top -o $(PORT_TX_BUILD)/elab_$$top.vvp $(PORT_TX_ALL) 2>&1 \
			| { grep -v "sorry: constant selects" || true; }; \
		test -s $(PORT_TX_BUILD)/elab_$$top.vvp; \
		echo "lint-port-tx: read_slang $$top"; \
		timeout 300 yosys -q -p "read_slang -D SYNTHESIS $(PORT_TX_CELLS_BB) $(PORT_TX_ALL) --top $$top; \
			hierarchy -check -top $$top"; \
	done
	@echo "lint-port-tx: all modules clean"

# Synthesize port_tx alone; the hold queue must map to block RAM
CHECKS += synth-port-tx
.PHONY: check-synth-port-tx
check-synth-port-tx:
	@mkdir -p $(PORT_TX_BUILD)
	rm -f $(PORT_TX_BUILD)/stat.txt $(PORT_TX_BUILD)/synth.log
	timeout 900 yosys -q -l $(PORT_TX_BUILD)/synth.log -p "read_slang -D SYNTHESIS $(PORT_TX_CELLS_BB) \
		$(PORT_TX_ALL) --top port_tx; synth_ecp5 -nowidelut -top port_tx -json $(PORT_TX_BUILD)/port_tx.json; \
		tee -q -o $(PORT_TX_BUILD)/stat.txt stat"
	@awk '$$2 == "cells" || $$2 ~ /^(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|ODDRX1F)$$/ \
		{ print "synth-port-tx: " $$2 " " $$1 }' $(PORT_TX_BUILD)/stat.txt
	@grep -q 'mapping memory port_tx.queue.memory via \$$__\(DP16KD\|PDPW16KD\)_' $(PORT_TX_BUILD)/synth.log \
		|| { echo "synth-port-tx: the hold queue memory did not map to block RAM"; exit 1; }
	@awk '$$2 == "DP16KD" { found = $$1 } END { if (found < 8) \
		{ print "synth-port-tx: expected at least 8 DP16KD, got " found + 0; exit 1 } }' $(PORT_TX_BUILD)/stat.txt
	@echo "synth-port-tx: hold queue in block RAM"

# Send local passes, remote decisions, bypass releases of frames with and without a key, and a bad
# trailer through port_tx
CHECKS += port-tx-smoke
.PHONY: check-port-tx-smoke
check-port-tx-smoke:
	@mkdir -p $(PORT_TX_BUILD)
	rm -f $(PORT_TX_BUILD)/smoke.vvp $(PORT_TX_BUILD)/smoke.log
	iverilog -g2012 -s port_tx_smoke_tb -o $(PORT_TX_BUILD)/smoke.vvp $(PORT_TX_ALL) \
		tb/port_tx_smoke/port_tx_smoke_tb.sv 2>&1 | { grep -v "sorry: constant selects" || true; }
	timeout 300 vvp -n $(PORT_TX_BUILD)/smoke.vvp | tee $(PORT_TX_BUILD)/smoke.log
	@! grep -q "FAIL" $(PORT_TX_BUILD)/smoke.log
	@grep -q "^PASS port_tx_smoke" $(PORT_TX_BUILD)/smoke.log

# Place and route port_tx out of context, outside CI, each seed in its own folder
# ddr_out is built from fabric flops here (FABRIC_DDR), because an ODDRX1F cannot
# be packed without its pad.
PORT_TX_FMAX_MHZ ?= 166
PORT_TX_OOC = $(PORT_TX_BUILD)/ooc-s$(SEED)
.PHONY: pnr-port-tx
pnr: pnr-port-tx
pnr-port-tx:
	@mkdir -p $(PORT_TX_OOC)
	timeout 900 yosys -q -l $(PORT_TX_OOC)/synth.log -p "read_slang --no-synthesis-define -D FABRIC_DDR $(PORT_TX_ALL) \
		--top port_tx; synth_ecp5 -nowidelut -top port_tx -json $(PORT_TX_OOC)/port_tx.json"
	timeout 1800 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 125 --seed $(SEED) \
		--json $(PORT_TX_OOC)/port_tx.json --report $(PORT_TX_OOC)/report.json --detailed-timing-report \
		> $(PORT_TX_OOC)/nextpnr.log 2>&1 || { tail -20 $(PORT_TX_OOC)/nextpnr.log; exit 1; }
	@grep -E "TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:" $(PORT_TX_OOC)/nextpnr.log | tail -4
	@$(FLOW_REPORT) ooc --log $(PORT_TX_OOC)/nextpnr.log --min-mhz $(PORT_TX_FMAX_MHZ)

# Run the transmit MAC against the MAC of be6509f on random traffic, one run per seed.
# Every output is compared in every cycle, and a run that does not reach each case fails.
MAC_TX_EQUIVALENCE_SRC := rtl/shun_pkg.sv rtl/port/port_tx_pkg.sv rtl/port/mac_tx.sv \
	tb/unit/port_tx/mac_tx_reference.sv tb/unit/port_tx/mac_tx_equivalence_tb.sv
MAC_TX_EQUIVALENCE_SEEDS ?= 1 2 3 4
MAC_TX_EQUIVALENCE_CYCLES ?= 200000

CHECKS += mac-tx-equivalence
.PHONY: check-mac-tx-equivalence
check-mac-tx-equivalence:
	@for file in $(MAC_TX_EQUIVALENCE_SRC); do test -f $$file || { echo "missing source $$file"; exit 1; }; done
	@mkdir -p $(PORT_TX_BUILD)
	rm -f $(PORT_TX_BUILD)/equivalence.vvp $(PORT_TX_BUILD)/equivalence-s*.log
	iverilog -g2012 -Wno-timescale -s mac_tx_equivalence_tb -o $(PORT_TX_BUILD)/equivalence.vvp \
		$(MAC_TX_EQUIVALENCE_SRC) 2>&1 | { grep -v "sorry: constant selects" || true; }
	@test -s $(PORT_TX_BUILD)/equivalence.vvp || { echo "mac_tx_equivalence_tb did not build"; exit 1; }
	@status=0; for seed in $(MAC_TX_EQUIVALENCE_SEEDS); do \
		log=$(PORT_TX_BUILD)/equivalence-s$$seed.log; \
		{ timeout 900 vvp -n $(PORT_TX_BUILD)/equivalence.vvp +seed=$$seed +cycles=$(MAC_TX_EQUIVALENCE_CYCLES); \
			echo "exit status $$?"; } 2>&1 | grep -v "finish called" | tee $$log; \
		grep -q "^exit status 0$$" $$log && grep -q "^PASS mac_tx_equivalence seed $$seed$$" $$log || status=1; \
	done; exit $$status

# Release frames by bypass while a frame one or two places behind holds a drop or a pass, and
# meet the end of bypass with a recorded drop and with lookup drops. The earlier name still runs
# the check.
CHECKS += port-tx-drop-in-bypass
.PHONY: check-port-tx-drop-in-bypass port-tx-drop-in-bypass
port-tx-drop-in-bypass: check-port-tx-drop-in-bypass
check-port-tx-drop-in-bypass:
	@mkdir -p $(PORT_TX_BUILD)
	rm -f $(PORT_TX_BUILD)/drop-in-bypass.vvp $(PORT_TX_BUILD)/drop-in-bypass.log
	iverilog -g2012 -s port_tx_smoke_tb -o $(PORT_TX_BUILD)/drop-in-bypass.vvp $(PORT_TX_ALL) \
		tb/port_tx_smoke/port_tx_smoke_tb.sv 2>&1 | { grep -v "sorry: constant selects" || true; }
	@test -s $(PORT_TX_BUILD)/drop-in-bypass.vvp || { echo "port_tx_smoke_tb did not build"; exit 1; }
	@{ timeout 300 vvp -n $(PORT_TX_BUILD)/drop-in-bypass.vvp +case=drop_in_bypass; echo "exit status $$?"; } 2>&1 \
		| tee $(PORT_TX_BUILD)/drop-in-bypass.log
	@grep -q "^exit status 0$$" $(PORT_TX_BUILD)/drop-in-bypass.log
	@! grep -q "FAIL" $(PORT_TX_BUILD)/drop-in-bypass.log
	@grep -q "^PASS port_tx_smoke case drop_in_bypass$$" $(PORT_TX_BUILD)/drop-in-bypass.log

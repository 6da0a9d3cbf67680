# Unit testbenches
UNIT_BUILD := $(BUILD)/unit
UNIT_TIME_LIMIT ?= 300
UNIT_IVERILOG := iverilog -g2012 -Wno-timescale

# Fail on any missing source, then build and run one testbench in Icarus.
# The run passes only with exit status 0 and a closing tally with no failure.
# $(1) build folder, $(2) top module, $(3) sources, $(4) extra iverilog options
define unit_icarus
	@for file in $(3); do test -f $$file || { echo "missing source $$file"; exit 1; }; done
	@mkdir -p $(1)
	rm -f $(1)/$(2).vvp $(1)/run.log
	$(UNIT_IVERILOG) $(4) -s $(2) -o $(1)/$(2).vvp $(3) 2>&1 | { grep -v "sorry: constant selects" || true; }
	@test -s $(1)/$(2).vvp || { echo "$(2) did not build"; exit 1; }
	@{ timeout $(UNIT_TIME_LIMIT) vvp -n $(1)/$(2).vvp; echo "exit status $$?"; } 2>&1 | tee $(1)/run.log
	@grep -q "^exit status 0$$" $(1)/run.log
	@grep -Eq "^[1-9][0-9]* passed, 0 failed$$" $(1)/run.log
endef

UNIT_PKG_SRC := rtl/shun_pkg.sv rtl/generated/shun_hash_pkg.sv

# Port receive stream
UNIT_PORT_RX_SRC := $(UNIT_PKG_SRC) rtl/port/port_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
	rtl/io/ddr_in.sv rtl/port/rgmii_rx.sv rtl/port/mac_rx.sv rtl/port/frame_fifo.sv rtl/port/framer.sv \
	rtl/port/parser.sv rtl/port/key_hash.sv rtl/port/port_rx.sv tb/models/rgmii_phy.sv \
	tb/unit/port_rx/port_rx_tb.sv

CHECKS += unit-port-rx
.PHONY: check-unit-port-rx
check-unit-port-rx:
	$(call unit_icarus,$(UNIT_BUILD)/port_rx,port_rx_tb,$(UNIT_PORT_RX_SRC),-Itb/common)

# Port transmit stream
UNIT_PORT_TX_SRC := $(UNIT_PKG_SRC) rtl/common/sync_bits.sv rtl/io/ddr_out.sv rtl/port/port_tx_pkg.sv \
	rtl/port/hold_queue.sv rtl/port/mac_tx.sv rtl/port/rgmii_tx.sv rtl/port/report_merge.sv rtl/port/port_tx.sv \
	tb/models/rgmii_phy.sv tb/unit/port_tx/port_tx_tb.sv

CHECKS += unit-port-tx
.PHONY: check-unit-port-tx
check-unit-port-tx:
	$(call unit_icarus,$(UNIT_BUILD)/port_tx,port_tx_tb,$(UNIT_PORT_TX_SRC),)

# SRAM controller at the forwarding phase of each bank, each at the slow and the fast end of the budget,
# then each bank one step outside its budget, which must fail. A run gives the bank, the forwarding phase
# and the flight time in ps, and 1 for the slow corner.
UNIT_SRAM_SRC := $(UNIT_PKG_SRC) rtl/io/ddr_in.sv rtl/io/ddr_out.sv rtl/sram/sram_capture.sv rtl/sram/sram_ctrl.sv \
	tb/models/zbt_sram.sv tb/unit/sram_ctrl/sram_ctrl_tb.sv
UNIT_SRAM_RUN_bank-a-slow := 0 3333 350 1
UNIT_SRAM_RUN_bank-a-fast := 0 3333 350 0
UNIT_SRAM_RUN_bank-b-slow := 1 3056 600 1
UNIT_SRAM_RUN_bank-b-fast := 1 3056 600 0
UNIT_SRAM_RUN_bank-b-late := 1 3611 600 1
UNIT_SRAM_RUN_bank-b-early := 1 2500 600 0
UNIT_SRAM_RUNS := $(addprefix unit-sram-ctrl-,bank-a-slow bank-a-fast bank-b-slow bank-b-fast)
UNIT_SRAM_BAD_RUNS := $(addprefix unit-sram-ctrl-,bank-b-late bank-b-early)

# A dry run (make -n) runs the sub-makes as dry runs too, so the bad runs pass
UNIT_DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

CHECKS += unit-sram-ctrl
.PHONY: check-unit-sram-ctrl $(UNIT_SRAM_RUNS) $(UNIT_SRAM_BAD_RUNS)
check-unit-sram-ctrl:
	@status=0; for run in $(UNIT_SRAM_RUNS); do $(MAKE) --no-print-directory $$run || status=1; done; \
	for run in $(UNIT_SRAM_BAD_RUNS); do \
		if $(MAKE) --no-print-directory $$run > $(UNIT_BUILD)/$$run.log 2>&1; then \
			[ -n "$(UNIT_DRY_RUN)" ] || { echo "$$run: passed outside the budget"; status=1; }; \
		else grep -m 3 -E "FAIL|setup or hold" $(UNIT_BUILD)/$$run.log; echo "$$run: failed as it must"; fi; \
	done; exit $$status

$(UNIT_SRAM_RUNS) $(UNIT_SRAM_BAD_RUNS): unit-sram-ctrl-%:
	$(call unit_icarus,$(UNIT_BUILD)/sram_ctrl/$*,sram_ctrl_tb,$(UNIT_SRAM_SRC),\
		$(addprefix -Psram_ctrl_tb.,$(join BANK= FORWARD_PHASE_PS= FLIGHT_PS= SLOW_CORNER=,$(UNIT_SRAM_RUN_$*))))

# Lint the testbenches and the PHY model with the units they drive, outside CI
UNIT_VERILATOR_FLAGS := --timing --timescale 1ps/1ps -Wno-TIMESCALEMOD -Itb/common
.PHONY: lint-unit
lint-unit:
	verilator --lint-only -Wall $(UNIT_VERILATOR_FLAGS) --top-module port_rx_tb tb/unit/unit.vlt rtl/port/port_rx.vlt \
		$(UNIT_PORT_RX_SRC)
	verilator --lint-only -Wall $(UNIT_VERILATOR_FLAGS) --top-module port_tx_tb tb/unit/unit.vlt rtl/port/port_tx.vlt \
		$(UNIT_PORT_TX_SRC)
	verilator --lint-only -Wall $(UNIT_VERILATOR_FLAGS) --top-module sram_ctrl_tb tb/unit/unit.vlt rtl/sram/sram.vlt \
		$(UNIT_SRAM_SRC)
	@echo "lint-unit: clean"

# Run the port testbenches in Verilator, outside CI because each build takes minutes
.PHONY: unit-verilator
unit-verilator:
	@set -e; for name in port_rx port_tx; do \
		case $$name in port_rx) sources="$(UNIT_PORT_RX_SRC)";; port_tx) sources="$(UNIT_PORT_TX_SRC)";; esac; \
		rm -rf $(UNIT_BUILD)/verilator/$$name; \
		mkdir -p $(UNIT_BUILD)/verilator; \
		echo "unit-verilator: building $$name"; \
		timeout 1800 verilator --binary -j 2 $(UNIT_VERILATOR_FLAGS) -Wno-fatal -Wno-lint -Wno-style \
			--top-module $${name}_tb --Mdir $(UNIT_BUILD)/verilator/$$name -o $${name}_tb $$sources \
			> $(UNIT_BUILD)/verilator/$$name.log 2>&1 || { tail -20 $(UNIT_BUILD)/verilator/$$name.log; exit 1; }; \
	done
	@status=0; for name in port_rx port_tx; do \
		echo "unit-verilator: running $$name"; \
		log=$(UNIT_BUILD)/verilator/$$name-run.log; \
		timeout $(UNIT_TIME_LIMIT) $(UNIT_BUILD)/verilator/$$name/$${name}_tb > $$log 2>&1 || status=1; \
		grep -E "FAIL|note|passed," $$log; \
		grep -Eq "^[1-9][0-9]* passed, 0 failed$$" $$log || status=1; \
	done; exit $$status

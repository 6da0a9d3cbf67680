# SRAM controllers and model
SRAM_SRC := rtl/sram/sram_capture.sv rtl/sram/sram_ctrl.sv
SRAM_ALL = $(PKG_SRC) $(COMMON_SRC) $(IO_SRC) $(SRAM_SRC)
SRAM_MODEL := tb/models/zbt_sram.sv
SRAM_BUILD := $(BUILD)/sram
SRAM_CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v

# Lint the controller at both capture halves and the model, in Verilator, Icarus and read_slang
CHECKS += lint-sram
.PHONY: check-lint-sram
check-lint-sram:
	@mkdir -p $(SRAM_BUILD)
	@set -e; for half in 0 1; do \
		echo "lint-sram: verilator sram_ctrl, CAPTURE_FIRST_HALF=$$half"; \
		verilator --lint-only -Wall --top-module sram_ctrl -GCAPTURE_FIRST_HALF=$$half rtl/sram/sram.vlt \
			$(SRAM_ALL); \
	done
	@echo "lint-sram: verilator zbt_sram"
	verilator --lint-only -Wall --timing --top-module zbt_sram $(SRAM_MODEL)
	@echo "lint-sram: iverilog"
	rm -f $(SRAM_BUILD)/elab.vvp
	iverilog -g2012 -s sram_ctrl -s zbt_sram -o $(SRAM_BUILD)/elab.vvp $(SRAM_MODEL) $(SRAM_ALL)
	@echo "lint-sram: read_slang"
	timeout 300 yosys -q -p "read_slang $(SRAM_CELLS_BB) $(SRAM_ALL) --top sram_ctrl; hierarchy -check -top sram_ctrl"
	@echo "lint-sram: clean"

# Synthesize one controller, and require that no flop feeding an output register has an asynchronous reset
CHECKS += synth-sram
.PHONY: check-synth-sram
check-synth-sram:
	@mkdir -p $(SRAM_BUILD)
	rm -f $(SRAM_BUILD)/stat.txt $(SRAM_BUILD)/synth.log
	timeout 600 yosys -q -l $(SRAM_BUILD)/synth.log -p "read_slang -D SYNTHESIS $(SRAM_CELLS_BB) $(SRAM_ALL) \
		--top sram_ctrl; synth_ecp5 -nowidelut -top sram_ctrl -json $(SRAM_BUILD)/sram_ctrl.json; \
		tee -q -o $(SRAM_BUILD)/stat.txt stat; \
		select -assert-min 1 t:TRELLIS_FF r:SRMODE=ASYNC %i; \
		select -set pin_regs t:ODDRX1F o:dq_oe %ci1 t:TRELLIS_FF %i %u; \
		select -set pin_cone @pin_regs %ci1:+ODDRX1F[D0,D1]:+TRELLIS_FF[DI] \
			%ci*:-TRELLIS_FF[DI,CE,LSR,CLK,M]:-ODDRX1F[SCLK,RST] @pin_regs %u; \
		tee -q -o $(SRAM_BUILD)/pin_flops.txt select -list @pin_cone t:TRELLIS_FF %i; \
		select -assert-count 69 @pin_regs; \
		select -assert-min 100 @pin_cone t:TRELLIS_FF %i; \
		select -assert-none @pin_cone t:TRELLIS_FF %i r:SRMODE=ASYNC %i"
	@awk '$$2 == "cells" || $$2 ~ /^(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|ODDRX1F|IDDRX1F)$$/ \
		{ print "synth-sram: " $$2 " " $$1 }' $(SRAM_BUILD)/stat.txt
	@awk '$$2 == "ODDRX1F" { odd = $$1 } $$2 == "IDDRX1F" { idd = $$1 } \
		END { if (odd != 68 || idd != 0) { print "synth-sram: expected 68 ODDRX1F and no IDDRX1F, got " odd + 0 \
		      " and " idd + 0; exit 1 } }' $(SRAM_BUILD)/stat.txt
	@echo "synth-sram: every pin registered, no asynchronous reset in front of the output registers"

# Run the controller into the SRAM model at both capture halves in Icarus, then a wrong capture edge and a
# missing turnaround gap, each of which must fail, then the first run again in Verilator
SRAM_SMOKE_RUNS := bank-a:1:3:0:1 bank-b:1:3:556:1 second-half:0:2:5000:1
SRAM_SMOKE_BAD_RUNS := wrong-edge:1:2:0:1 no-gap:1:3:0:0

CHECKS += sram-smoke
.PHONY: check-sram-smoke
check-sram-smoke:
	@mkdir -p $(SRAM_BUILD)/smoke
	@set -e; for run in $(SRAM_SMOKE_RUNS) $(SRAM_SMOKE_BAD_RUNS); do \
		name=$${run%%:*}; set -- $$(echo $$run | tr ':' ' '); \
		rm -f $(SRAM_BUILD)/smoke/$$name.vvp; \
		iverilog -g2012 -s sram_smoke_tb -o $(SRAM_BUILD)/smoke/$$name.vvp -Psram_smoke_tb.CAPTURE_FIRST_HALF=$$2 \
			-Psram_smoke_tb.CAPTURE_EDGE=$$3 -Psram_smoke_tb.CAPTURE_PHASE_PS=$$4 \
			-Psram_smoke_tb.WRITE_READ_GAP=$$5 -Psram_smoke_tb.READ_WRITE_GAP=$$5 \
			$(SRAM_MODEL) $(SRAM_ALL) tb/sram_smoke/sram_smoke_tb.sv; \
	done
	@set -e; for run in $(SRAM_SMOKE_RUNS); do \
		name=$${run%%:*}; echo "sram-smoke: $$name"; \
		timeout 300 vvp -n $(SRAM_BUILD)/smoke/$$name.vvp > $(SRAM_BUILD)/smoke/$$name.log 2>&1 || true; \
		grep -E "^(sram-smoke|reset at cycle 0|read latency|model|reads returned|\[cycle)" \
			$(SRAM_BUILD)/smoke/$$name.log | head -20; \
		grep -q "^sram-smoke: PASS" $(SRAM_BUILD)/smoke/$$name.log; \
	done
	@set -e; for run in $(SRAM_SMOKE_BAD_RUNS); do \
		name=$${run%%:*}; echo "sram-smoke: $$name must fail"; \
		timeout 300 vvp -n $(SRAM_BUILD)/smoke/$$name.vvp > $(SRAM_BUILD)/smoke/$$name.log 2>&1 || true; \
		grep -m 1 -E "\[cycle" $(SRAM_BUILD)/smoke/$$name.log || true; \
		grep -q "^sram-smoke: FAIL" $(SRAM_BUILD)/smoke/$$name.log \
			|| { echo "sram-smoke: $$name was not caught"; exit 1; }; \
	done
	@echo "sram-smoke: bank-a in Verilator"
	rm -rf $(SRAM_BUILD)/smoke/verilator
	timeout 900 verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-TIMESCALEMOD --top-module sram_smoke_tb --Mdir $(SRAM_BUILD)/smoke/verilator $(SRAM_MODEL) \
		$(SRAM_ALL) tb/sram_smoke/sram_smoke_tb.sv > $(SRAM_BUILD)/smoke/verilator.log 2>&1 \
		|| { tail -20 $(SRAM_BUILD)/smoke/verilator.log; exit 1; }
	timeout 300 $(SRAM_BUILD)/smoke/verilator/Vsram_smoke_tb > $(SRAM_BUILD)/smoke/bank-a-verilator.log 2>&1 || true
	@grep -E "^(sram-smoke|read latency|model|reads returned|\[cycle)" $(SRAM_BUILD)/smoke/bank-a-verilator.log | head -20
	@grep -q "^sram-smoke: PASS" $(SRAM_BUILD)/smoke/bank-a-verilator.log
	@echo "sram-smoke: every run as expected"

# Place and route one controller out of context at both capture halves, outside CI
# ddr_in and ddr_out are synthesized from their flop models here, because their
# cells cannot be packed without pads. Both clocks must reach SRAM_FMAX_MHZ.
SRAM_FMAX_MHZ ?= 200
.PHONY: pnr-sram
pnr: pnr-sram
pnr-sram:
	@mkdir -p $(SRAM_BUILD)
	@set -e; for half in 1 0; do \
		echo "pnr-sram: CAPTURE_FIRST_HALF=$$half"; \
		timeout 600 yosys -q -l $(SRAM_BUILD)/synth_ooc_$$half.log -p "read_slang --no-synthesis-define \
			-G CAPTURE_FIRST_HALF=$$half $(SRAM_ALL) --top sram_ctrl; synth_ecp5 -nowidelut -top sram_ctrl \
			-json $(SRAM_BUILD)/sram_ctrl_ooc_$$half.json"; \
		timeout 1800 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq $(SRAM_FMAX_MHZ) \
			--seed $(SEED) --json $(SRAM_BUILD)/sram_ctrl_ooc_$$half.json \
			--report $(SRAM_BUILD)/ooc_report_$$half.json > $(SRAM_BUILD)/ooc_$$half.log 2>&1 \
			|| { tail -20 $(SRAM_BUILD)/ooc_$$half.log; exit 1; }; \
		grep -E "TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:" $(SRAM_BUILD)/ooc_$$half.log | tail -3; \
		grep -E "Max frequency for clock|Max delay" $(SRAM_BUILD)/ooc_$$half.log | tail -5; \
		grep "Max frequency for clock" $(SRAM_BUILD)/ooc_$$half.log | tail -2 | awk -v limit=$(SRAM_FMAX_MHZ) \
			'{ for (i = 1; i <= NF; i++) if ($$i == "MHz") { mhz = $$(i - 1); break } \
			   if (mhz + 0 < limit) { print "pnr-sram: " mhz " MHz is below " limit " MHz"; bad = 1 } \
			   count++ } \
			 END { if (count != 2) { print "pnr-sram: expected two clocks in the report"; exit 1 } exit bad }'; \
	done
	@echo "pnr-sram: both clocks at or above $(SRAM_FMAX_MHZ) MHz at both capture halves"

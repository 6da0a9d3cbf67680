# Pin and bank plan
PINS_LPF := constraints/shun.lpf
PINS_PORTS := constraints/ports.txt
TRELLIS_DB ?= $(abspath $(dir $(shell command -v ecppack))../share/trellis/database)
PINS_IODB := $(TRELLIS_DB)/ECP5/LFE5U-85F/iodb.json
ECP5_CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v

# Check the LPF against the package, the port list and the interface document, then place and
# route a stub with it
# The only nextpnr warning allowed is that Trellis programs DRIVE on 3.3 V banks alone.
CHECKS += pins
.PHONY: check-pins
check-pins:
	@mkdir -p $(BUILD)/pins
	$(PYTHON) scripts/check_pins.py --lpf $(PINS_LPF) --ports $(PINS_PORTS) --iodb $(PINS_IODB) \
		--doc doc/interface.rst --stub $(BUILD)/pins/stub_top.sv
	yosys -q -l $(BUILD)/pins/yosys.log -p "read_slang $(ECP5_CELLS_BB) $(BUILD)/pins/stub_top.sv --top shun_top; \
		synth_ecp5 -nowidelut -top shun_top -json $(BUILD)/pins/stub.json"
	timeout 600 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(BUILD)/pins/stub.json \
		--lpf $(PINS_LPF) --report $(BUILD)/pins/stub_report.json > $(BUILD)/pins/nextpnr.log 2>&1 \
		|| { tail -20 $(BUILD)/pins/nextpnr.log; exit 1; }
	grep -q "placed PLL 'pll' at bel '.*EHXPLL_UR'" $(BUILD)/pins/nextpnr.log
	! grep -i "warning" $(BUILD)/pins/nextpnr.log | grep -v "DRIVE can only be set on 3V3 IO pins"
	@echo "check-pins: LPF placed and routed with the stub top"

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/mac/sim
RTL   := $(ROOT)/rtl/tech/behav/tw_ram_2c.sv $(ROOT)/rtl/tech/behav/tw_sync.sv $(wildcard $(ROOT)/rtl/mac/*.sv)

.PHONY: test ram ooc clean

test: $(BUILD)/Vtb_mac $(BUILD)/tb_mac_reset.vvp ram
	$(BUILD)/Vtb_mac +ppm=100
	$(BUILD)/Vtb_mac +ppm=-100
	vvp -n $(BUILD)/tb_mac_reset.vvp

$(BUILD)/tb_mac_reset.vvp: $(RTL) tb_mac_reset.sv
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ -s tb_mac_reset $(RTL) tb_mac_reset.sv

$(BUILD)/Vtb_mac: $(RTL) tb_mac.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -O2 --timescale 1ps/1fs --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style --top-module tb_mac \
	  --Mdir $(BUILD) -o Vtb_mac $(RTL) tb_mac.sv

# memory wrapper with its output register, behavioral and ECP5 with the cell model
ram: $(BUILD)/ram_behav.vvp $(BUILD)/ram_ecp5.vvp
	vvp -n $(BUILD)/ram_behav.vvp
	vvp -n $(BUILD)/ram_ecp5.vvp

$(BUILD)/ram_behav.vvp: $(ROOT)/rtl/tech/behav/tw_ram_2c.sv tb_ram_outreg.sv
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ -s tb_ram_outreg $^

$(BUILD)/ram_ecp5.vvp: $(ROOT)/rtl/tech/ecp5/tw_ram_2c.sv dp16kd_model.sv tb_ram_outreg.sv
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ -s tb_ram_outreg $^

OOC      ?= $(ROOT)/build/mac/ooc
SEED     ?= 1
ECP5_RTL := $(ROOT)/rtl/tech/ecp5/tw_ram_2c.sv $(ROOT)/rtl/tech/ecp5/tw_sync.sv $(wildcard $(ROOT)/rtl/mac/*.sv)

# the cell model is read as a blackbox for synthesis
ooc: $(OOC)/mac_ooc.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed $(SEED) --threads 1 \
	  --json $< --pre-pack mac_ooc_clocks.py --report $(OOC)/report_$(SEED).json --log $(OOC)/pnr_$(SEED).log

$(OOC)/mac_ooc.json: $(ECP5_RTL) dp16kd_model.sv bram_pins.py
	mkdir -p $(OOC)
	python3 bram_pins.py
	yosys -q -l $(OOC)/synth.log -p "read_slang dp16kd_model.sv $(ECP5_RTL) --top rgmii_mac_port; \
	  synth_ecp5 -top rgmii_mac_port -json $@; tee -o $(OOC)/stat.txt stat"

clean:
	rm -rf $(BUILD)

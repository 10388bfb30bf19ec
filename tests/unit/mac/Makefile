ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/mac/sim
RTL   := $(ROOT)/rtl/tech/behav/tw_ram_2c.sv $(ROOT)/rtl/tech/behav/tw_sync.sv $(wildcard $(ROOT)/rtl/mac/*.sv)

.PHONY: test ooc clean

test: $(BUILD)/Vtb_mac $(BUILD)/tb_mac_reset.vvp
	$(BUILD)/Vtb_mac +ppm=100
	$(BUILD)/Vtb_mac +ppm=-100
	vvp -n $(BUILD)/tb_mac_reset.vvp

$(BUILD)/tb_mac_reset.vvp: $(RTL) tb_mac_reset.sv
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ -s tb_mac_reset $(RTL) tb_mac_reset.sv

$(BUILD)/Vtb_mac: $(RTL) tb_mac.sv
	verilator --binary --timing -O2 --timescale 1ps/1fs --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style --top-module tb_mac \
	  --Mdir $(BUILD) -o Vtb_mac $(RTL) tb_mac.sv

OOC      := $(ROOT)/build/mac/ooc
ECP5_RTL := $(ROOT)/rtl/tech/ecp5/tw_ram_2c.sv $(ROOT)/rtl/tech/ecp5/tw_sync.sv $(wildcard $(ROOT)/rtl/mac/*.sv)

ooc:
	mkdir -p $(OOC)
	yosys -q -l $(OOC)/synth.log -p "read_slang $(ECP5_RTL) --top rgmii_mac_port; \
	  synth_ecp5 -top rgmii_mac_port -json $(OOC)/mac_ooc.json; tee -o $(OOC)/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
	  --json $(OOC)/mac_ooc.json --pre-pack mac_ooc_clocks.py \
	  --report $(OOC)/report.json --log $(OOC)/pnr.log

clean:
	rm -rf $(BUILD)

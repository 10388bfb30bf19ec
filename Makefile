BUILD  := build
PYTHON ?= python3
STAGE  := $(PYTHON) tools/stage.py

include syn/files.mk
include tb/top/top.mk

DEVICE := --85k --package CABGA554 --speed 7
LPF    := constraints/napier.lpf
SEEDS  := 1 2 3 4

.PHONY: test lint synth pack pnr model release clean-stamps

test:
	$(PYTHON) tests/run.py

lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps \
	  --top-module napier_top syn/lint.vlt $(RTL_SIM)

# synthesis and packing of the whole image
synth: $(BUILD)/synth/napier.json

$(BUILD)/synth/napier.json: $(RTL_SYN) syn/files.mk
	mkdir -p $(BUILD)/synth
	$(STAGE) synth --in syn/ecp5_cells.sv $(RTL_SYN) --out $@ -- \
	  yosys -q -l $(BUILD)/synth/yosys.log -p "\
	    read_slang -D SYNTHESIS syn/ecp5_cells.sv $(RTL_SYN) --top napier_top; \
	    synth_ecp5 -top napier_top -json $@; \
	    tee -q -o $(BUILD)/synth/stat.txt stat"

pack: $(BUILD)/synth/napier.json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only \
	  --log $(BUILD)/synth/pack.log

# full place and route, one core a seed, seeds side by side
pnr: $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s)/report.json)
	$(PYTHON) tools/pnr_summary.py $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s))
	$(PYTHON) tools/crossings.py $(BUILD)/pnr/seed1/nextpnr.log

$(BUILD)/pnr/seed%/report.json: $(BUILD)/synth/napier.json $(LPF)
	mkdir -p $(dir $@)
	$(STAGE) pnr-seed$* --in $< $(LPF) --out $@ -- \
	  nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --placer static --seed $* \
	    --textcfg $(dir $@)napier.config --write $(dir $@)routed.json --report $@ \
	    --detailed-timing-report --log $(dir $@)nextpnr.log

model:
	$(MAKE) -C formal model

clean-stamps:
	rm -rf $(BUILD)/stamps

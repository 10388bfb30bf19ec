BUILD  := build
PYTHON ?= python3
STAGE  := $(PYTHON) tools/stage.py

include syn/files.mk
include tb/top/top.mk
include syn/netlist/netlist.mk
include tb/fourstate/fourstate.mk
include tb/equiv/equiv.mk

DEVICE := --85k --package CABGA554 --speed 7
LPF    := constraints/napier.lpf
PLACEMENT := constraints/placement.py
SEEDS  := 1 2 3 4

.PHONY: test lint synth pack pnr $(PNR_SEEDS) model release clean-stamps

test:
	$(PYTHON) tests/run.py

lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps \
	  --top-module napier_top syn/lint.vlt $(RTL_SIM)

# synthesis and packing of the whole image; each stage is redone when the
# content of its inputs changes, whatever their dates
# read_slang keeps every instance as a module named after its path, and synth_ecp5 flattens all
# but the core, so that the core's netlist checks simulate the module that is placed. nextpnr
# flattens it on import. The lock holds back a second make of the same tree, since CI workers
# start one together. A warning in the yosys log, such as an ABC run that aborted and left
# the mapping of an earlier step, fails the target, as does a synchronizer whose first stage
# is fed through logic.
synth:
	mkdir -p $(BUILD)/synth
	flock $(BUILD)/synth.lock $(STAGE) synth --in syn/ecp5_cells.sv $(RTL_SYN) --out $(BUILD)/synth/napier.json -- \
	  yosys -q -l $(BUILD)/synth/yosys.log -p "\
	    read_slang -D SYNTHESIS --keep-hierarchy syn/ecp5_cells.sv $(RTL_SYN) --top napier_top; \
	    setattr -mod -set keep_hierarchy 1 napier_core\$$*; \
	    synth_ecp5 -top napier_top -json $(BUILD)/synth/napier.json; \
	    select -assert-mod-count 1 napier_core\$$*; \
	    tee -q -o $(BUILD)/synth/stat.txt stat"
	test -s $(BUILD)/synth/yosys.log || { echo "synth: no yosys log"; false; }
	! grep -n -A1 '^Warning' $(BUILD)/synth/yosys.log || { echo "synth: yosys warned"; false; }
	flock $(BUILD)/synth.lock $(PYTHON) tools/sync_inputs.py $(BUILD)/synth/napier.json \
	  > $(BUILD)/synth/sync_inputs.txt || { grep -v '^ok' $(BUILD)/synth/sync_inputs.txt; false; }

pack: synth
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/napier.json --lpf $(LPF) --pack-only \
	  --log $(BUILD)/synth/pack.log

# per-unit utilization: a second synthesis that keeps every unit and memory wrapper of
# tools/utilization.py as a module, so it reports the units, not the image that is placed
.PHONY: utilization

utilization: synth
	mkdir -p $(BUILD)/utilization
	$(PYTHON) tools/utilization.py --keep > $(BUILD)/utilization/keep.ys
	$(STAGE) utilization --in syn/ecp5_cells.sv $(RTL_SYN) $(BUILD)/utilization/keep.ys \
	  --out $(BUILD)/utilization/stat.txt -- \
	  yosys -q -l $(BUILD)/utilization/yosys.log -p "\
	    read_slang -D SYNTHESIS --keep-hierarchy syn/ecp5_cells.sv $(RTL_SYN) --top napier_top; \
	    script $(BUILD)/utilization/keep.ys; \
	    synth_ecp5 -top napier_top; \
	    tee -q -o $(BUILD)/utilization/stat.txt stat"
	$(PYTHON) tools/utilization.py $(BUILD)/utilization/stat.txt --image $(BUILD)/synth/stat.txt \
	  --netlist $(BUILD)/synth/napier.json \
	  --commit $$(git rev-parse --short HEAD) --rst doc/utilization_table.rst --memories doc/spec/memories.rst

# full place and route, one core a seed, seeds side by side (make -j4 pnr);
# seed 1 is the committed seed. A seed that misses a clock makes nextpnr fail,
# so the seeds run on with -k and the summary judges them: the committed seed
# and at least one other must meet every clock.
PNR_SEEDS := $(foreach s,$(SEEDS),pnr-seed$(s))

pnr:
	-$(MAKE) -k $(PNR_SEEDS)
	$(PYTHON) tools/pnr_summary.py $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s))
	$(PYTHON) tools/crossings.py $(BUILD)/pnr/seed1/nextpnr.log
	$(PYTHON) tools/io_timing.py $(BUILD)/pnr/seed1/routed.json $(BUILD)/pnr/seed1/report.json
	$(PYTHON) tools/placement_png.py $(BUILD)/pnr/seed1/routed.json $(BUILD)/pnr/seed1/placement.png

$(PNR_SEEDS): pnr-seed%: synth
	mkdir -p $(BUILD)/pnr/seed$*
	$(STAGE) pnr-seed$* --in $(BUILD)/synth/napier.json $(LPF) $(PLACEMENT) \
	  --out $(BUILD)/pnr/seed$*/report.json -- \
	  nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/napier.json --lpf $(LPF) --placer static \
	    --pre-place $(PLACEMENT) \
	    --seed $* --textcfg $(BUILD)/pnr/seed$*/napier.config \
	    --write $(BUILD)/pnr/seed$*/routed.json --report $(BUILD)/pnr/seed$*/report.json \
	    --detailed-timing-report --log $(BUILD)/pnr/seed$*/nextpnr.log

# bitstream of the committed seed, for a master SPI boot from flash. It packs the routed
# result as it stands and never starts place and route. The seed's stamp is an input, so a
# configuration left behind by an earlier run is not packed after the latest run failed.
# The USERCODE is the id register's value, read from the host port's IMAGE_ID constant.
.PHONY: bitstream
ECPPACK_OPTIONS := --compress --freq 38.8
IMAGE_ID := $(shell sed -n "s/.*IMAGE_ID *= *32'h\([0-9A-Fa-f_]*\);.*/\1/p" rtl/core/host/host_port.sv | tr -d _)

bitstream:
	test -n "$(IMAGE_ID)" || { echo "bitstream: no IMAGE_ID constant in rtl/core/host/host_port.sv"; exit 1; }
	mkdir -p $(BUILD)/bitstream
	$(STAGE) bitstream --in $(BUILD)/pnr/seed1/napier.config $(BUILD)/stamps/pnr-seed1 \
	  --out $(BUILD)/bitstream/napier.bit -- \
	  ecppack $(ECPPACK_OPTIONS) --usercode $$((0x$(IMAGE_ID))) \
	    --input $(BUILD)/pnr/seed1/napier.config --bit $(BUILD)/bitstream/napier.bit
	ecpunpack -v $(BUILD)/bitstream/napier.bit /dev/null > $(BUILD)/bitstream/unpack.log 2>&1
	usercode=$$(sed -n 's/.*set USERCODE to \(0x[0-9a-fA-F]*\).*/\1/p' $(BUILD)/bitstream/unpack.log); \
	  test -n "$$usercode" && test $$((usercode)) -eq $$((0x$(IMAGE_ID))) || \
	  { echo "bitstream: USERCODE $${usercode:-missing}, id register 0x$(IMAGE_ID)"; exit 1; }

model:
	$(MAKE) -C formal model

# every full-size target from a clean checkout and an empty build folder, summary in
# build/release; RELEASE_JOBS counts the cores of the targets, and the testbench builds
# take up to three more, one build at a time
RELEASE_JOBS ?= 12

release:
	$(PYTHON) tools/release.py --jobs $(RELEASE_JOBS)

clean-stamps:
	rm -rf $(BUILD)/stamps

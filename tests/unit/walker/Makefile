root  := $(abspath ../../..)
build := $(root)/build/walker
rtl   := $(root)/rtl/core/np_pkg.sv $(root)/rtl/core/ecc_secded.sv $(root)/rtl/tech/behav/tw_ram_dp.sv $(root)/rtl/core/tree_walker.sv
seed  ?= 1

# yosys's ECP5 cell models and the block RAM models, for the mapped node memory
cells := $(shell yosys-config --datdir)/ecp5/common_sim.vh $(root)/sim/ecp5_ram_models.sv

# the large testbenches build in one C++ file without optimization, which is faster
# overall and avoids a Verilator fault that splits a fork from its join
verilate := verilator --binary -j 3 --timing --output-split-cfuncs 0 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-DECLFILENAME -Wno-INITIALDLY -Wno-TIMESCALEMOD

.PHONY: all lint ram ecc walker planted compiled compiled-planted clean
all: lint ram ecc walker

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM $(rtl) --top-module tree_walker

# both node memory wrappers, the ECP5 one as synth_ecp5 maps it
ram: $(build)/ram/tw_ram_sdp_tb $(build)/ram/tw_ram_dp_tb $(build)/ram/mapped/tw_ram_dp_tb
	$(build)/ram/tw_ram_sdp_tb
	$(build)/ram/tw_ram_dp_tb
	$(build)/ram/mapped/tw_ram_dp_tb

ecc: $(build)/ecc/ecc_tb
	$(build)/ecc/ecc_tb

walker: $(build)/tb/tree_walker_tb
	$(build)/tb/tree_walker_tb +verilator+seed+$(seed)

# a planted wrong expectation or collision must make each testbench fail
planted: $(build)/ram/tw_ram_sdp_tb $(build)/ram/tw_ram_dp_tb $(build)/ecc/ecc_tb $(build)/tb/tree_walker_tb
	! $(build)/ram/tw_ram_sdp_tb +collide
	! $(build)/ram/tw_ram_dp_tb +collide
	! $(build)/ecc/ecc_tb +plant_fault
	! $(build)/tb/tree_walker_tb +verilator+seed+$(seed) +plant_fault

# the compiled sets of tests/cases/walker, one per class, every key on both walkers
classes := ipv6-dst acl-ipv4 acl-ipv6 random
cases   := $(root)/tests/cases/walker

compiled: $(build)/compiled/compiled_tb
	for class in $(classes); do \
	  $(build)/compiled/compiled_tb +rows=$(cases)/$$class/rows.hex +keys=$(cases)/$$class/keys.hex || exit 1; \
	done

compiled-planted: $(build)/compiled/compiled_tb
	! $(build)/compiled/compiled_tb +rows=$(cases)/random/rows.hex +keys=$(cases)/random/keys.hex +plant_fault

$(build)/compiled/compiled_tb: $(rtl) compiled_tb.sv walker_pair.svh
	mkdir -p $(dir $@)
	$(verilate) -I$(CURDIR) --Mdir $(build)/compiled -o compiled_tb $(filter-out %.svh,$^) --top-module compiled_tb

$(build)/ram/tw_ram_sdp_tb: $(root)/rtl/tech/behav/tw_ram_sdp.sv tw_ram_sdp_tb.sv
	mkdir -p $(dir $@)
	verilator --binary -j 3 --timing -Wno-INITIALDLY -Wno-TIMESCALEMOD --Mdir $(build)/ram/sdp -o ../tw_ram_sdp_tb $^ --top-module tw_ram_sdp_tb

$(build)/ram/tw_ram_dp_tb: $(root)/rtl/tech/behav/tw_ram_dp.sv tw_ram_dp_tb.sv
	mkdir -p $(dir $@)
	verilator --binary -j 3 --timing -Wno-INITIALDLY -Wno-TIMESCALEMOD --Mdir $(build)/ram/dp -o ../tw_ram_dp_tb $^ --top-module tw_ram_dp_tb

$(build)/ram/mapped/tw_ram_dp.v: $(root)/rtl/tech/ecp5/tw_ram_dp.sv
	mkdir -p $(dir $@)
	yosys -q -l $(build)/ram/mapped/synth.log -p "read_slang -D SYNTHESIS $< --top tw_ram_dp; \
	  synth_ecp5 -nowidelut -top tw_ram_dp; \
	  select -assert-count 16 t:DP16KD r:DATA_WIDTH_A=9 r:DATA_WIDTH_B=9 %i %i; \
	  write_verilog -noattr $@"

$(build)/ram/mapped/tw_ram_dp_tb: $(build)/ram/mapped/tw_ram_dp.v tw_ram_dp_tb.sv
	verilator --binary -j 3 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -Wno-TIMESCALEMOD -DNO_INCLUDES --Mdir $(build)/ram/mapped -o tw_ram_dp_tb $(cells) $^ --top-module tw_ram_dp_tb

$(build)/ecc/ecc_tb: $(root)/rtl/core/ecc_secded.sv ecc_tb.sv
	mkdir -p $(dir $@)
	verilator --binary -j 3 --timing -Wno-DECLFILENAME --Mdir $(build)/ecc -o ecc_tb $^ --top-module ecc_tb

$(build)/tb/tree_walker_tb: $(rtl) tree_walker_tb.sv walker_pair.svh
	mkdir -p $(dir $@)
	$(verilate) -I$(CURDIR) --Mdir $(build)/tb -o tree_walker_tb $(filter-out %.svh,$^) --top-module tree_walker_tb

clean:
	rm -rf $(build)/ram $(build)/ecc $(build)/tb $(build)/compiled

# the core's netlist as the image holds it, and the top-level cases on it
.PHONY: netlist-mapped sim-netlist

# the napier_core module of napier.json, the file that nextpnr places. read_slang names the
# module after its instance path, and the copy takes the RTL's name again.
CORE_MODULE := napier_core\$$napier_top.core

netlist-mapped: synth
	mkdir -p $(BUILD)/netlist
	flock $(BUILD)/netlist.lock $(STAGE) netlist-mapped --in $(BUILD)/synth/napier.json \
	  --out $(BUILD)/netlist/napier_core_mapped.v $(BUILD)/netlist/stat_mapped.txt -- \
	  yosys -q -l $(BUILD)/netlist/yosys_mapped.log -p "\
	    read_json $(BUILD)/synth/napier.json; \
	    hierarchy -top $(CORE_MODULE); \
	    rename $(CORE_MODULE) napier_core; \
	    tee -o $(BUILD)/netlist/stat_mapped.txt stat; \
	    write_verilog -noattr $(BUILD)/netlist/napier_core_mapped.v"
	$(PYTHON) syn/netlist/check_netlist.py $(BUILD)/netlist
	$(PYTHON) syn/netlist/core_shell.py probes --tb tb/top/tb_top.sv \
	  --table $(BUILD)/netlist/probes.json $(RTL_PKG) $(TECH_SIM) $(RTL_CORE)
	$(PYTHON) syn/netlist/core_shell.py shell --netlist $(BUILD)/netlist/napier_core_mapped.v \
	  --table $(BUILD)/netlist/probes.json --out $(BUILD)/netlist/overlay

# every short case of tests/top, or those that NETLIST_CASES selects (a pytest -k expression), in
# case folders apart from those of RTL runs
NETLIST_CASES ?=
NETLIST_RUNS  ?= $(BUILD)/netlist/runs

sim-netlist: netlist-mapped
	TBTOP_OVERLAY=$(BUILD)/netlist/overlay TBTOP_RUNS=$(abspath $(NETLIST_RUNS)) \
	  $(PYTHON) -m pytest -q -p no:cacheprovider $(if $(NETLIST_CASES),-k "$(NETLIST_CASES)") tests/top

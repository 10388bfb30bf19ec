# gate-level netlist of the core and the top-level cases on it
.PHONY: netlist sim-netlist

# generic yosys gates with the behavioural memories kept as arrays, because the ECP5 block RAM
# cells have no simulation model here
netlist:
	mkdir -p $(BUILD)/netlist
	$(STAGE) netlist --in $(RTL_PKG) $(TECH_SIM) $(RTL_CORE) syn/netlist/core_netlist.ys \
	  --out $(BUILD)/netlist/napier_core_netlist.v -- \
	  yosys -q -l $(BUILD)/netlist/yosys.log -p "\
	    read_slang -D SYNTHESIS --unroll-limit=100000 $(RTL_PKG) $(TECH_SIM) $(RTL_CORE) --top napier_core; \
	    script syn/netlist/core_netlist.ys"
	$(PYTHON) syn/netlist/check_netlist.py $(BUILD)/netlist
	$(PYTHON) syn/netlist/core_shell.py --netlist $(BUILD)/netlist/napier_core_netlist.v \
	  --out $(BUILD)/netlist/overlay

# every short case of tests/top, or those that NETLIST_CASES selects (a pytest -k expression)
NETLIST_CASES ?=

sim-netlist: netlist
	TBTOP_OVERLAY=$(BUILD)/netlist/overlay $(PYTHON) -m pytest -q -p no:cacheprovider \
	  $(if $(NETLIST_CASES),-k "$(NETLIST_CASES)") tests/top

# four-state reset run of the image in Icarus, then the same run with a planted unknown that
# must be caught
.PHONY: sim-fourstate

FOURSTATE_US ?= 40

sim-fourstate: netlist-mapped
	tb/fourstate/run.sh $(FOURSTATE_US)
	! tb/fourstate/run.sh $(FOURSTATE_US) 30
	grep -q "X at .*rgmii2_tx_ctl" $(BUILD)/fourstate/run-$(FOURSTATE_US)-30.log

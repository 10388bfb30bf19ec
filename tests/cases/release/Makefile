# stand-ins for the full-size targets, printing what the real ones print
OUTPUT := output

.PHONY: lint synth pnr bitstream netlist-mapped sim-long sim-coverage \
  sim-netlist sim-equiv sim-fourstate model

lint:
	true

synth:
	mkdir -p build/synth
	cp $(OUTPUT)/stat.txt build/synth/stat.txt

pnr:
	cat $(OUTPUT)/pnr.txt

bitstream:
	mkdir -p build/bitstream
	@printf '%s\n' 'python3 tools/stage.py bitstream -- \' \
	  '  ecppack --compress --freq 38.8 --usercode $$((0x4E500102)) \' \
	  '    --input build/pnr/seed1/napier.config --bit build/bitstream/napier.bit'
	head -c 1285737 /dev/zero > build/bitstream/napier.bit
	cp $(OUTPUT)/unpack.log build/bitstream/unpack.log

# netlist-mapped refuses a second run, so a simulation that makes it again fails
netlist-mapped: synth
	test ! -e build/netlist/mapped.done
	mkdir -p build/netlist
	touch build/netlist/mapped.done
	cp $(OUTPUT)/stat_mapped.txt build/netlist/stat_mapped.txt

sim-long:
	mkdir -p build/tbtop/runs/test_mission
	cp $(OUTPUT)/mission.json build/tbtop/runs/test_mission/summary.json
	cat $(OUTPUT)/sim-long.txt

sim-coverage:
	cat $(OUTPUT)/sim-coverage.txt

sim-netlist: netlist-mapped
	cat $(OUTPUT)/sim-netlist.txt

sim-equiv: netlist-mapped
	@echo "EQUIV_CASES=$(EQUIV_CASES)"
	cat $(OUTPUT)/sim-equiv.txt

sim-fourstate: netlist-mapped
	cat $(OUTPUT)/sim-fourstate.txt

model:
	mkdir -p build/formal
	cp $(OUTPUT)/order_messages.pass $(OUTPUT)/order_messages.time build/formal
	cp $(OUTPUT)/order_pipeline.pass $(OUTPUT)/order_pipeline.time build/formal
	cat build/formal/*.pass

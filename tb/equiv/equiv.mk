# cycle equivalence of the core: every top-level case and the long runs record the core ports,
# then each recording is replayed on the core RTL and on the core's netlist from the image
.PHONY: sim-equiv

# the recordings and the case outputs go to folders of their own
EQUIV_RUNS := $(BUILD)/equiv/runs

# every case, or those that EQUIV_CASES selects (a pytest -k expression)
EQUIV_CASES ?=
EQUIV_SELECT = $(if $(EQUIV_CASES),-k "$(EQUIV_CASES)")

# a failing case still leaves its recording, so the replay runs and the target fails at the end.
# pytest exits with 5 when the selection leaves no case of one kind, which is no failure.
sim-equiv: netlist-mapped
	rm -f $(EQUIV_RUNS)/*/core.rec
	mkdir -p $(EQUIV_RUNS)
	status=0; export TBTOP_RUNS=$(EQUIV_RUNS); \
	TBTOP_RECORD=1 $(PYTHON) -m pytest -q -p no:cacheprovider $(EQUIV_SELECT) tests/top \
	  || [ $$? -eq 5 ] || status=1; \
	TBTOP_RECORD=1 TBTOP_LONG=1 $(PYTHON) -m pytest -q -p no:cacheprovider -m long $(EQUIV_SELECT) tests/top \
	  || [ $$? -eq 5 ] || status=1; \
	$(PYTHON) tb/equiv/equiv.py --optimize --mapped $(BUILD)/netlist/napier_core_mapped.v \
	  $(EQUIV_RUNS)/*/core.rec > $(BUILD)/equiv/sim-equiv.txt || status=1; \
	cat $(BUILD)/equiv/sim-equiv.txt; \
	exit $$status

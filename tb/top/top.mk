# top-level testbench: short cases run with make test, full-length ones here
.PHONY: sim-top sim-long sim-coverage

sim-top:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/top

sim-long:
	TBTOP_LONG=1 $(PYTHON) -m pytest -q -p no:cacheprovider -m long tests/top

# line coverage of the short cases, merged over every run folder
sim-coverage:
	rm -f build/tbtop/runs/*/coverage.dat
	TBTOP_COVERAGE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/top
	verilator_coverage --write build/tbtop/coverage.dat build/tbtop/runs/*/coverage.dat
	verilator_coverage --annotate build/tbtop/annotated --annotate-all --annotate-min 1 build/tbtop/coverage.dat
	$(PYTHON) tb/top/coverage_summary.py build/tbtop/annotated

BUILD := build
PYTHON ?= python3

.PHONY: test model lint clean-stamps

test:
	$(PYTHON) tests/run.py

model:
	$(MAKE) -C formal model

clean-stamps:
	rm -rf $(BUILD)/stamps

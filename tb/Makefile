# Testbench data and the six-level run

PYTHON ?= python3

.PHONY: data levels6

# Rebuild every data set in tb/data from the reference model and tests/cases
data:
	cd .. && $(PYTHON) tb/make_data.py

levels6:
	./run_levels6.sh

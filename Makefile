# Forwarding lookup block

PYTHON ?= python3
THREADS ?= 4
SIGNOFF_CORES ?= 8
OUT := build/signoff-runs

.PHONY: help ci ci-model ci-function ci-flow model-check tb-data bench mutants early place-partition place-block checks \
	bench-levels6 xcheck scan-check flat-timing signoff clean

help:
	@echo "make ci            the continuous-integration test (README)"
	@echo "make model-check   reference model self-check"
	@echo "make tb-data       regenerate the testbench data from the model"
	@echo "make bench         sign-off bench at both levels"
	@echo "make bench-levels6     testbench at six trie levels"
	@echo "make place-partition | place-block   flows through placement"
	@echo "make signoff       every level to GDS, sign-off and own checks"

# Reference model
model-check:
	$(PYTHON) -m model.selfcheck

# Testbench data
tb-data:
	$(PYTHON) tb/make_data.py

# Sign-off bench, one output folder for each level
bench:
	signoff run signoff/trie_segment.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(OUT)/trie_segment-bench
	signoff run signoff/fib_lookup.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(OUT)/fib_lookup-bench

mutants:
	signoff run signoff/trie_segment.toml -j $(SIGNOFF_CORES) --only mutants --out $(OUT)/trie_segment-mutants
	signoff run signoff/fib_lookup.toml -j $(SIGNOFF_CORES) --only mutants --out $(OUT)/fib_lookup-mutants

# Six trie levels
bench-levels6:
	sh tb/run_levels6.sh

# Flows through placement
place-partition:
	$(MAKE) -C flow THREADS=$(THREADS) trie_segment-place

place-block:
	$(MAKE) -C flow THREADS=$(THREADS) fib_lookup-place

clean:
	rm -rf build/flow build/signoff build/signoff-runs

# Continuous integration, in three groups that run side by side
ci:
	$(MAKE) -j3 ci-model ci-function ci-flow

ci-model: model-check

ci-function:
	signoff run signoff/fib_lookup.toml -j 6 --only lock,design,bench,coverage,mutants --out $(OUT)/fib_lookup-function
	signoff run signoff/trie_segment.toml -j 6 --only lock,design,bench,coverage,mutants --out $(OUT)/trie_segment-function

ci-flow:
	$(MAKE) -C flow THREADS=$(THREADS) ci
	signoff run signoff/trie_segment.toml -j 2 --early build/flow/trie_segment/4_place_detail.odb --out $(OUT)/trie_segment-early
	signoff run signoff/fib_lookup.toml -j 2 --early build/flow/fib_lookup/4_place_detail.odb --out $(OUT)/fib_lookup-early

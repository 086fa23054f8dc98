# Forwarding lookup block

PYTHON ?= python3
THREADS ?= 4
SIGNOFF_CORES ?= 8
OUT := build/signoff-runs

.PHONY: help ci ci-model ci-function ci-flow model-check tb-data bench mutants early place-partition place-block checks \
	bench-levels6 xcheck scan-check flat-timing clock-report wells targets layout signoff handoff handoff-test constraint-test clean

help:
	@echo "make ci            the continuous-integration test (README)"
	@echo "make model-check   reference model self-check"
	@echo "make tb-data       regenerate the testbench data from the model"
	@echo "make bench         sign-off bench at both levels"
	@echo "make bench-levels6     testbench at six trie levels"
	@echo "make place-partition | place-block   flows through placement"
	@echo "make signoff       every level to GDS, sign-off and own checks"
	@echo "make handoff       integration views of both levels and their manifest in build/handoff"
	@echo "make handoff-test  the hand-off budget table from the specification, and four bad inputs refused"
	@echo "make constraint-test   every data pin timed in both sign-off modes, and three bad constraint sets caught"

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

# Both levels to GDS, the partition's views first, since the block is built on them
layout:
	$(MAKE) -C flow THREADS=$(THREADS) trie_segment-views trie_segment-gds
	$(MAKE) -C flow THREADS=$(THREADS) fib_lookup-gds

# The project's own checks on the final databases and netlists
xcheck:
	bash tests/xcheck/run.sh

scan-check:
	FINAL=1 bash tests/scan/run.sh

flat-timing:
	BLOCK_NETLIST=build/flow/fib_lookup/final_logic.v BLOCK_SPEF=build/flow/fib_lookup/final.spef \
	  PARTITION_NETLIST=build/flow/trie_segment/final.v PARTITION_SPEF=build/flow/trie_segment/final.spef \
	  bash tests/flat_timing/run.sh

clock-report:
	BLOCK_NETLIST=build/flow/fib_lookup/final_logic.v BLOCK_SPEF=build/flow/fib_lookup/final.spef \
	  PARTITION_NETLIST=build/flow/trie_segment/final.v PARTITION_SPEF=build/flow/trie_segment/final.spef \
	  bash tests/clock/run.sh

wells:
	bash tests/wells/run.sh

targets:
	bash tests/targets/run.sh --bench $(OUT)/fib_lookup/bench/run.test=workload.log

# Every level from the RTL to GDS, the full sign-off at both levels, then the own checks.
# Every step runs even after a failure, and the target fails if any step failed. The
# partition's sign-off runs while the block is built on its views, and its verdict is printed
# when the block's layout ends; the block's sign-off reads the partition's report.
SIGNOFF_PARTITION_CORES ?= 6
signoff:
	@mkdir -p $(OUT)
	@status=0; \
	$(MAKE) -C flow THREADS=$(THREADS) trie_segment-views trie_segment-gds || status=1; \
	signoff run signoff/trie_segment.toml -j $(SIGNOFF_PARTITION_CORES) --out $(OUT)/trie_segment \
	  > $(OUT)/trie_segment.log 2>&1 & partition=$$!; \
	$(MAKE) -C flow THREADS=$(THREADS) fib_lookup-gds || status=1; \
	wait $$partition || status=1; \
	cat $(OUT)/trie_segment.log; \
	signoff run signoff/fib_lookup.toml -j $(SIGNOFF_CORES) --out $(OUT)/fib_lookup || status=1; \
	for check in targets xcheck scan-check flat-timing wells; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	echo "signoff: $$( [ $$status = 0 ] && echo every step passed || echo a step failed, see above)"; \
	exit $$status

# Views for chip integration from the frozen partition and the block's final databases
HANDOFF_DIR ?= build/handoff
HANDOFF_BLOCK ?= build/flow/fib_lookup
TRIE_SEGMENT_RUN ?= 13
FIB_LOOKUP_RUN ?= 36
handoff:
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_BLOCK=$(HANDOFF_BLOCK) TRIE_SEGMENT_RUN=$(TRIE_SEGMENT_RUN) \
	  FIB_LOOKUP_RUN=$(FIB_LOOKUP_RUN) THREADS=$(THREADS) bash flow/handoff/run.sh

# Continuous integration, in three groups that run side by side
ci:
	$(MAKE) -j3 ci-model ci-function ci-flow

ci-model: model-check handoff-test constraint-test

# The hand-off's budget table, and four bad inputs that it must refuse
handoff-test:
	FIB_LOOKUP_RUN=$(FIB_LOOKUP_RUN) OUT=$(OUT) bash tests/handoff/run.sh

# Every register and memory data pin timed in both modes, and three bad constraint sets caught
constraint-test:
	BUILD_DIR=$(OUT)/constraints bash tests/constraints/run.sh

ci-function:
	signoff run signoff/fib_lookup.toml -j 6 --only lock,design,bench,coverage,mutants --out $(OUT)/fib_lookup-function
	signoff run signoff/trie_segment.toml -j 6 --only lock,design,bench,coverage,mutants --out $(OUT)/trie_segment-function

ci-flow:
	$(MAKE) -C flow THREADS=$(THREADS) ci
	signoff run signoff/trie_segment.toml -j 2 --early build/flow/trie_segment/4_place_detail.odb --out $(OUT)/trie_segment-early
	signoff run signoff/fib_lookup.toml -j 2 --early build/flow/fib_lookup/4_place_detail.odb --out $(OUT)/fib_lookup-early

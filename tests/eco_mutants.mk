# Mutants and coverage of the ECO's changed logic

ECO_MUTANTS_DIR ?= $(BUILD)/eco_mutants
ECO_COVERAGE_DIR ?= $(BUILD)/eco_coverage

.PHONY: eco-mutants eco-coverage
eco-mutants:
	mkdir -p $(ECO_MUTANTS_DIR)
	set -o pipefail; python3 tests/eco_mutants.py --work $(ECO_MUTANTS_DIR) | tee $(ECO_MUTANTS_DIR)/mutants.log

eco-coverage:
	mkdir -p $(ECO_COVERAGE_DIR)
	set -o pipefail; python3 tests/eco_coverage.py --work $(ECO_COVERAGE_DIR) | tee $(ECO_COVERAGE_DIR)/coverage.log

# The frozen testbench, unchanged, against the patched RTL. A run that fails
# must stand in signoff/pending and fail with the test and verdict that
# tests/eco_frozen_bench.py expects for it, and a listed run must fail.
.PHONY: eco-frozen-bench eco-frozen-bench-fault
eco-frozen-bench: eco-sources
	python3 tests/eco_frozen_bench.py

ECO_FROZEN_FAULT_DIR ?= $(BUILD)/eco_frozen_fault

# The last run judged again with no listed miss, which must fail. Then a fault
# planted in the backpressure test, which runs ahead of the listed miss in the
# workload run, and which must fail the bench on that run alone. The fault
# holds STATUS bit 3 (results pending) at 0, which no other run reads as set.
eco-frozen-bench-fault:
	: > $(BUILD)/eco_frozen.nothing_listed
	! python3 tests/eco_frozen_bench.py --reuse --pending $(BUILD)/eco_frozen.nothing_listed
	@echo "PASS  a miss that is not listed fails the frozen bench"
	rm -rf $(ECO_FROZEN_FAULT_DIR)
	mkdir -p $(ECO_FROZEN_FAULT_DIR)
	cp -r $(ECO_SRC) $(ECO_FROZEN_FAULT_DIR)/src
	sed -i "s/{28'b0, results_pending, /{28'b0, 1'b0, /" $(ECO_FROZEN_FAULT_DIR)/src/rtl/wre_csr.sv
	! cmp -s $(ECO_SRC)/rtl/wre_csr.sv $(ECO_FROZEN_FAULT_DIR)/src/rtl/wre_csr.sv
	set -o pipefail; ! python3 tests/eco_frozen_bench.py --sources $(ECO_FROZEN_FAULT_DIR)/src \
	  --work $(ECO_FROZEN_FAULT_DIR)/work | tee $(ECO_FROZEN_FAULT_DIR)/bench.log
	grep -q '^FAIL  workload: test backpressure, .*STATUS while stalled on results' $(ECO_FROZEN_FAULT_DIR)/bench.log
	grep -q '^FROZEN BENCH FAIL: 4 passed, 0 listed misses, 1 unexpected$$' $(ECO_FROZEN_FAULT_DIR)/bench.log
	@echo "PASS  a fault in an earlier test of the listed run fails the frozen bench"

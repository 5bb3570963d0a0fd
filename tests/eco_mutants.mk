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
# must stand in signoff/pending, and a listed run must fail.
.PHONY: eco-frozen-bench eco-frozen-bench-fault
eco-frozen-bench: eco-sources
	python3 tests/eco_frozen_bench.py

# The same judgement of the last run with no listed miss, which must fail
eco-frozen-bench-fault:
	: > $(BUILD)/eco_frozen.nothing_listed
	! python3 tests/eco_frozen_bench.py --reuse --pending $(BUILD)/eco_frozen.nothing_listed
	@echo "PASS  a miss that is not listed fails the frozen bench"

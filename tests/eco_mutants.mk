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

# The tile's unit bench, and the testbench checks against their planted faults

TILE_UNIT_DIR ?= $(BUILD)/tile_unit
BENCH_FAULTS_DIR ?= $(BUILD)/bench_faults
# Faults to plant, by name (tests/bench_faults.py); empty plants them all
BENCH_FAULTS_ONLY ?=

# The tile bench at one, two and three lanes, lint warnings as errors
.PHONY: tile-unit
tile-unit:
	mkdir -p $(TILE_UNIT_DIR)
	set -o pipefail; TILE_BUILD=$(abspath $(TILE_UNIT_DIR)) TILE_LANES="1 2 3" SEED=1 tests/unit/run_tile.sh \
	  | tee $(TILE_UNIT_DIR)/tile_unit.log

.PHONY: bench-faults
bench-faults:
	mkdir -p $(BENCH_FAULTS_DIR)
	set -o pipefail; python3 tests/bench_faults.py --work $(BENCH_FAULTS_DIR) \
	  $(if $(strip $(BENCH_FAULTS_ONLY)),--only $(BENCH_FAULTS_ONLY)) | tee $(BENCH_FAULTS_DIR)/faults.log

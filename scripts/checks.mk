# Project checks on the routed levels

CHECK_THREADS := 2
CHECK_JOBS := 2
CHECKS_DIR = $(BUILD)/checks
CHECK_MODES := func shift
CHECK_CORNERS := slow fast

# Routed views that the checks read
TILE_DIR = $(BUILD)/wre_tile
TOP_DIR = $(BUILD)/wre_engine

# Sign-off runs, named by their configurations. Sign-off writes every run to
# build/signoff, a speed grade's included, whatever BUILD is.
SIGNOFF_DIR = build/signoff
TILE_CONFIG = wre_tile$(GRADE_SUFFIX)
TILE_SIGNOFF = $(SIGNOFF_DIR)/$(TILE_CONFIG)
TOP_CONFIG = wre_engine$(GRADE_SUFFIX)
TOP_SIGNOFF = $(SIGNOFF_DIR)/$(TOP_CONFIG)
TOP_REPORT = $(TOP_SIGNOFF)/report.json

# Routed folder of a level: $(call level_dir,LEVEL)
level_dir = $(if $(filter wre_engine,$(1)),$(TOP_DIR),$(TILE_DIR))

# Print a setting of a level's flow: $(call flow_value,LEVEL,NAME)
flow_value = $$($(call flow,$(1),print-$(2)) | cut -d: -f2-)

# Layout check settings of a routed level: $(call layout_env,LEVEL)
layout_env = LEVEL=$(1) STAGE=routed DEF=$(call level_dir,$(1))/final.def CHECK_THREADS=$(CHECK_THREADS) \
  LEFS="$(call flow_value,$(1),PICTURE_LEFS)" \
  MAX_ROUTING_LAYER="$$($(call flow,$(1),print-MAX_ROUTING_LAYER) | cut -d: -f2- | tr -d ' ')" \
  FLOORPLAN_UTILIZATION="$$(awk '$$1 == "utilization" { print 100 * $$2 }' $(call level_dir,$(1))/floorplan/floorplan.txt)" \
  KEEPOUT="$$(awk '$$1 == "keepout_um" { print $$2, $$3, $$4, $$5 }' $(call level_dir,$(1))/floorplan/floorplan.txt)"

# Libraries of a corner for flat timing, both levels: $(call flat_libs,SLOW or FAST)
flat_libs = $(call flow_value,wre_tile,$(1)_LIB_FILES) $(call flow_value,wre_engine,$(1)_LIB_FILES)

.PHONY: checks checks-faults wre_tile-targets wre_engine-targets path-groups flat-timing ir-split \
  keepout-rating wre_tile-targets-faults wre_engine-targets-faults path-groups-faults flat-timing-faults \
  ir-split-faults keepout-rating-faults
checks: wre_tile-targets wre_engine-targets path-groups flat-timing ir-split keepout-rating
checks-faults: wre_tile-targets-faults wre_engine-targets-faults path-groups-faults flat-timing-faults \
  ir-split-faults keepout-rating-faults

# Run one check at a time, since flat timing already runs CHECK_JOBS sessions
.NOTPARALLEL: checks checks-faults

# Layout targets of a routed level
wre_tile-targets wre_engine-targets: %-targets:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(call layout_env,$*) \
	  $(OPENROAD) -threads $(CHECK_THREADS) -exit -no_init scripts/check_layout.tcl | tee $(CHECKS_DIR)/$*.targets.log

# Register-file path groups of the tile, every mode and corner
path-groups:
	mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    log=$(CHECKS_DIR)/path_groups.$$mode.$$corner.log; \
	    if [ $$corner = slow ]; then libs="$(call flow_value,wre_tile,SLOW_LIB_FILES)"; \
	    else libs="$(call flow_value,wre_tile,FAST_LIB_FILES)"; fi; \
	    MODE=$$mode CORNER=$$corner LIBS="$$libs" SDC=constraints/wre_tile$(GRADE_SUFFIX).sdc \
	    HOLD_ENDPOINTS=$(CHECKS_DIR)/hold_endpoints.wre_tile.$$mode.$$corner.tsv \
	    NETLIST=$(TILE_DIR)/final.v SPEF=$(TILE_DIR)/final.spef \
	      sta -threads $(CHECK_THREADS) -no_init -exit scripts/path_groups.tcl > $$log 2>&1; \
	    grep -E '^(PASS|FAIL|ERROR) ' $$log; \
	    grep -q '^PATH GROUPS PASS' $$log || { echo "FAIL  $$mode $$corner, log in $$log"; failed=1; }; \
	  done; \
	done; \
	if [ $$failed = 0 ]; then echo "PATH GROUPS PASS"; else echo "PATH GROUPS FAIL"; fi; \
	exit $$failed

# Flat timing of the top with every tile's routed netlist, against the top's own
flat-timing:
	mkdir -p $(CHECKS_DIR)/flat
	set -o pipefail; python3 scripts/flat_timing.py --out $(CHECKS_DIR)/flat \
	  --jobs $(CHECK_JOBS) --threads $(CHECK_THREADS) --modes $(CHECK_MODES) \
	  --slow-libs $(call flat_libs,SLOW) --fast-libs $(call flat_libs,FAST) \
	  --tile-netlist $(TILE_DIR)/final.v --tile-spef $(TILE_DIR)/final.spef \
	  --top-netlist $(TOP_DIR)/final.v --top-spef $(TOP_DIR)/final.spef \
	  --top-report $(TOP_REPORT) --tile-report $(TILE_SIGNOFF)/report.json --clock-suffix=$(FLAT_CLOCK_SUFFIX) \
	  | tee $(CHECKS_DIR)/flat_timing.log

# Flat timing of the grade's layouts at the base clock, against the grade's
# sign-off runs at that clock: make GRADE=g1250 base-flat-timing
FLAT_CLOCK_SUFFIX = $(GRADE_SUFFIX)

.PHONY: base-flat-timing
base-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_CLOCK_SUFFIX= TILE_CONFIG=$(TILE_CONFIG)_base \
	  TOP_CONFIG=$(TOP_CONFIG)_base CHECKS_DIR=$(BUILD)/checks_base

# Static IR drop of both levels against their shares of the rail, from
# sign-off reports of the routed layouts
ir_reports = --tile $(TILE_SIGNOFF)/report.json --tile-def $(TILE_DIR)/final.def \
  --top $(TOP_REPORT) --top-def $(TOP_DIR)/final.def

ir-split:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/ir_split.py $(ir_reports) --top-config $(TOP_CONFIG) | tee $(CHECKS_DIR)/ir_split.log

# Power density around the keep-out, from sign-off's power runs of both
# routed levels, with sign-off's memory power and with the specified figures
KEEPOUT_SHARE := 90
density_inputs = --top-run $(TOP_SIGNOFF) --top-config $(TOP_CONFIG) --tile-run $(TILE_SIGNOFF) \
  --top-def $(TOP_DIR)/final.def --tile-def $(TILE_DIR)/final.def \
  --lef $(call flow_value,wre_engine,PICTURE_LEFS) $(call flow_value,wre_tile,PICTURE_LEFS) \
  --macro-mw signoff/wre_engine$(GRADE_SUFFIX).limits.toml signoff/wre_tile$(GRADE_SUFFIX).limits.toml

keepout-rating:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; \
	python3 scripts/power_density.py $(density_inputs) --require $(KEEPOUT_SHARE) \
	  --png $(CHECKS_DIR)/power_density.png | tee $(CHECKS_DIR)/keepout_rating.log && \
	python3 scripts/power_density.py $(density_inputs) --require $(KEEPOUT_SHARE) --memories-at-spec \
	  --png $(CHECKS_DIR)/power_density_spec.png | tee $(CHECKS_DIR)/keepout_rating_spec.log

# Each check against its planted faults
wre_tile-targets-faults wre_engine-targets-faults: %-targets-faults:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(call layout_env,$*) python3 tests/layout_faults.py | tee $(CHECKS_DIR)/$*.faults.log

path-groups-faults:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; MODE=func CORNER=slow LIBS="$(call flow_value,wre_tile,SLOW_LIB_FILES)" \
	SDC=constraints/wre_tile$(GRADE_SUFFIX).sdc NETLIST=$(TILE_DIR)/final.v SPEF=$(TILE_DIR)/final.spef \
	CHECK_THREADS=$(CHECK_THREADS) python3 tests/path_groups_faults.py | tee $(CHECKS_DIR)/path_groups.faults.log

flat-timing-faults:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; LIBS="$(call flat_libs,SLOW)" \
	TILE_NETLIST=$(TILE_DIR)/final.v TILE_SPEF=$(TILE_DIR)/final.spef \
	TOP_NETLIST=$(TOP_DIR)/final.v TOP_SPEF=$(TOP_DIR)/final.spef \
	CHECK_THREADS=$(CHECK_THREADS) JOBS=$(CHECK_JOBS) python3 tests/flat_timing_faults.py \
	  | tee $(CHECKS_DIR)/flat_timing.faults.log

ir-split-faults:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 tests/ir_split_faults.py $(ir_reports) | tee $(CHECKS_DIR)/ir_split.faults.log

keepout-rating-faults:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; { python3 tests/power_density_faults.py && \
	  python3 tests/keepout_rating_faults.py --share $(KEEPOUT_SHARE) $(density_inputs); } \
	  | tee $(CHECKS_DIR)/keepout_rating.faults.log

# Power breakdown of both routed levels by kind and unit, and their clock
# gating, with the activity and typical parasitics of sign-off's power runs
# (scripts/power_breakdown.tcl and .py). It reads build/signoff, so it runs
# after make signoff. The tile's total stands for each tile at the top.
POWER_DIR = $(BUILD)/power
POWER_RUN ?= power_$(shell git rev-parse --short HEAD)
power_libs = $(call flow_value,wre_tile,TYPICAL_LIB_FILES) \
  $(foreach name,fakeram_256x64 fakeram7_128x64 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib) \
  $(TILE_DIR)/views/wre_tile_tt.lib

.PHONY: power-breakdown power-breakdown-faults
power-breakdown:
	mkdir -p $(POWER_DIR)
	set -o pipefail; for level in wre_tile wre_engine; do \
	  if [ $$level = wre_tile ]; then sdc=constraints/wre_tile$(GRADE_SUFFIX).sdc; tile=; \
	  else sdc=constraints/wre_engine$(GRADE_SUFFIX).func.sdc; \
	    tile="--tile-mw $$(awk -F, '$$1 != "kind" { total += $$5 } END { printf "%.6f", total }' $(POWER_DIR)/wre_tile/kinds.csv)"; fi; \
	  LIBS="$(power_libs)" NETLIST=$(BUILD)/$$level/final.v TOP=$$level SDC=$$sdc \
	  SPEF=$(SIGNOFF_DIR)/$$level$(GRADE_SUFFIX)/parasitics/TT.spef ACTIVITY=$(SIGNOFF_DIR)/$$level$(GRADE_SUFFIX)/activity/activity.tcl \
	  CLOCK=clk OUT=$(POWER_DIR)/$$level/sta \
	    sta -no_splash -exit scripts/power_breakdown.tcl > $(POWER_DIR)/$$level.sta.log 2>&1; \
	  grep -q '^POWER BREAKDOWN WRITTEN' $(POWER_DIR)/$$level.sta.log || \
	    { grep -E '^(ERROR|Error)' $(POWER_DIR)/$$level.sta.log; echo "POWER BREAKDOWN FAIL $$level"; exit 1; }; \
	  python3 scripts/power_breakdown.py --level $$level --in $(POWER_DIR)/$$level/sta \
	    --limits signoff/$$level$(GRADE_SUFFIX).limits.toml $$tile --run "$(POWER_RUN)" --out $(POWER_DIR)/$$level \
	    || { echo "POWER BREAKDOWN FAIL $$level"; exit 1; }; \
	done; echo "POWER BREAKDOWN DONE"

power-breakdown-faults:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 tests/power_breakdown_faults.py | tee $(CHECKS_DIR)/power_breakdown.faults.log

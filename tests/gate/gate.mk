# Gate-level scan and reset checks

GATE_DIR ?= $(BUILD)/gate
GATE_THREADS := 4
GATE_CELLS := $(GATE_DIR)/cells.v

# Routed netlists. The targets name no rule for them, so a missing netlist
# fails the check instead of starting the layout flow.
GATE_TILE_NETLIST ?= $(BUILD)/wre_tile/final.v
GATE_TOP_NETLIST ?= $(BUILD)/wre_engine/final.v

GATE_SCAN := wre_tile-scan wre_engine-scan
GATE_RESET := wre_tile-reset-x wre_engine-reset-x

.PHONY: gate gate-faults gate-placed-netlist $(GATE_SCAN) $(GATE_RESET)
gate: $(GATE_SCAN) $(GATE_RESET)

# Cell models from the Liberty functions
$(GATE_CELLS): tests/gate/cells.py
	mkdir -p $(dir $@)
	python3 tests/gate/cells.py --out $@

# Netlist and tile netlist options of a level
gate_netlists = $(if $(filter wre_engine,$(1)),--netlist $(GATE_TOP_NETLIST) --tile-netlist $(GATE_TILE_NETLIST),--netlist $(GATE_TILE_NETLIST))

# Trace every chain and shift a pattern through it
$(GATE_SCAN): %-scan: $(GATE_CELLS)
	mkdir -p $(GATE_DIR)/$*
	set -o pipefail; python3 tests/gate/scan_shift.py $* $(call gate_netlists,$*) \
	  --cells $(GATE_CELLS) --work $(GATE_DIR)/$*/scan | tee $(GATE_DIR)/$*/scan.log

# Four-state run through reset
$(GATE_RESET): %-reset-x: $(GATE_CELLS)
	mkdir -p $(GATE_DIR)/$*
	set -o pipefail; python3 tests/gate/reset_x.py $* $(call gate_netlists,$*) \
	  --cells $(GATE_CELLS) --work $(GATE_DIR)/$*/reset_x | tee $(GATE_DIR)/$*/reset_x.log

# Each check against its planted faults
gate-faults: $(GATE_CELLS)
	mkdir -p $(GATE_DIR)/faults
	set -o pipefail; python3 tests/gate/faults.py --tile-netlist $(GATE_TILE_NETLIST) \
	  --top-netlist $(GATE_TOP_NETLIST) --cells $(GATE_CELLS) --work $(GATE_DIR)/faults \
	  | tee $(GATE_DIR)/faults/faults.log

# Top netlist from the placed DEF, for runs before the top is routed:
# make gate-placed-netlist, then GATE_TOP_NETLIST=$(GATE_DIR)/wre_engine/placed.v
gate-placed-netlist:
	mkdir -p $(GATE_DIR)/wre_engine
	LEFS="$$($(call flow,wre_engine,print-PICTURE_LEFS) | cut -d: -f2-)" \
	DEF=$(BUILD)/wre_engine/placed.def NETLIST=$(GATE_DIR)/wre_engine/placed.v \
	  $(OPENROAD) -threads $(GATE_THREADS) -exit -no_init tests/gate/def_netlist.tcl

# Clock gate activity over the power window

# Folder of each level's sta/gates.tsv
GATES_DIR ?= $(BUILD)/power
GATE_TRACE_DIR = $(BUILD)/power/gate_trace
GATE_TRACE_JOBS := 4
GATE_LEVELS := wre_tile wre_engine

# Tile 0 of the engine's bench stands for all twelve tiles
gate_scope.wre_tile := wre_engine_tb.dut.g_tile[0].u_tile
gate_scope.wre_engine := wre_engine_tb.dut

# The power check's workload run, at the compute clock of the top's limits
gate_trace_limits := signoff/wre_engine$(GRADE_SUFFIX).limits.toml
gate_trace_period = $(or $(shell python3 -c 'import tomllib; \
  clocks = tomllib.load(open("$(gate_trace_limits)", "rb"))["timing"]["clock"]; \
  print(next(clock["period_ns"] for clock in clocks if clock["name"] == ["clk"] and clock["modes"] == ["func"]))'), \
  $(error no func period of clk in $(gate_trace_limits)))
GATE_TRACE_RUN = +test=workload +seed=1 +config_pclk_ns=10 +period_ns=$(gate_trace_period) \
  +verilator+rand+reset+2 +verilator+seed+1

# Bench sources. A speed grade runs release 1.2's patched RTL and bench from
# its own build, with the models and cells of the checkout.
gate_trace_list := tb/files.f
gate_trace_sources := tb/files.f $(shell grep -v '^-' tb/files.f) scripts/power/gate_trace.sv
ifneq ($(GRADE),)
gate_trace_list := $(GATE_TRACE_DIR)/files.f
gate_trace_sources := $(gate_trace_list) scripts/power/gate_trace.sv

# Point the list at the patched copies, which are made by eco-sources and
# never rebuilt here, since the grade's sign-off reads them
$(gate_trace_list): tb/files.f | $(BUILD)/eco/src/applied
	mkdir -p $(dir $@)
	sed 's#^\(rtl\|tb\)/#$(BUILD)/eco/src/&#' $< > $@
endif

.PHONY: gate-activity gate-activity-faults $(addprefix gate-activity-,$(GATE_LEVELS))
gate-activity: $(addprefix gate-activity-,$(GATE_LEVELS))

# Bench with the trace bound in, compiled as tb/run.sh compiles it
$(GATE_TRACE_DIR)/obj/wre_engine_tb: $(gate_trace_sources)
	mkdir -p $(GATE_TRACE_DIR)
	@echo "== build in $(GATE_TRACE_DIR)/obj"
	@start=$$(date +%s); \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(GATE_TRACE_JOBS) --trace \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --x-initial unique --x-assign unique \
	  --output-split-cfuncs 1000 --top-module wre_engine_tb -f $(gate_trace_list) scripts/power/gate_trace.sv \
	  --Mdir $(GATE_TRACE_DIR)/obj -o wre_engine_tb > $(GATE_TRACE_DIR)/build.log 2>&1 || \
	  { grep -E '^%Error' $(GATE_TRACE_DIR)/build.log | head -n 20; \
	    echo "GATE TRACE FAIL: build failed, see $(GATE_TRACE_DIR)/build.log"; exit 1; }; \
	echo "built in $$(( $$(date +%s) - start )) s"

# Workload run that writes the trace
$(GATE_TRACE_DIR)/gate_trace.vcd: $(GATE_TRACE_DIR)/obj/wre_engine_tb $(wildcard tests/cases/workload/*)
	@echo "== workload run, trace in $@"
	@start=$$(date +%s); \
	timeout 600 $< $(GATE_TRACE_RUN) +gate_trace=$@ > $(GATE_TRACE_DIR)/workload.log 2>&1; \
	code=$$?; \
	grep -E '^FIGURE compute_' $(GATE_TRACE_DIR)/workload.log; \
	if [ $$code -ne 0 ] || ! grep -q '^BENCH PASS' $(GATE_TRACE_DIR)/workload.log; then \
	  grep -E '^BENCH' $(GATE_TRACE_DIR)/workload.log; rm -f $@; \
	  echo "GATE TRACE FAIL: the workload run did not pass (exit $$code), see $(GATE_TRACE_DIR)/workload.log"; \
	  exit 1; \
	fi; \
	echo "ran in $$(( $$(date +%s) - start )) s, trace of $$(du -m $@ | cut -f1) MB"

# Gate activity of one level
$(addprefix gate-activity-,$(GATE_LEVELS)): gate-activity-%: $(GATE_TRACE_DIR)/gate_trace.vcd
	mkdir -p $(BUILD)/power/$*
	@echo "== $*"
	set -o pipefail; python3 scripts/gate_activity.py --gates $(GATES_DIR)/$*/sta/gates.tsv --trace $< \
	  --log $(GATE_TRACE_DIR)/workload.log --scope '$(gate_scope.$*)' --out $(BUILD)/power/$*/gate_activity.csv \
	  | tee $(BUILD)/power/$*/gate_activity.log

# The measurement against planted faults
gate-activity-faults:
	mkdir -p $(BUILD)/power
	set -o pipefail; python3 tests/gate_activity_faults.py | tee $(BUILD)/power/gate_activity_faults.log

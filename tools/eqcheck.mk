# Equivalence of the placed netlists with the RTL

EQCHECK_EXE := $(shell command -v eqcheck)
EQUIV_THREADS := 4

# Settings that a proof reads
EQUIV_SETTINGS := VERILOG_FILES SLOW_LIB_FILES

# Proof of one placed level against its RTL: $(call level_equiv,LEVEL)
define level_equiv
$(1)_EQUIV := $(BUILD)/$(1)/equiv
$(1)_PLACED := $(BUILD)/$(1)/results/asap7/$(1)/base

.PHONY: $(1)-equiv
$(1)-equiv: $$($(1)_EQUIV)/passed

# Key of the netlists, sources, libraries, job and tool versions
$$($(1)_EQUIV)/equiv.key: $(BUILD)/$(1)/placed.def FORCE
	$$(call refresh_key,$$($(1)_PLACED)/1_2_yosys.v $$($(1)_PLACED)/3_place.odb \
	  tools/synth.mk tools/synth.tcl tools/eqcheck/stages.tcl tools/eqcheck/netlist.tcl tools/eqcheck/$(1).yaml, \
	  { $$(call flow,$(1),$$(addprefix print-,$(EQUIV_SETTINGS))); $(EQCHECK_EXE) --version; })

$$($(1)_EQUIV)/passed: $$($(1)_EQUIV)/equiv.key
	rm -rf $$@ $$($(1)_EQUIV)/in $$($(1)_EQUIV)/out $$($(1)_EQUIV)/synth
	mkdir -p $$($(1)_EQUIV)/in $$($(1)_EQUIV)/out

# Synthesize again for the hints, and check that the netlist is the one placed
	SYNTH_STAGES=$$(abspath $$($(1)_EQUIV)/in/stages) $(MAKE) --no-print-directory -f tools/synth.mk \
	  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$$(abspath $$($(1)_EQUIV)/synth) \
	  "SYNTH_EXE=$(SYNTH_EXE) $(abspath tools/eqcheck/stages.tcl)" SYNTH_THREADS=$(EQUIV_THREADS) netlist
	cmp $$($(1)_PLACED)/1_2_yosys.v $$($(1)_EQUIV)/synth/synth.v

# Write the reference from the RTL, without the scan outputs
	$(SYNTH_EXE) ref --top $(1) --remove-port scan_out \
	  $$$$($$(call flow,$(1),print-SLOW_LIB_FILES) | cut -d: -f2- | xargs realpath | sed 's/^/--lib /') \
	  --findings $$($(1)_EQUIV)/in/ref.findings -o $$($(1)_EQUIV)/in/ref.v \
	  $$$$($$(call flow,$(1),print-VERILOG_FILES) | cut -d: -f2-)

# Write the placed netlist and its copy without scan outputs and taps
	ODB_FILE=$$(abspath $$($(1)_PLACED)/3_place.odb) \
	PLACED_VERILOG=$$(abspath $(BUILD)/$(1)/placed.v) EQUIV_VERILOG=$$(abspath $$($(1)_EQUIV)/in/net.v) \
	  $$(call pnr_script,tools/eqcheck/netlist.tcl)

# Complete the job with the libraries and the thread count
	{ cat tools/eqcheck/$(1).yaml; \
	  echo "liberty_files: [$$$$($$(call flow,$(1),print-SLOW_LIB_FILES) | cut -d: -f2- | xargs realpath | paste -sd,)]"; \
	  echo "threads: $(EQUIV_THREADS)"; } > $$($(1)_EQUIV)/job.yaml

# Prove in the real folder, because the checker refuses paths through links
	cd $$$$(realpath $$($(1)_EQUIV)) && $(EQCHECK_EXE) --config job.yaml 2>&1 | tee out/eqcheck.txt; \
	  test $$$${PIPESTATUS[0]} -eq 0
	touch $$@
endef

$(eval $(call level_equiv,wre_tile))
$(eval $(call level_equiv,wre_engine))

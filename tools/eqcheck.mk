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
	  DESIGN_CONFIG=$(abspath flow/$(1)$(GRADE_SUFFIX)/config.mk) WORK_HOME=$$(abspath $$($(1)_EQUIV)/synth) \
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

# Proof of one routed level, as handed off, against its RTL:
# $(call routed_equiv,LEVEL[,TOP,SYNTHESIZED NETLIST])
# The routed netlist is the flow's final one, which holds no physical-only
# cells. The hints and the reference are written as for the placed proof.
define routed_equiv
$(1)_ROUTED_EQUIV := $(BUILD)/$(1)/equiv_routed

.PHONY: $(1)-routed-equiv
$(1)-routed-equiv: $$($(1)_ROUTED_EQUIV)/passed

$$($(1)_ROUTED_EQUIV)/equiv.key: $(BUILD)/$(1)/final.def FORCE
	$$(call refresh_key,$(or $(3),$$($(1)_PLACED)/1_2_yosys.v) $(BUILD)/$(1)/final.v \
	  tools/synth.mk tools/synth.tcl tools/eqcheck/stages.tcl tools/eqcheck/routed_netlist.tcl tools/eqcheck/$(1).yaml, \
	  { $$(call flow,$(1),$$(addprefix print-,$(EQUIV_SETTINGS) PICTURE_LEFS)); $(EQCHECK_EXE) --version; })

$$($(1)_ROUTED_EQUIV)/passed: $$($(1)_ROUTED_EQUIV)/equiv.key
	rm -rf $$@ $$($(1)_ROUTED_EQUIV)/in $$($(1)_ROUTED_EQUIV)/out $$($(1)_ROUTED_EQUIV)/synth
	mkdir -p $$($(1)_ROUTED_EQUIV)/in $$($(1)_ROUTED_EQUIV)/out

# Synthesize again for the hints, and check that the netlist is the one laid out
	SYNTH_STAGES=$$(abspath $$($(1)_ROUTED_EQUIV)/in/stages) $(MAKE) --no-print-directory -f tools/synth.mk \
	  DESIGN_CONFIG=$(abspath flow/$(1)$(GRADE_SUFFIX)/config.mk) WORK_HOME=$$(abspath $$($(1)_ROUTED_EQUIV)/synth) \
	  "SYNTH_EXE=$(SYNTH_EXE) $(abspath tools/eqcheck/stages.tcl)" SYNTH_THREADS=$(EQUIV_THREADS) netlist
	cmp $(or $(3),$$($(1)_PLACED)/1_2_yosys.v) $$($(1)_ROUTED_EQUIV)/synth/synth.v

# Write the reference from the RTL, without the scan outputs
	$(SYNTH_EXE) ref --top $(or $(2),$(1)) --remove-port scan_out \
	  $$$$($$(call flow,$(1),print-SLOW_LIB_FILES) | cut -d: -f2- | xargs realpath | sed 's/^/--lib /') \
	  --findings $$($(1)_ROUTED_EQUIV)/in/ref.findings -o $$($(1)_ROUTED_EQUIV)/in/ref.v \
	  $$$$($$(call flow,$(1),print-VERILOG_FILES) | cut -d: -f2-)

# Write the routed netlist's copy without scan outputs
	EQUIV_LEFS="$$$$($$(call flow,$(1),print-PICTURE_LEFS) | cut -d: -f2-)" EQUIV_TOP=$(or $(2),$(1)) \
	ROUTED_VERILOG=$$(abspath $(BUILD)/$(1)/final.v) EQUIV_VERILOG=$$(abspath $$($(1)_ROUTED_EQUIV)/in/net.v) \
	  $$(call pnr_script,tools/eqcheck/routed_netlist.tcl)

# Complete the job with the libraries and the thread count
	{ cat tools/eqcheck/$(1).yaml; \
	  echo "liberty_files: [$$$$($$(call flow,$(1),print-SLOW_LIB_FILES) | cut -d: -f2- | xargs realpath | paste -sd,)]"; \
	  echo "threads: $(EQUIV_THREADS)"; } > $$($(1)_ROUTED_EQUIV)/job.yaml

# Prove in the real folder, because the checker refuses paths through links
	cd $$$$(realpath $$($(1)_ROUTED_EQUIV)) && $(EQCHECK_EXE) --config job.yaml 2>&1 | tee out/eqcheck.txt; \
	  test $$$${PIPESTATUS[0]} -eq 0
	touch $$@
endef

$(eval $(call routed_equiv,wre_tile))
$(eval $(call routed_equiv,wre_engine))

# A speed grade's top reads release 1.2's patched RTL from its own build, and
# its configuration finds that folder from WORK_HOME. Name it for the second
# synthesis, which runs in the proof's folder.
ifneq ($(GRADE),)
$(wre_engine_EQUIV)/passed $(wre_engine_ROUTED_EQUIV)/passed: export ECO_SOURCES := $(abspath $(BUILD)/eco/src)
endif

# The ECO'd top of release 1.2 against the patched RTL
$(eval $(call routed_equiv,wre_engine_eco,wre_engine,$(BUILD)/wre_engine_eco/synth.v))

# The routed proof against a planted fault: one AND gate of the routed copy
# turned into an OR gate, which must end in a difference (exit 1)
.PHONY: wre_tile-routed-equiv-fault
wre_tile-routed-equiv-fault: $(wre_tile_ROUTED_EQUIV)/passed
	rm -rf $(BUILD)/wre_tile/equiv_fault
	mkdir -p $(BUILD)/wre_tile/equiv_fault/out
	cp -r $(wre_tile_ROUTED_EQUIV)/in $(wre_tile_ROUTED_EQUIV)/job.yaml $(BUILD)/wre_tile/equiv_fault/
	sed -i '0,/^\( *\)AND2x2_ASAP7_75t_L /s//\1OR2x2_ASAP7_75t_L /' $(BUILD)/wre_tile/equiv_fault/in/net.v
	! cmp -s $(wre_tile_ROUTED_EQUIV)/in/net.v $(BUILD)/wre_tile/equiv_fault/in/net.v
	cd $$(realpath $(BUILD)/wre_tile/equiv_fault) && $(EQCHECK_EXE) --config job.yaml > out/eqcheck.txt 2>&1; \
	  code=$$?; grep -i verdict out/eqcheck.txt; \
	  if [ $$code -eq 1 ]; then echo "PASS  the planted gate fails the proof"; \
	  else echo "FAIL  the planted gate ended with exit $$code"; exit 1; fi

# Hand-off views of the engine macro

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_TOP_DIR := $(wre_engine_DIR)
HANDOFF_TOP_EQUIV := wre_engine-routed-equiv
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_THREADS := 2
HANDOFF_JOBS := 2
HANDOFF_KEEPOUT_UM := 40
HANDOFF_MODES := func shift
HANDOFF_REUSE_FLAT ?=

# Committed views of release 1.1, and of release 1.4 at the 1.25 GHz grade
HANDOFF_VIEWS := views
ifeq ($(GRADE),g1250)
HANDOFF_VIEWS := views/1.4
else ifneq ($(GRADE),)
HANDOFF_VIEWS = $(error no committed views are named for the speed grade $(GRADE))
endif

# Suffix of the constraints that the views are evaluated under: the grade's,
# or the base clock's for base-handoff-sdc below
HANDOFF_CLOCK_SUFFIX = $(GRADE_SUFFIX)

HANDOFF_SMALL := wre_engine.lef wre_engine_ss.lib wre_engine_ff.lib wre_engine.func.sdc wre_engine.shift.sdc
HANDOFF_LARGE := wre_engine.gds wre_engine.v wre_engine.spef wre_tile.spef
HANDOFF_RECORDINGS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(mode).slow.tcl $(HANDOFF_DIR)/sdc/$(mode).fast.tcl)

# Files and settings that the views read. The constraints source the
# port-budget procedures of sign-off, so that file counts as an input too.
HANDOFF_INPUTS := $(HANDOFF_TOP_DIR)/final.def $(HANDOFF_TOP_DIR)/final.v $(HANDOFF_TOP_DIR)/final.spef \
  $(HANDOFF_TOP_DIR)/final.gds $(wre_tile_DIR)/final.def $(wre_tile_DIR)/final.v $(wre_tile_DIR)/final.spef \
  $(foreach mode,$(HANDOFF_MODES),constraints/wre_engine$(HANDOFF_CLOCK_SUFFIX).$(mode).sdc) /opt/signoff/sdc.tcl \
  flow/handoff.mk flow/handoff_sdc.tcl flow/handoff_sdc_write.tcl flow/handoff_lef.tcl flow/handoff_model.tcl \
  flow/handoff_model_calibrate.py scripts/model_figures.tcl scripts/check_models.py flow/handoff_gds.py
HANDOFF_TOP_SETTINGS := PICTURE_LEFS SLOW_LIB_FILES FAST_LIB_FILES GDS_ALLOW_EMPTY MAX_ROUTING_LAYER
HANDOFF_TILE_SETTINGS := SLOW_LIB_FILES FAST_LIB_FILES

# Name the routed layouts that a view comes from
handoff_origin = the routed top (final.def sha256 $$(sha256sum $(HANDOFF_TOP_DIR)/final.def | cut -c1-8)) \
  and tile (final.def sha256 $$(sha256sum $(wre_tile_DIR)/final.def | cut -c1-8))

.PHONY: handoff handoff-check handoff-faults handoff-commit handoff-sums handoff-lef-check handoff-gds-check \
  handoff-netlist-check handoff-model-check handoff-sdc-check
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SMALL) $(HANDOFF_LARGE))

# Key of the routed levels, constraints, scripts, libraries and tool versions
$(HANDOFF_DIR)/handoff.key: $(HANDOFF_TOP_DIR)/final.def $(wre_tile_DIR)/final.def FORCE
	$(call refresh_key,$(HANDOFF_INPUTS), { $(call flow,wre_engine,$(addprefix print-,$(HANDOFF_TOP_SETTINGS))); \
	  $(call flow,wre_tile,$(addprefix print-,$(HANDOFF_TILE_SETTINGS))); $(OPENROAD) -version; })

# Netlist of the top with the tile's, and each level's parasitics
$(HANDOFF_DIR)/wre_engine.v: $(HANDOFF_DIR)/handoff.key
	cat $(wre_tile_DIR)/final.v $(HANDOFF_TOP_DIR)/final.v > $@

$(HANDOFF_DIR)/wre_engine.spef: $(HANDOFF_DIR)/handoff.key
	cp $(HANDOFF_TOP_DIR)/final.spef $@

$(HANDOFF_DIR)/wre_tile.spef: $(HANDOFF_DIR)/handoff.key
	cp $(wre_tile_DIR)/final.spef $@

# Merged layout, with the memories' cells defined empty
$(HANDOFF_DIR)/wre_engine.gds: $(HANDOFF_DIR)/handoff.key
	python3 flow/handoff_gds.py --gds $(HANDOFF_TOP_DIR)/final.gds --out $@ \
	  --empty "$$($(call flow,wre_engine,print-GDS_ALLOW_EMPTY) | cut -d: -f2- | sed 's/^ *//')"

# Abstract of the routed top
$(HANDOFF_DIR)/wre_engine.lef: $(HANDOFF_DIR)/handoff.key
	HANDOFF_LEFS="$(call flow_value,wre_engine,PICTURE_LEFS)" HANDOFF_DEF=$(HANDOFF_TOP_DIR)/final.def \
	HANDOFF_TOP_LAYER="$$($(call flow,wre_engine,print-MAX_ROUTING_LAYER) | cut -d: -f2- | tr -d ' ')" \
	HANDOFF_KEEPOUT_UM=$(HANDOFF_KEEPOUT_UM) HANDOFF_ORIGIN="$(handoff_origin)" HANDOFF_OUT=$@ \
	  $(OPENROAD) -exit -no_init -threads 1 flow/handoff_lef.tcl

# Constraints of each mode as evaluated at each corner, on the routed top
# with the tile's views, as sign-off reads them
$(HANDOFF_RECORDINGS): $(HANDOFF_DIR)/sdc/%.tcl: $(HANDOFF_DIR)/handoff.key
	mkdir -p $(dir $@)
	stem=$*; mode=$${stem%.*}; corner=$${stem#*.}; \
	if [ $$corner = slow ]; then libs="$(call flow_value,wre_engine,SLOW_LIB_FILES)"; \
	else libs="$(call flow_value,wre_engine,FAST_LIB_FILES)"; fi; \
	HANDOFF_LEFS="$(call flow_value,wre_engine,PICTURE_LEFS)" HANDOFF_LIBS="$$libs" \
	HANDOFF_DEF=$(HANDOFF_TOP_DIR)/final.def HANDOFF_SPEF=$(HANDOFF_TOP_DIR)/final.spef \
	HANDOFF_SDC=constraints/wre_engine$(HANDOFF_CLOCK_SUFFIX).$$mode.sdc HANDOFF_CORNER=$$corner HANDOFF_OUT=$@ \
	  $(OPENROAD) -exit -no_init -threads 1 flow/handoff_sdc.tcl > $(basename $@).log 2>&1 \
	  || { tail -n 20 $(basename $@).log; exit 1; }
	grep '^handoff sdc' $(basename $@).log

# Plain constraints, with the budgets counted from the clock ports
$(HANDOFF_DIR)/wre_engine.%.sdc: $(HANDOFF_DIR)/sdc/%.slow.tcl $(HANDOFF_DIR)/sdc/%.fast.tcl
	HANDOFF_SLOW=$(word 1,$^) HANDOFF_FAST=$(word 2,$^) HANDOFF_SOURCE=constraints/wre_engine$(HANDOFF_CLOCK_SUFFIX).$*.sdc \
	HANDOFF_TITLE="Engine top, $* mode, evaluated on $(handoff_origin)" HANDOFF_OUT=$@ \
	  tclsh flow/handoff_sdc_write.tcl

# Timing models of the func mode, one corner a session, from the flat macro.
# The thread count is fixed, so that a rebuild writes the same figures. The
# model writer can ask less than the flat timing at an input whose paths
# cross non-unate cells (res_ready in release 1.1, 6.5 ps at SS), so each
# input check that does is raised to the flat figure.
HANDOFF_CALIBRATE_DIR := $(HANDOFF_DIR)/calibrate
$(HANDOFF_DIR)/wre_engine_ss.lib $(HANDOFF_DIR)/wre_engine_ff.lib: override THREADS := $(HANDOFF_THREADS)
$(HANDOFF_DIR)/wre_engine_%.lib: $(HANDOFF_DIR)/wre_engine.func.sdc $(HANDOFF_DIR)/wre_engine.v \
  $(HANDOFF_DIR)/wre_engine.spef $(HANDOFF_DIR)/wre_tile.spef
	mkdir -p $(HANDOFF_CALIBRATE_DIR)
	if [ $* = ss ]; then libs="$(call flat_libs,SLOW)"; corner=SS; \
	else libs="$(call flat_libs,FAST)"; corner=FF; fi; \
	HANDOFF_LIBS="$$libs" HANDOFF_NETLIST=$(HANDOFF_DIR)/wre_engine.v \
	HANDOFF_TOP_SPEF=$(HANDOFF_DIR)/wre_engine.spef HANDOFF_TILE_SPEF=$(HANDOFF_DIR)/wre_tile.spef \
	HANDOFF_SDC=$< HANDOFF_LIBERTY=$(HANDOFF_CALIBRATE_DIR)/$(notdir $@) \
	HANDOFF_ORIGIN="func mode at $$corner, from $(handoff_origin)" \
	  $(call pnr_script,flow/handoff_model.tcl) > $(basename $@).log 2>&1 || { tail -n 20 $(basename $@).log; exit 1; }
	grep '^handoff model' $(basename $@).log
	if [ $* = ss ]; then libs="$(call flat_libs,SLOW)"; else libs="$(call flat_libs,FAST)"; fi; \
	VIEW=flat OUT=$(HANDOFF_CALIBRATE_DIR)/flat_$*.tsv LIBS="$$libs" NETLIST=$(HANDOFF_DIR)/wre_engine.v \
	TOP_SPEF=$(HANDOFF_DIR)/wre_engine.spef TILE_SPEF=$(HANDOFF_DIR)/wre_tile.spef SDC=$< \
	  sta -no_init -exit -threads $(HANDOFF_THREADS) scripts/model_figures.tcl \
	  > $(HANDOFF_CALIBRATE_DIR)/flat_$*.log 2>&1 || { tail -n 20 $(HANDOFF_CALIBRATE_DIR)/flat_$*.log; exit 1; }
	set -o pipefail; CHECK_THREADS=$(HANDOFF_THREADS) python3 flow/handoff_model_calibrate.py \
	  --model $(HANDOFF_CALIBRATE_DIR)/$(notdir $@) --flat-figures $(HANDOFF_CALIBRATE_DIR)/flat_$*.tsv \
	  --netlist $(HANDOFF_DIR)/wre_engine.v --sdc $< --work $(HANDOFF_CALIBRATE_DIR) --exempt rst_n presetn \
	  --out $@ | tee -a $(basename $@).log

# Copy the small views, to be committed
handoff-commit: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SMALL))
	mkdir -p $(HANDOFF_VIEWS)
	cp $^ $(HANDOFF_VIEWS)/

# Print the checksum of every view, for the release notes
handoff-sums: handoff
	cd $(HANDOFF_DIR) && sha256sum $(sort $(HANDOFF_SMALL) $(HANDOFF_LARGE))

# Checks of the views, each with its log in the check folder. A single check
# judges the views as they stand and builds nothing, so a missing view fails it.
handoff-check: handoff
	$(MAKE) --no-print-directory --keep-going handoff-lef-check handoff-gds-check handoff-netlist-check \
	  handoff-model-check handoff-sdc-check wre_tile-routed-equiv $(HANDOFF_TOP_EQUIV)

handoff_check_env = HANDOFF_DIR=$(HANDOFF_DIR) TECH_LEF="$(call flow_value,wre_engine,TECH_LEF)" \
  TOP_LEFS="$(call flow_value,wre_engine,PICTURE_LEFS)" TILE_LEFS="$(call flow_value,wre_tile,PICTURE_LEFS)" \
  TOP_DEF=$(HANDOFF_TOP_DIR)/final.def SLOW_LIBS="$(call flat_libs,SLOW)" FAST_LIBS="$(call flat_libs,FAST)" \
  TOP_SLOW_LIBS="$(call flow_value,wre_engine,SLOW_LIB_FILES)" TOP_FAST_LIBS="$(call flow_value,wre_engine,FAST_LIB_FILES)" \
  TOP_LAYER="$$($(call flow,wre_engine,print-MAX_ROUTING_LAYER) | cut -d: -f2- | tr -d ' ')" \
  GDS_EMPTY="$$($(call flow,wre_engine,print-GDS_ALLOW_EMPTY) | cut -d: -f2- | sed 's/^ *//')" \
  CHECK_THREADS=$(HANDOFF_THREADS) CHECK_JOBS=$(HANDOFF_JOBS) HANDOFF_REUSE_FLAT=$(HANDOFF_REUSE_FLAT) \
  CLOCK_SUFFIX=$(HANDOFF_CLOCK_SUFFIX)

handoff-lef-check handoff-gds-check handoff-netlist-check handoff-model-check handoff-sdc-check: \
  handoff-%-check:
	mkdir -p $(HANDOFF_CHECK_DIR)
	set -o pipefail; $(handoff_check_env) scripts/handoff_check.sh $* | tee $(HANDOFF_CHECK_DIR)/$*.log

# Each check against its planted faults, after the checks on the clean views,
# whose timing the faults reuse
handoff-faults:
	mkdir -p $(HANDOFF_CHECK_DIR)
	set -o pipefail; $(handoff_check_env) python3 tests/handoff_faults.py | tee $(HANDOFF_CHECK_DIR)/faults.log
	set -o pipefail; $(MAKE) --no-print-directory wre_tile-routed-equiv-fault | tee -a $(HANDOFF_CHECK_DIR)/faults.log

# The grade's abstract against the pins of release 1.2, which it replaces
.PHONY: handoff-pins
handoff-pins:
	test "$(GRADE)" = g1250 || { echo "handoff-pins compares the g1250 grade's pins; run it with GRADE=g1250"; exit 2; }
	python3 tests/lef_pins_equal.py views/1.2/wre_engine.lef $(HANDOFF_DIR)/wre_engine.lef

# Constraints of the grade's layout at the base clock of 1.11 GHz, for a chip
# that runs release 1.4 there: make GRADE=g1250 base-handoff-sdc, then
# base-handoff-sdc-check and base-handoff-sdc-commit (into views/1.4/base)
HANDOFF_BASE_DIR = $(BUILD)/handoff_base
HANDOFF_BASE_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BASE_DIR)/wre_engine.$(mode).sdc)
handoff_base = $(MAKE) --no-print-directory HANDOFF_CLOCK_SUFFIX= HANDOFF_DIR=$(HANDOFF_BASE_DIR) $(1)

.PHONY: base-handoff-sdc base-handoff-sdc-check base-handoff-sdc-commit
base-handoff-sdc:
	$(call handoff_base,$(HANDOFF_BASE_SDC))

base-handoff-sdc-check: base-handoff-sdc
	$(call handoff_base,handoff-sdc-check)

base-handoff-sdc-commit: base-handoff-sdc
	mkdir -p $(HANDOFF_VIEWS)/base
	cp $(HANDOFF_BASE_SDC) $(HANDOFF_VIEWS)/base/

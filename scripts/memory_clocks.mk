# Memory clock arrival against the registers' mean, both routed levels

MEMORY_CLOCK_LIMIT_PS := 40
MEMORY_CLOCKS_DIR = $(BUILD)/checks

# Run the check on a level at a corner:
# $(call memory_clocks,LEVEL,SLOW or FAST,corner,SDC,extra Liberty,limit)
memory_clocks = LEVEL=$(1) CORNER=$(3) MEMORY_CLOCK_LIMIT_PS=$(6) SDC=$(4) \
  LIBS="$(call flow_value,$(1),$(2)_LIB_FILES) $(5)" \
  NETLIST=$(BUILD)/$(1)/final.v SPEF=$(BUILD)/$(1)/final.spef \
  sta -threads 2 -no_init -exit scripts/memory_clocks.tcl

.PHONY: memory-clocks memory-clocks-fault
memory-clocks:
	mkdir -p $(MEMORY_CLOCKS_DIR)
	set -o pipefail; { \
	  $(call memory_clocks,wre_tile,SLOW,slow,constraints/wre_tile$(GRADE_SUFFIX).sdc,,$(MEMORY_CLOCK_LIMIT_PS)) && \
	  $(call memory_clocks,wre_tile,FAST,fast,constraints/wre_tile$(GRADE_SUFFIX).sdc,,$(MEMORY_CLOCK_LIMIT_PS)) && \
	  $(call memory_clocks,wre_engine,SLOW,slow,constraints/wre_engine$(GRADE_SUFFIX).func.sdc,,$(MEMORY_CLOCK_LIMIT_PS)) && \
	  $(call memory_clocks,wre_engine,FAST,fast,constraints/wre_engine$(GRADE_SUFFIX).func.sdc,,$(MEMORY_CLOCK_LIMIT_PS)); \
	} 2>&1 | grep -v '^Warning' | tee $(MEMORY_CLOCKS_DIR)/memory_clocks.log

# The same check with a limit that the tile's memory misses must fail
memory-clocks-fault:
	mkdir -p $(MEMORY_CLOCKS_DIR)
	set -o pipefail; if $(call memory_clocks,wre_tile,SLOW,slow,constraints/wre_tile$(GRADE_SUFFIX).sdc,,10) \
	  > $(MEMORY_CLOCKS_DIR)/memory_clocks.fault.log 2>&1; then \
	  echo "FAIL  memory-clocks passed a 10 ps limit"; exit 1; fi; \
	grep -q '^MEMORY CLOCKS FAIL' $(MEMORY_CLOCKS_DIR)/memory_clocks.fault.log && \
	  echo "PASS  memory-clocks fails a 10 ps limit" || { echo "FAIL  memory-clocks did not judge the 10 ps limit"; exit 1; }

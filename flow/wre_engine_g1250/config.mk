# Engine top, speed grade 1.25 GHz (release 1.4)

include $(dir $(lastword $(MAKEFILE_LIST)))../wre_engine/config.mk

# Patched copies of the RTL in the grade's own build, and the grade's constraints
ECO_SOURCES ?= $(dir $(WORK_HOME))eco/src
export VERILOG_FILES := $(addprefix $(ECO_SOURCES)/,$(shell cat $(TOP_FLOW_DIR)/rtl.f))
export SDC_FILE = $(PROJECT_ROOT)/constraints/wre_engine_g1250.func.sdc

# Layout margin on the compute ports' budgets, in ps (constraints file)
export SDC_PORT_MARGIN = 30

# Placement: the nets between ports and tiles on the upper layers
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/tools/hooks/long_nets.tcl
export SCAN_STITCH_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export LONG_NET_LAYERS = M5-M7

# Pins exactly where release 1.2 has them
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_from_lef.tcl
export PIN_LEF = $(PROJECT_ROOT)/views/1.2/wre_engine.lef

# ECO stage: take the hold buffers that earlier stages left beyond need off
# the ends under 50 ps, keeping 10 ps over the hold margin at each corner
export PRE_ECO_TCL = $(FLOW_DIR)/trim_hold.tcl
export TRIM_SETUP_BELOW = 50
export TRIM_HOLD_GUARD = 10

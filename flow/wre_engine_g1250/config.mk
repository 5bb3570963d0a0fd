# Engine top, speed grade 1.25 GHz, with the function of release 1.2

include $(dir $(lastword $(MAKEFILE_LIST)))../wre_engine/config.mk

# Patched copies of the RTL in the grade's own build, and the grade's constraints
ECO_SOURCES ?= $(dir $(WORK_HOME))eco/src
export VERILOG_FILES := $(addprefix $(ECO_SOURCES)/,$(shell cat $(TOP_FLOW_DIR)/rtl.f))
export SDC_FILE = $(PROJECT_ROOT)/constraints/wre_engine_g1250.func.sdc

# Placement: the nets between ports and tiles on the upper layers
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/tools/hooks/long_nets.tcl
export SCAN_STITCH_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export LONG_NET_LAYERS = M5-M7

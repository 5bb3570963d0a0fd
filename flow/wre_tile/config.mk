# Solver tile

export DESIGN_NAME = wre_tile
export DESIGN_NICKNAME = wre_tile
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Sources and constraints
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell cat $(FLOW_DIR)/wre_tile/rtl.f))
export SDC_FILE = $(PROJECT_ROOT)/constraints/wre_tile.sdc

# Waveform memory
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MACRO_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
MACRO_FAST_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
MACRO_TYPICAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile_64x64

# Floorplan, from the scanned netlist
export CORE_ASPECT = 1.3
-include $(WORK_HOME)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/floorplan/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/wre_tile/pins.tcl
export PDN_TCL = $(FLOW_DIR)/wre_tile/pdn.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.72

# Picture, lanes 0 to 2 and the register file
export PICTURE_GROUPS = g_lane??0* g_lane??1* g_lane??2* u_regfile.*

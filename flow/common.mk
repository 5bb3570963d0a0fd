# Flow settings shared by both levels

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(PROJECT_ROOT)/flow

# Platform and cells
export PLATFORM = asap7
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_TYPICAL_LIBS)
export ADDITIONAL_LEFS += $(MACRO_LEFS)

# Flops without a scan twin stay out, like the platform's small cells. The
# platform sets this list itself, so it is overridden here. The small cells
# are barred by family, so that the delay cells (HB*xp67) stay free for hold
# repair: with BUFx2 alone, the shift paths of the tile took 3,004 hold
# buffers, 9.2% of its cell area.
SMALL_CELLS = A2O1A1*xp* AOI*xp* OAI*xp* O2A1O1*xp* NAND*xp* NOR*xp* INVxp* HAxp* MAJIxp* \
  XNOR2xp* XOR2xp*
override export DONT_USE_CELLS = *x1p*_ASAP7* $(addsuffix _ASAP7*,$(SMALL_CELLS)) \
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# Buffer the ports with BUFx2, because port buffering would otherwise take
# the smallest delay cell
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L

# Synthesis
export SYNTH_EFFORT = medium

# Floorplan
export CORE_UTILIZATION_TARGET = 0.66
export CORE_MARGIN_UM = 1.08
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PROJECT_SDC = $(SDC_FILE)

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(WORK_HOME)/floorplan/guides.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/release_guides.tcl
export GUIDE_DENSITY = 0.66
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Constraints in the flow leave scan enable free, so that every stage
# repairs hold on the shift paths as well
export SDC_SCAN_EN_FREE = 1

# Clock tree: the memories hang on the register tree, and the ports are timed
# again from the tree's mean arrival before repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/memory_clocks_off.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 10

# Final report
export SKIP_REPORT_METRICS = 1

# Pictures
export PICTURE_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
export PICTURE_WIDTH = 400

# Settings of the floorplan script
FLOORPLAN_ARGS = --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
  --utilization $(CORE_UTILIZATION_TARGET) --aspect $(CORE_ASPECT) --margin $(CORE_MARGIN_UM) \
  --macro-halo $(MACRO_ROWS_HALO_X) --site $(PLACE_SITE) --guide-density $(GUIDE_DENSITY)

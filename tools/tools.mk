# Tool commands

# Synthesis is gatesyn, and laypnr runs the flow's layout scripts
SYNTH_EXE := $(shell command -v gatesyn)
PNR_EXE := $(shell command -v laypnr)
OPENROAD := $(shell command -v openroad)

TOOL_VERSIONS = $(shell $(SYNTH_EXE) --version; $(PNR_EXE) --version)

# Synthesize a level, or print its settings: $(call synthesize,LEVEL,TARGETS)
synthesize = $(MAKE) --no-print-directory -f tools/synth.mk \
  DESIGN_CONFIG=$(abspath flow/$(1)$(GRADE_SUFFIX)/config.mk) WORK_HOME=$(abspath $(BUILD)/$(1)) \
  SYNTH_EXE=$(SYNTH_EXE) SYNTH_THREADS=$(THREADS) $(2)

# Run stages of the flow on a level: $(call flow,LEVEL,TARGETS)
flow = $(call flow_at,$(1),$(abspath $(BUILD)/$(1)),$(2))

# Run stages of the flow on a level in another folder, such as a scratch
# copy: $(call flow_at,LEVEL,FOLDER,TARGETS)
flow_at = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)$(GRADE_SUFFIX)/config.mk) WORK_HOME=$(2) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) $(3)

# Run a script in the router's shell: $(call pnr_script,SCRIPT)
pnr_script = $(PNR_EXE) -exit -no_init -threads $(THREADS) $(1)

# Run a script in the open tool's Python: $(call open_python,SCRIPT ARGUMENTS)
open_python = $(OPENROAD) -python -exit $(1)

# Draw a layout without a display: $(call open_picture,SCRIPT)
open_picture = QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_init $(1)

# Options of the router's repair in the ECO stage (flow/eco.tcl). Setup is
# repaired by sizing alone first, then with buffers on failing paths only,
# and hold only at ends under the margin. Other cells stay where they are.
export ECO_SIZING_ARGS = -sequence {size vt_swap}
export ECO_BUFFERING_ARGS = -few_cells -skip_cell_moves
export ECO_HOLD_ARGS = -skip_cell_moves -hold_missed_only

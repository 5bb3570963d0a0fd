# Engine top of release 1.2, made by a functional ECO on release 1.1's routed top

include $(dir $(lastword $(MAKEFILE_LIST)))../wre_engine/config.mk

# Synthesis reads the patched copies of the RTL
ECO_SOURCES ?= $(PROJECT_ROOT)/build/eco/src
export VERILOG_FILES := $(addprefix $(ECO_SOURCES)/,$(shell cat $(TOP_FLOW_DIR)/rtl.f))

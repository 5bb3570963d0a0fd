# Solver tile, speed grade 1.25 GHz

include $(dir $(lastword $(MAKEFILE_LIST)))../wre_tile/config.mk

# Constraints of the grade
export SDC_FILE = $(PROJECT_ROOT)/constraints/wre_tile_g1250.sdc

# Outline, grid and memory place of release 1.2
FLOORPLAN_ARGS += --die 71.604 55.080

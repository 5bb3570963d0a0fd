# Planted faults of the ECO patch script

ECO_PATCH_CHECKS_DIR ?= $(BUILD)/eco_patch_checks

# The built netlists, DEF and patch are no prerequisites, so that the checks
# never start the flow. A missing one fails them. The good case must match
# the patch that the flow last wrote in $(BUILD)/wre_engine_eco/patch.
.PHONY: eco-patch-checks
eco-patch-checks:
	mkdir -p $(ECO_PATCH_CHECKS_DIR)
	set -o pipefail; python3 tests/eco_patch_checks.py --build $(BUILD) --work $(ECO_PATCH_CHECKS_DIR)/cases \
	  --lef $(call eco_flow_value,SC_LEF) $(call eco_flow_value,ADDITIONAL_LEFS) \
	  --liberty $(call eco_flow_value,SLOW_LIB_FILES) | tee $(ECO_PATCH_CHECKS_DIR)/checks.log

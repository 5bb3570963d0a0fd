# Clock tree, routing and final layout of a level

CTS_SETTINGS := SDC_SCAN_EN_FREE SDC_PORT_MARGIN PROJECT_SDC SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS \
  PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING CTS_BUF_LIST CTS_ARGS CTS_CLUSTER_SIZE \
  CTS_CLUSTER_DIAMETER HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
GRT_SETTINGS := SDC_SCAN_EN_FREE SDC_PORT_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER FASTROUTE_TCL \
  ROUTING_LAYER_ADJUSTMENT PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL SKIP_INCREMENTAL_REPAIR \
  HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
ROUTE_SETTINGS := DETAILED_ROUTE_ARGS PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL \
  SKIP_ANTENNA_REPAIR_POST_DRT MAX_REPAIR_ANTENNAS_ITER_DRT FILL_CELLS
ECO_SETTINGS := SDC_SCAN_EN_FREE SDC_PORT_MARGIN SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS RCX_RULES \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SLEW_MARGIN CAP_MARGIN TNS_END_PERCENT SKIP_PIN_SWAP \
  SKIP_GATE_CLONING SKIP_BUFFER_REMOVAL SKIP_LAST_GASP SKIP_VT_SWAP MATCH_CELL_FOOTPRINT \
  DETAILED_ROUTE_ARGS OR_SEED FILL_CELLS PRE_ECO_TCL SKIP_ECO_REPAIR ECO_SIZING_ARGS \
  ECO_BUFFERING_ARGS ECO_HOLD_ARGS TRIM_SETUP_BELOW TRIM_HOLD_GUARD
FINAL_SETTINGS := PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL FILL_CONFIG GDS_ALLOW_EMPTY \
  ADDITIONAL_GDS

# Stages after placement: $(call backend_stages,LEVEL)
# Each stage starts from the database that the one before saved, so a change
# reruns only its own stage and those after it.
define backend_stages
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-routed-picture
$(1)-cts: $$($(1)_DIR)/cts.done
$(1)-grt: $$($(1)_DIR)/grt.done
$(1)-route: $$($(1)_DIR)/route.done
$(1)-eco: $$($(1)_DIR)/eco.done
$(1)-final: $$($(1)_DIR)/final.def
$(1)-routed-picture: doc/images/$(1)$(GRADE_SUFFIX)_routed.png

# Clock tree, with timing repaired in the hook after it
$$($(1)_DIR)/cts.key: $$($(1)_DIR)/placed.def FORCE
	$$(call refresh_key,$$($(1)_RESULTS)/3_place.odb, \
	  $$(call flow,$(1),$$(addprefix print-,$$(CTS_SETTINGS))))

$$($(1)_DIR)/cts.done: $$($(1)_DIR)/cts.key
	$$(call flow,$(1),do-cts)
	touch $$@

# Global route, with repair from its parasitics
$$($(1)_DIR)/grt.key: $$($(1)_DIR)/cts.done FORCE
	$$(call refresh_key,$$($(1)_RESULTS)/4_cts.odb, \
	  $$(call flow,$(1),$$(addprefix print-,$$(GRT_SETTINGS))))

$$($(1)_DIR)/grt.done: $$($(1)_DIR)/grt.key
	$$(call flow,$(1),do-grt)
	touch $$@

# Detailed route and filler cells
$$($(1)_DIR)/route.key: $$($(1)_DIR)/grt.done FORCE
	$$(call refresh_key,$$($(1)_RESULTS)/5_1_grt.odb, \
	  $$(call flow,$(1),$$(addprefix print-,$$(ROUTE_SETTINGS))))

$$($(1)_DIR)/route.done: $$($(1)_DIR)/route.key
	$$(call flow,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $$@

# Repair of what the routed layout still misses, with the changed nets
# routed again (flow/eco.tcl)
$$($(1)_DIR)/eco.key: $$($(1)_DIR)/route.done FORCE
	$$(call refresh_key,$$($(1)_RESULTS)/5_route.odb $$($(1)_RESULTS)/5_route.sdc flow/eco.tcl, \
	  $$(call flow,$(1),$$(addprefix print-,$$(ECO_SETTINGS))))

$$($(1)_DIR)/eco.done: $$($(1)_DIR)/eco.key
	$$(call flow,$(1),run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco)
	touch $$@

# Final report, extraction and the merged GDS. The final stage starts from
# the ECO's database, which takes the place of the flow's own density fill
# step, a plain copy while USE_FILL is 0.
$$($(1)_DIR)/final.key: $$($(1)_DIR)/eco.done FORCE
	$$(call refresh_key,$$($(1)_RESULTS)/5_4_eco.odb, \
	  $$(call flow,$(1),$$(addprefix print-,$$(FINAL_SETTINGS) USE_FILL)))

$$($(1)_DIR)/final.def: $$($(1)_DIR)/final.key
	test "$$$$($$(call flow,$(1),print-USE_FILL) | cut -d' ' -f2)" = 0
	cp $$($(1)_RESULTS)/5_4_eco.odb $$($(1)_RESULTS)/6_1_fill.odb
	$$(call flow,$(1),do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds)
	cp $$($(1)_RESULTS)/6_final.v $$($(1)_DIR)/final.v
	cp $$($(1)_RESULTS)/6_final.spef $$($(1)_DIR)/final.spef
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_DIR)/final.sdc
	cp $$($(1)_RESULTS)/6_final.gds $$($(1)_DIR)/final.gds
	cp $$($(1)_RESULTS)/6_final.def $$@

# Picture of the routed level, generated from its DEF
doc/images/$(1)$(GRADE_SUFFIX)_routed.png: $$($(1)_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$$< PICTURE_PNG=$$@ \
	PICTURE_LEFS="$$$$($$(call flow,$(1),print-PICTURE_LEFS) | cut -d: -f2-)" \
	PICTURE_GROUPS="$$$$($$(call flow,$(1),print-PICTURE_GROUPS) | cut -d: -f2-)" \
	PICTURE_WIDTH="$$$$($$(call flow,$(1),print-PICTURE_WIDTH) | cut -d: -f2-)" \
	  $$(call open_picture,flow/picture.tcl)
endef

$(eval $(call backend_stages,wre_tile))
$(eval $(call backend_stages,wre_engine))

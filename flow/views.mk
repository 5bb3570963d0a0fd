# Tile views for the top

wre_tile_VIEWS := $(wre_tile_DIR)/views
wre_tile_VIEWS_DB := $(wre_tile_RESULTS)/6_final.odb
wre_tile_VIEWS_SPEF := $(wre_tile_DIR)/final.spef

# Settings that the views read
VIEWS_SETTINGS := PLATFORM_DIR SDC_FILE SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES

.PHONY: views wre_tile-views
views: wre_tile-views
wre_tile-views: $(addprefix $(wre_tile_VIEWS)/,wre_tile.lef wre_tile_ss.lib wre_tile_tt.lib wre_tile_ff.lib)

# Write one corner in a session of its own: $(call tile_views,LIBRARY SETTING,LIBERTY,MORE VARIABLES).
# With both corners loaded, the fast model would get the slow clock-to-output.
tile_views = VIEWS_DB=$(wre_tile_VIEWS_DB) VIEWS_SPEF=$(wre_tile_VIEWS_SPEF) VIEWS_SDC=constraints/wre_tile$(GRADE_SUFFIX).sdc \
  PLATFORM_DIR=$$($(call flow,wre_tile,print-PLATFORM_DIR) | cut -d' ' -f2-) \
  VIEWS_LIBS="$$($(call flow,wre_tile,print-$(1)) | cut -d' ' -f2-)" VIEWS_LIBERTY=$(2) $(3) \
  $(call pnr_script,flow/views.tcl)

# Views from the routed tile and its parasitics
$(wre_tile_DIR)/views.key: $(wre_tile_DIR)/final.def FORCE
	$(call refresh_key,$(wre_tile_VIEWS_DB) $(wre_tile_VIEWS_SPEF) flow/views.tcl, \
	  $(call flow,wre_tile,$(addprefix print-,$(VIEWS_SETTINGS))))

$(wre_tile_VIEWS)/wre_tile.lef $(wre_tile_VIEWS)/wre_tile_ss.lib &: $(wre_tile_DIR)/views.key
	mkdir -p $(wre_tile_VIEWS)
	$(call tile_views,SLOW_LIB_FILES,$(wre_tile_VIEWS)/wre_tile_ss.lib,VIEWS_LEF=$(wre_tile_VIEWS)/wre_tile.lef)

$(wre_tile_VIEWS)/wre_tile_ff.lib: $(wre_tile_DIR)/views.key
	mkdir -p $(wre_tile_VIEWS)
	$(call tile_views,FAST_LIB_FILES,$@)

$(wre_tile_VIEWS)/wre_tile_tt.lib: $(wre_tile_DIR)/views.key
	mkdir -p $(wre_tile_VIEWS)
	$(call tile_views,TYPICAL_LIB_FILES,$@)

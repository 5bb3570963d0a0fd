# Hand-off views of a hardened level

set liberty $::env(VIEWS_LIBERTY)
set platform $::env(PLATFORM_DIR)

# Read one corner's cells and the level
source $platform/liberty_suppressions.tcl
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)
utl::info FLW 960 "views: [llength $::env(VIEWS_LIBS)] libraries for [file tail $liberty]"

# Read the routed level's parasitics and constraints, without port drivers,
# with the clock propagated through its tree
read_spef $::env(VIEWS_SPEF)
set ::env(SDC_PORT_DRIVERS) 0
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Release scan enable, which func mode holds at 0. The views then carry the
# scan paths as well, so that the top can time its shift mode through them.
unset_case_analysis [get_ports scan_en]

# Write the timing model of this corner
write_timing_model -library_name [file rootname [file tail $liberty]] $liberty
utl::info FLW 961 "views: wrote $liberty"

# Write the abstract, every routing layer closed over the die
if {[info exists ::env(VIEWS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  utl::info FLW 962 "views: wrote $::env(VIEWS_LEF), $width x $height um, [llength [$block getBTerms]] pins"
}

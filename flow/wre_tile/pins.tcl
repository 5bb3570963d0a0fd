# Pins on the south edge

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Keep the pins clear of the macros that stand at the south edge
set west [$die xMin]
set east [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] - [$die yMin] < 5 * $dbu} {
      set east [expr {min($east, [$box xMin] - 2 * $dbu)}]
    }
  }
}
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set range "[expr {double($west) / $dbu}]-[expr {double($east) / $dbu}]"
set_io_pin_constraint -region bottom:$range -pin_names $ports
utl::info FLW 931 "pins: [llength $ports] ports on the south edge at $range um"

# Engine top macros and blockages

source $::env(WORK_HOME)/floorplan/geometry.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc place_at {inst place} {
  lassign $place x y turn
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $turn
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "Placed %s at (%.3f, %.3f) %s" [$inst getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $turn]
}

# Sort the macros by master
set tiles {}
set sources {}
set starts {}
set configs {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    wre_tile { lappend tiles $inst }
    fakeram_256x64 { lappend sources $inst }
    fakeram7_128x64 { lappend starts $inst }
    fakeram7_64x28 { lappend configs $inst }
  }
}
if {[llength $tiles] != 12 || [llength $sources] != 3 || [llength $starts] != 1 || [llength $configs] != 1} {
  utl::error FLW 920 "macros: found [llength $tiles] tiles and [llength $sources] + [llength $starts] + [llength $configs] memories"
}

# Place each tile in the slot of its index
foreach inst $tiles {
  if {![regexp {g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 921 "macros: no tile index in [$inst getName]"
  }
  place_at $inst [dict get $tile_places $index]
}

# Place the source memories in the order of their names
set index 0
foreach name [lsort [lmap inst $sources { $inst getName }]] {
  place_at [$block findInst $name] [dict get $memory_places source$index]
  incr index
}

# Place the window-start and coupling memories
place_at [lindex $starts 0] [dict get $memory_places start]
place_at [lindex $configs 0] [dict get $memory_places config]

# Block cells and every routing layer up to M7 in the keep-out
lassign $keepout x0 y0 x1 y1
odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

# Cut the rows at the keep-out. The placement blockage alone leaves them
# whole, and taps and rails would then be put inside it.
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [dbu $y0] || [$box yMin] >= [dbu $y1]} continue
  if {[$box xMax] <= [dbu $x0] || [$box xMin] >= [dbu $x1]} continue
  set site [$row getSite]
  set width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set sites [$row getSiteCount]
  set left [expr {([dbu $x0] - $origin_x) / $width}]
  set right [expr {([dbu $x1] - $origin_x + $width - 1) / $width}]
  odb::dbRow_destroy $row
  if {$left > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $width
  }
  if {$right < $sites} {
    odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $right * $width}] $origin_y \
      $orient HORIZONTAL [expr {$sites - $right}] $width
  }
  incr cut
}
utl::info FLW 922 "macros: cut $cut rows at the keep-out"

# Keep the top's wires off M1 to M6 over each tile. The strip along the pin
# edge stays open, so that the pins can be reached.
set clearance [dbu 0.5]
foreach inst $tiles {
  set box [$inst getBBox]
  set pins ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {$pins eq ""} {
      set pins [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      lassign $pins px0 py0 px1 py1
      set pins [list [expr {min($px0, [$pin xMin])}] [expr {min($py0, [$pin yMin])}] \
        [expr {max($px1, [$pin xMax])}] [expr {max($py1, [$pin yMax])}]]
    }
  }
  lassign $pins px0 py0 px1 py1
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set gaps [list south [expr {$py0 - $y0}] north [expr {$y1 - $py1}] \
    west [expr {$px0 - $x0}] east [expr {$x1 - $px1}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  switch $edge {
    south { set y0 [expr {$py1 + $clearance}] }
    north { set y1 [expr {$py0 - $clearance}] }
    west { set x0 [expr {$px1 + $clearance}] }
    east { set x1 [expr {$px0 - $clearance}] }
  }
  foreach name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
  }
}

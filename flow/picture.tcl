# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells and macros only, each guided group in a colour of its own
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Shape Types/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set colour 0
foreach pattern $::env(PICTURE_GROUPS) {
  select -type Inst -name $pattern -highlight $colour
  incr colour
}

# Give the area, since a view that was never shown has no size
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)

# Engine top pin sides

source $::env(WORK_HOME)/floorplan/geometry.tcl

# Sort the ports by interface
set west {}
set east {}
set south {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[string match src_* $name]} {
    lappend west $name
  } elseif {[string match res_* $name]} {
    lappend east $name
  } else {
    lappend south $name
  }
}

# Source stream in the west middle channel's mouth
lassign $west_pins low high
set_io_pin_constraint -pin_names $west -region left:$low-$high

# Result stream in the east middle channel's mouth
lassign $east_pins low high
set_io_pin_constraint -pin_names $east -region right:$low-$high

# APB, clocks, resets and scan below the middle of the south row
lassign $south_pins low high
set_io_pin_constraint -pin_names $south -region bottom:$low-$high

# Functional ECO edits on the routed top

set ::eco_block [ord::get_db_block]
set ::eco_db [ord::get_db]
set ::eco_counts {cells 0 flops 0 removed 0 stitched 0 rewired 0}

# Names that came from escaped identifiers keep their brackets escaped
proc eco_escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc inst_named {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::eco_block findInst [eco_escaped $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 970 "functional ECO: no instance $name"
  }
  return $inst
}

proc net_named {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    set net [$::eco_block findNet [eco_escaped $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 971 "functional ECO: no net $name"
  }
  return $net
}

proc eco_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::eco_block $name]
  }
  return $net
}

# Place a new cell where its logic is; the ECO stage legalizes it
proc eco_cell {name master x y} {
  set cell [$::eco_db findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 972 "functional ECO: no master $master"
  }
  set inst [odb::dbInst_create $::eco_block $cell [eco_escaped $name]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict incr ::eco_counts [expr {[string match SDF* $master] ? "flops" : "cells"}]
}

# Join a pin to a net, leaving its old net
proc eco_connect {name pin net} {
  set inst [inst_named $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 973 "functional ECO: no pin $pin on $name"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
    dict incr ::eco_counts rewired
  }
  $iterm connect $net
}

# Put a new flop into a chain just ahead of a flop of that chain
proc eco_stitch {name successor} {
  set flop [inst_named $name]
  set next [inst_named $successor]
  set scan_in [$next findITerm SI]
  set net [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SI] connect $net
  $scan_in connect [[$flop findITerm QN] getNet]
  dict incr ::eco_counts stitched
}

# Take out a cell that nothing reads, and the nets it leaves empty
proc eco_remove {name} {
  set inst [inst_named $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  dict incr ::eco_counts removed
}

source $::env(ECO_EDITS)
utl::info FLW 974 "functional ECO: $::eco_counts"

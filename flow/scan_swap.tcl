# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan swap: the block has no scan_en net"
}

# Twin of each flop master, by name
proc scan_twin {db name} {
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_.+)$} $name -> drive flavour]} {
    return [$db findMaster SDFHx${drive}_$flavour]
  }
  if {[regexp {^DFFLQNx([0-9])_(ASAP7_75t_.+)$} $name -> drive flavour]} {
    return [$db findMaster SDFLx${drive}_$flavour]
  }
  # Reset synchronizer flops keep their asynchronous reset and stay out of the chains
  if {[string match DFFASRHQN* $name]} {
    return NULL
  }
  if {[string match DFF* $name]} {
    utl::error FLW 902 "scan swap: $name has no scan twin"
  }
  return NULL
}

# Replace each flop by a new instance of the same name and nets
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin $db [[$inst getMaster] getName]]
  if {$twin eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr swapped
}
utl::info FLW 903 "scan swap: $swapped flops now have a scan twin"

# Read the constraints again, because groups and exceptions named the replaced flops
read_sdc $::env(PROJECT_SDC)

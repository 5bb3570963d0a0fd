# Scan chain stitching

set block [ord::get_db_block]

# Find the chain ports
set chain_inputs {}
set chain_outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    dict set chain_inputs $index $bterm
  }
  if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
    dict set chain_outputs $index $bterm
  }
}
set chains [dict size $chain_inputs]
if {$chains == 0 || $chains != [dict size $chain_outputs]} {
  utl::error FLW 911 "scan stitch: $chains scan_in and [dict size $chain_outputs] scan_out ports"
}

# Collect the scan flops, leaving out those named in SCAN_EXCLUDE
set exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set exclude $::env(SCAN_EXCLUDE)
}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  if {[string match SDFL* $master]} {
    utl::error FLW 912 "scan stitch: [$inst getName] is clocked on the falling edge"
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {!$skip} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
if {$length > 500} {
  utl::error FLW 913 "scan stitch: $count flops need chains of $length, over 500"
}

# Order each chain up the west half of its stripe and down the east half,
# so that both ends lie at the south edge beside the scan ports
set by_x [lsort -integer -index 1 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {($chain * $count) / $chains}]
  set last [expr {(($chain + 1) * $count) / $chains - 1}]
  set stripe [lrange $by_x $first $last]
  set middle [expr {[llength $stripe] / 2}]
  set west [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$middle - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $stripe $middle end]]
  lappend orders [concat $west $east]
}

# Output net of a flop, made where the flop drives nothing
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Remove cells left driving nothing, such as the ties of the unstitched outputs
proc remove_dead_drivers {net} {
  set work [list $net]
  while {[llength $work]} {
    set work [lassign $work net]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach inst $drivers {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      lappend work {*}$inputs
    }
    odb::dbNet_destroy $net
  }
}

# Wire each chain from its scan_in port to its scan_out port
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [[dict get $chain_inputs $chain] getNet]
  foreach entry [lindex $orders $chain] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  set port [dict get $chain_outputs $chain]
  set old [$port getNet]
  $port connect $previous
  remove_dead_drivers $old
  utl::info FLW 914 "scan stitch: chain $chain holds [llength [lindex $orders $chain]] flops"
}

# Engine top scan chains

set block [ord::get_db_block]
set longest 500

# Find the chain ports that reach no tile: those are the top's own
set chain_inputs {}
set chain_outputs {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set tile 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set tile 1 }
    }
  }
  if {!$tile} {
    dict set chain_inputs $index $bterm
    dict set chain_outputs $index [$block findBTerm "scan_out\[$index\]"]
  }
}
set indexes [lsort -integer [dict keys $chain_inputs]]
utl::info FLW 940 "scan stitch: the top's own chains are [join $indexes {, }]"

# Clock port that reaches a flop, through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input NULL
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} { set input $iterm }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  utl::error FLW 941 "scan stitch: no clock port reaches [$inst getName]"
}

# Sort the scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  if {[string match SDFL* $master]} {
    utl::error FLW 942 "scan stitch: [$inst getName] is clocked on the falling edge"
  }
  lassign [$inst getLocation] x y
  dict lappend domains [clock_port $inst] [list $inst $x $y]
}

# The APB domain takes the first chain, the compute domain the others
if {[dict keys $domains] ni {{clk pclk} {pclk clk}}} {
  utl::error FLW 943 "scan stitch: flops on clocks [dict keys $domains]"
}
set plan [list pclk [lrange $indexes 0 0] clk [lrange $indexes 1 end]]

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

# Remove the tie cells that held the unstitched outputs
proc remove_ties {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# Stitch each domain in stripes across the die. Each chain runs up the
# west half of its stripe and down the east half, so that both ends lie
# near the scan ports on the south edge.
dict for {clock chains} $plan {
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  set count [llength $flops]
  set number [llength $chains]
  if {$count > $number * $longest} {
    utl::error FLW 944 "scan stitch: $count flops on $clock need more than $number chains of $longest"
  }
  for {set k 0} {$k < $number} {incr k} {
    set stripe [lrange $flops [expr {($k * $count) / $number}] [expr {(($k + 1) * $count) / $number - 1}]]
    set middle [expr {[llength $stripe] / 2}]
    set order [concat \
      [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$middle - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $stripe $middle end]]]

    # End no chain on a synchronizer's first stage, which would join the
    # clocks through the scan output
    set last [lindex $order end 0]
    if {[string match *sync*first* [$last getName]] && [llength $order] > 1} {
      set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }

    set chain [lindex $chains $k]
    set previous [[dict get $chain_inputs $chain] getNet]
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
    }
    set port [dict get $chain_outputs $chain]
    set old [$port getNet]
    $port connect $previous
    if {$old ne "NULL"} {
      remove_ties $old
    }
    utl::info FLW 945 "scan stitch: chain $chain on $clock holds [llength $order] flops"
  }
}

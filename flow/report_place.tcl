# Placement summary

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set summary [open $::env(REPORTS_DIR)/place_summary.rpt w]

# Count cells by kind and flavour
set cells 0
set flops 0
set taps 0
set cell_area 0.0
set macro_area 0.0
set flavours {L 0 SL 0 R 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* [$master getName]]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}

# Utilization of the core, and of the rows, which leave out the macros and their halos
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * [$box getDY] / $dbu / $dbu}]
}
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "taps $taps"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_um %.3f x %.3f" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
puts $summary [format "utilization_rows %.3f" [expr {$cell_area / $row_area}]]
puts $summary [format "utilization_core %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
dict for {flavour count} $flavours {
  puts $summary [format "flavour_%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# Slack at each corner
foreach corner {slow fast} {
  puts $summary [format "setup_wns_ps_%s %.1f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "setup_tns_ps_%s %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "hold_wns_ps_%s %.1f" $corner [worst_slack -min -corner $corner]]
}

# Walk the scan enable tree that repair has built
set nets [list [[$block findBTerm scan_en] getNet]]
set levels 0
set buffers 0
set widest 0
set sinks 0
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        incr buffers
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next
  incr levels
}
puts $summary "scan_enable_tree levels $levels buffers $buffers sinks $sinks widest_fanout $widest"

# Follow a net through buffers and inverters to the next SI pin or scan_out port
proc next_link {net} {
  set work [list [list $net 0]]
  while {[llength $work]} {
    set work [lassign $work item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst $inversions]
      }
      if {[string match BUF* $master]} {
        lappend work [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[string match INV* $master]} {
        lappend work [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return [list open {} 0]
}

# Trace each chain from its scan_in port to a scan_out port
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  while {1} {
    lassign [next_link $net] kind object added
    incr inversions $added
    if {$kind ne "flop"} {
      break
    }
    incr flops
    set net [[$object findITerm QN] getNet]
  }
  puts $summary "scan_chain [$bterm getName] flops $flops inverters $inversions ends_at $kind $object"
}
close $summary

# Worst paths, of every group and of the register-file groups
set paths $::env(REPORTS_DIR)/place_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $paths
foreach group {rf_read rf_write rf_bypass} {
  report_checks -path_delay max -corner slow -path_group $group -fields {fanout} >> $paths
}
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout input_pin} >> $paths
report_checks -path_delay min -corner fast -group_path_count 3 -format end >> $paths
utl::info FLW 941 "placement summary in $::env(REPORTS_DIR)/place_summary.rpt"

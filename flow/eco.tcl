# ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set started [clock milliseconds]

# Extract with the platform's rules and read the result into both corners.
# The kit has one set of rules, so one SPEF serves the slow and fast corners.
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $spef
  foreach corner {slow fast} {
    log_cmd read_spef -corner $corner $spef
  }
}

# Count the router's violations without routing
proc router_violations {report} {
  drt::check_drc -output_file $report
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Slack in ps, limit violations and router violations
proc figures {report} {
  set result [dict create]
  dict set result setup_wns_ps_slow [worst_slack -max -corner slow]
  dict set result setup_tns_ps_slow [total_negative_slack -max -corner slow]
  dict set result hold_wns_ps_fast [worst_slack -min -corner fast]
  dict set result hold_tns_ps_fast [total_negative_slack -min -corner fast]
  dict set result setup_wns_ps_fast [worst_slack -max -corner fast]
  dict set result hold_wns_ps_slow [worst_slack -min -corner slow]
  dict set result max_slew_violations [sta::max_slew_violation_count]
  dict set result max_capacitance_violations [sta::max_capacitance_violation_count]
  dict set result max_fanout_violations [sta::max_fanout_violation_count]
  dict set result router_violations [router_violations $report]
  return $result
}

# Master, place and the net on each pin of every instance
proc snapshot {block} {
  set result [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$net getName] }
    }
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] $nets]
  }
  return $result
}

# Pin shapes of a master, by layer
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Two masters with the same outline and pins, such as two threshold
# voltages of one cell, can be swapped under their wires
proc same_pins {first second} {
  set db [ord::get_db]
  set first [$db findMaster $first]
  set second [$db findMaster $second]
  return [expr {[$first getWidth] == [$second getWidth] && [$first getHeight] == [$second getHeight]
    && [pin_shapes $first] eq [pin_shapes $second]}]
}

# Options from the tool layer, empty where it gives none
proc options {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# Timing and paths of the routed layout
set reports $::env(REPORTS_DIR)
extract_corners $::env(RESULTS_DIR)/5_4_eco_before.spef
set before [figures $reports/5_4_eco_before_drc.rpt]
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 \
  > $reports/5_4_eco_before.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 \
  >> $reports/5_4_eco_before.rpt

# Decide what to repair. Setup and hold count at every corner, and the
# flow's margins apply only once an end has failed.
set setup_failed [expr {[worst_slack -max] < 0}]
set hold_failed [expr {[worst_slack -min] < 0}]
set limits_failed [expr {[dict get $before max_slew_violations] + \
  [dict get $before max_capacitance_violations] + [dict get $before max_fanout_violations] > 0}]
set repair [expr {!([env_var_equals SKIP_ECO_REPAIR 1]) && ($setup_failed || $hold_failed || $limits_failed)}]
set edits [expr {$repair || [env_var_exists_and_non_empty PRE_ECO_TCL]}]
utl::info FLW 960 "ECO: setup failed $setup_failed, hold failed $hold_failed, limits failed $limits_failed"

if {!$edits} {
  # Keep the routed database as it is
  utl::info FLW 961 "ECO: nothing to repair, the routed database is kept"
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco.odb
  set after $before
  set changes {resized 0 added 0 removed 0 moved 0}
  set rerouted 0
} else {
  # Open the layout for edits
  log_cmd remove_fillers
  set_dont_use $::env(DONT_USE_CELLS)
  set original [snapshot $block]
  log_cmd global_route -start_incremental

  # Hand edits, after which hold is judged again
  source_step_tcl PRE ECO
  if {[env_var_exists_and_non_empty PRE_ECO_TCL] && [worst_slack -min] < 0} {
    set hold_failed 1
    set repair [expr {![env_var_equals SKIP_ECO_REPAIR 1]}]
  }

  if {$repair && $limits_failed} {
    repair_design_helper
  }

  # Size in place first, then buffer beside the path where sizing fell short
  if {$repair && $setup_failed} {
    repair_timing_helper -setup {*}[options ECO_SIZING_ARGS]
    if {[worst_slack -max] < 0} {
      repair_timing_helper -setup {*}[options ECO_BUFFERING_ARGS]
    }
  }

  # Pad the ends under the hold margin and leave those that meet it. Setup
  # repair can take out buffers, so hold is judged again after it.
  if {$repair && !$hold_failed && [worst_slack -min] < 0} {
    set hold_failed 1
  }
  if {$repair && $hold_failed} {
    repair_timing_helper -hold {*}[options ECO_HOLD_ARGS]
  }

  # Legalize the new, resized and moved cells only. Every other cell is
  # locked while the placer runs, so that their wires stay as they are.
  set locked {}
  dict for {name entry} $original {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign $entry master location orient
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location
        || [$inst getOrient] ne $orient} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Compare with the layout before the edits. A new, removed or moved cell
  # touches every net on its pins, as does one resized to other pin shapes.
  # Any other cell touches only the nets of its pins that were connected anew.
  set current [snapshot $block]
  set changes {resized 0 added 0 removed 0 moved 0}
  set touched [dict create]
  dict for {name entry} $current {
    lassign $entry master location orient pins
    if {![dict exists $original $name]} {
      dict incr changes added
      dict for {pin net} $pins { dict set touched $net 1 }
      continue
    }
    set old [dict get $original $name]
    if {$old eq $entry} continue
    lassign $old old_master old_location old_orient old_pins
    if {$old_master ne $master} {
      dict incr changes resized
    } elseif {$old_location ne $location || $old_orient ne $orient} {
      dict incr changes moved
    }
    if {$old_location ne $location || $old_orient ne $orient
        || ($old_master ne $master && ![same_pins $old_master $master])} {
      dict for {pin net} $old_pins { dict set touched $net 1 }
      dict for {pin net} $pins { dict set touched $net 1 }
      continue
    }
    dict for {pin net} $old_pins {
      if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net} { dict set touched $net 1 }
    }
    dict for {pin net} $pins {
      if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} { dict set touched $net 1 }
    }
  }
  dict for {name entry} $original {
    if {[dict exists $current $name]} continue
    dict incr changes removed
    dict for {pin net} [lindex $entry 3] { dict set touched $net 1 }
  }

  # Take the wires off every net whose pins changed or moved
  set rerouted 0
  dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 962 "ECO: cells $changes, nets to route $rerouted"

  # Route the changed nets
  log_cmd global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
  set route_args [list -output_drc $reports/5_4_eco_drc.rpt -verbose 1]
  append_env_var route_args OR_SEED -or_seed 1
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    lappend route_args {*}$::env(DETAILED_ROUTE_ARGS)
  }
  log_cmd detailed_route {*}$route_args
  check_antennas -report_file $reports/5_4_eco_antennas.log
  if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
  }

  # Fill the rows again and join the supplies
  log_cmd filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Timing and paths after the edits
  extract_corners $::env(RESULTS_DIR)/5_4_eco_after.spef
  set after [figures $reports/5_4_eco_after_drc.rpt]
  log_cmd write_db $::env(RESULTS_DIR)/5_4_eco.odb
}

# Paths after the ECO
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 \
  > $reports/5_4_eco_after.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 \
  >> $reports/5_4_eco_after.rpt

# Warn of what is left
foreach name [dict keys $after] {
  set value [dict get $after $name]
  if {([string match *_ps_* $name] && $value < 0) || (![string match *_ps_* $name] && $value > 0)} {
    utl::warn FLW 964 "ECO: $name is [format %g $value] after the ECO"
  }
}

# Table of the figures before and after
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set table [open $::env(WORK_HOME)/eco.csv w]
puts $table "figure,before,after"
dict for {name value} $before {
  set format [expr {[string match *_ps_* $name] ? "%s,%.1f,%.1f" : "%s,%d,%d"}]
  puts $table [format $format $name $value [dict get $after $name]]
}
dict for {name value} $changes {
  puts $table "cells_$name,0,$value"
}
puts $table "nets_rerouted,0,$rerouted"
puts $table [format "seconds,,%.1f" $seconds]
close $table
utl::info FLW 963 "ECO: table in $::env(WORK_HOME)/eco.csv, $seconds s"
